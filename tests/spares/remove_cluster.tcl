# Spare cluster removal

# Writes PMR_OUT: the database PMR_DB without the spare cluster nearest
# PMR_X, PMR_Y (um), its flip-flops taken out of their chains
read_db $::env(PMR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {$::env(PMR_X) * $dbu}]
set y [expr {$::env(PMR_Y) * $dbu}]

# Find the nearest spare flip-flop's cluster
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_sdfrbpq} [$inst getName]]} continue
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  if {$best eq "" || $distance < $best_distance} {
    regexp {^(spare_\d+)_} [$inst getName] -> best
    set best_distance $distance
  }
}
if {$best eq ""} {
  puts "remove_cluster: no spare flip-flop found"
  exit 1
}

# Close the chains around its flip-flops and remove its cells
set removed 0
foreach inst [$block getInsts] {
  if {![string match "${best}_*" [$inst getName]]} continue
  if {[$inst findITerm SCD] ne "NULL"} {
    set scan_in [[$inst findITerm SCD] getNet]
    set q_net [[$inst findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "remove_cluster: removed $removed cells of $best"
write_db $::env(PMR_OUT)
