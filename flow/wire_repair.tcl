# Route again the nets that sign-off's extraction leaves open
#
# Run by scripts/eco_wires.sh (make eco-wires) through the flow's run target,
# after the limits stage. PMR_WIRE_NETS names a file with one net a line:
# the nets whose routed wires sign-off's parasitics check reads as open
# (a pin on a node joined to no other), though routing and LVS find them
# connected. Release 1.4.1's spare_35_tielo_2_net was one (run 85): the
# detailed router's wire held a Metal2 segment whose start the extraction
# did not join to the five shapes that met at the same point; routed again
# around the finished block, the same net extracted whole.
#
# It loads 6_1_fill.odb, removes those nets' wires, gives them guides again
# by incremental global routing and routes them in detail. No cell is added,
# removed, moved or resized. The result replaces 6_1_fill.odb, from which
# `make do-6_report do-gds` writes the final database, netlist and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set handle [open $::env(PMR_WIRE_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $names]} {
  utl::error FLW 340 "Wire repair: $::env(PMR_WIRE_NETS) names no net."
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 341 "Wire repair: net $name is not in the block."
  }
  if {[$net isSpecial]} {
    utl::error FLW 342 "Wire repair: net $name is a supply net."
  }
  lappend nets $net
}

source $::env(PMR_ROOT)/flow/global_route.tcl
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_wires.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_wires.rpt -droute_end_iter 64 -verbose 1
global_connect

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $name }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 343 "Wire repair: cells differ from the start: [lrange $changed 0 9]."
}
set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] || ![design_is_routed]} {
  utl::error FLW 344 "Wire repair: unrouted nets: $unrouted."
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 345 "Wire repair: $antennas antenna violations after routing again."
}
utl::info FLW 346 "Wire repair: [llength $nets] nets routed again, no cell changed: $names."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
