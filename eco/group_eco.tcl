# Group counter in the metal of release 1.4
#
# Run through the flow's run target with FLOW_VARIANT = group (make
# group-change). It starts from 6_0_start.odb, a copy of release 1.4's final
# database, and wires the spare cells of eco/group_cells.tcl into the nets
# that eco/group_nets.tcl finds. No cell is added, removed, moved or
# resized; only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc
source $::env(PMR_ROOT)/eco/group_nets.tcl
source $::env(PMR_GROUP_CELLS)

set block [ord::get_db_block]
set touched [dict create]

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The global router follows the edits from here on
source $::env(PMR_ROOT)/flow/global_route.tcl
global_route -start_incremental

source $::env(PMR_ROOT)/eco/group_edit.tcl

# Route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_group.rpt -droute_end_iter 64 -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_0_group_routed.odb

# Every cell as before
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $name }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 377 "Group change: cells differ from the start: [lrange $changed 0 9]."
}

# No touched net over the Liberty fanout limit of 8
set crowded {}
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads > 8 && ![string match spare_*_tie* [$net getName]]} { lappend crowded "[$net getName] ($loads)" }
}
if {[llength $crowded]} {
  utl::error FLW 383 "Group change: nets over 8 loads: $crowded."
}

# Every touched net has wires again
set unrouted {}
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  utl::error FLW 378 "Group change: nets without wires: $unrouted."
}
# Give each new route that breaks the antenna rule the nearest free spare
# diode within 200 um of a load, then route those nets again; a reroute
# can move the violation, so up to three rounds
set diodes {}
for {set round 1} {$round <= 3} {incr round} {
  set diode_nets {}
  set round_diodes {}
  # Read the violating nets from the checker's report, touched or not
  set report $::env(REPORTS_DIR)/6_0_group_antenna_$round.rpt
  check_antennas -report_file $report
  set violating {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} { lappend violating [$block findNet $name] }
  }
  close $file
  foreach net $violating {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [[$iterm getInst] getLocation] }
    }
    set best "NULL"
    set best_distance 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || ![string match spare_* [$inst getName]]} continue
      if {[lsearch -exact $diodes [$inst getName]] >= 0} continue
      if {![string match *tielo* [[[$inst findITerm A] getNet] getName]]} continue
      lassign [$inst getLocation] dx dy
      foreach sink $sinks {
        lassign $sink sx sy
        set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq "NULL" || $best_distance > 200000} {
      utl::error FLW 381 "Group change: no spare diode left within 200 um of [$net getName]."
    }
    lappend diodes [$best getName]
    lappend round_diodes [$best getName]
    lappend diode_nets $net
    utl::info FLW 382 "Group change: round $round, [$best getName] protects [$net getName], [expr {$best_distance / 1000.0}] um from its nearest load."
  }
  if {![llength $round_diodes]} break
  global_route -start_incremental
  foreach name $round_diodes net $diode_nets {
    set diode [$block findInst $name]
    set tie [[$diode findITerm A] getNet]
    group_connect [$diode findITerm A] $net
    $diode setDoNotTouch 1
    foreach rerouted [list $net $tie] {
      if {[$rerouted getWire] ne "NULL"} { odb::dbWire_destroy [$rerouted getWire] }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_group_diodes_$round.rpt -droute_end_iter 64 -verbose 1
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_0_group_diodes_$round.odb
}
set antennas [check_antennas -verbose]
if {$antennas > 0} {
  utl::error FLW 379 "Group change: $antennas antenna violations after [llength $diodes] spare diodes."
}
utl::info FLW 380 "Group change: [dict size $touched] nets routed again, no cell changed."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
