# Timing of the group counter's new paths before routing (make group-estimate)
#
# Wires the spare cells as eco/group_eco.tcl does, on placement parasitics,
# and prints the setup and hold slack at every endpoint that the change
# feeds, so that a mapping can be judged in minutes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc
source $::env(PMR_ROOT)/eco/group_nets.tcl
source $::env(PMR_GROUP_CELLS)
set block [ord::get_db_block]
set touched [dict create]
source $::env(PMR_ROOT)/eco/group_edit.tcl
estimate_parasitics -placement

# Endpoints: the new flip-flops, the cut pins and the clock gates' enables
set ends {}
foreach row $group_cells {
  lassign $row name pins
  if {[dict exists $pins Q]} { lappend ends "$name/D" }
}
foreach cut $group_cuts { lappend ends [lindex $cut 0] }
set worst_setup 1e9
set worst_hold 1e9
foreach end $ends {
  set pin [get_pins [string map {[ \\[ ] \\]} $end]]
  set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
  set hold [get_property [find_timing_paths -to $pin -path_delay min] slack]
  puts [format "group_estimate: %-44s setup %7.3f hold %7.3f" $end $setup $hold]
  if {$setup < $worst_setup} { set worst_setup $setup }
  if {$hold < $worst_hold} { set worst_hold $hold }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "group_estimate: worst setup %.3f ns, worst hold %.3f ns over %d endpoints" $worst_setup $worst_hold [llength $ends]]
