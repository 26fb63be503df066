# Hold the register anchors

# The anchors come from the first placement (anchors.tcl), and the chains
# were stitched on them.
set block [ord::get_db_block]
set ::pmr_anchors {}
set file [open $::env(RESULTS_DIR)/anchors.txt]
while {[gets $file line] >= 0} {
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 185 "Anchored register $name not found." }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::pmr_anchors $inst
}
close $file
if {[llength $::pmr_anchors] == 0} {
  if {$::env(PMR_ANCHORS) ne "none"} {
    utl::error FLW 186 "No register anchors in $::env(RESULTS_DIR)/anchors.txt for $::env(PMR_ANCHORS)."
  }
  utl::info FLW 191 "No anchor groups are set (PMR_ANCHORS); nothing is held."
  return
}
utl::info FLW 187 "Holding [llength $::pmr_anchors] anchors through global placement."
