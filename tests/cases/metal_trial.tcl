# Metal-only trial change

# A spare buffer of the register file's cluster (spare_00) goes between a
# register file flip-flop and one of its functional loads. The function
# stays the same, so the change shows the routing alone.
set spare [$block findInst spare_00_buf_2_0]
if {$spare eq "NULL"} {
  utl::error FLW 340 "Metal trial: spare_00_buf_2_0 is missing."
}
lassign [$spare getLocation] sx sy

# The nearest register file flip-flop with a load other than a scan input
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {[$load getInst] eq $inst || [$load isOutputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
    lassign [[$load getInst] getLocation] lx ly
    set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $load
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  utl::error FLW 341 "Metal trial: no register file load found."
}
pmr_metal_buffer_load $spare $best
