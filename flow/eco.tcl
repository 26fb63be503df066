# Timing ECO on the routed block (POST_DETAIL_ROUTE_TCL)
#
# Runs after detailed routing and its antenna repair, in the same session.
# It extracts the routed wires with the platform's OpenRCX rules, times
# both corners, and where setup or hold fails it repairs on the extracted
# parasitics, legalizes the new and resized cells with every other cell
# locked, routes the changed nets globally, and routes the block again in
# detail along the kept guides, repeating antenna repair if the new wires
# need it. Each round is logged with its slack before and after; at most
# PMR_ECO_ROUNDS rounds run.
#
# The extraction uses one rule set for both corners, so these figures are
# the flow's; signoff extracts each corner itself.

proc pmr_eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Timing reads extracted wires only from SPEF
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  read_spef $spef
}

proc pmr_eco_slack {label} {
  # The timer's internal unit is the second
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  utl::info FLW 150 [format "ECO %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" \
    $label $setup $setup_tns $hold]
  return [list $setup $hold]
}

proc pmr_eco_snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc pmr_eco_round {round} {
  set block [ord::get_db_block]
  set before [pmr_eco_snapshot $block]

  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(PMR_ECO_SETUP_MARGIN) -skip_gate_cloning \
    -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $::env(PMR_ECO_HOLD_MARGIN) -verbose
  # Only new and resized cells move: every other cell is locked meanwhile
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Count what changed
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed }
  }

  # Every signal wire goes and is routed again along the kept guides: wires
  # left on nets whose cells changed stopped the router (DRT-1010) on the
  # trial database, and a whole detailed route costs about 15 minutes here
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 151 "ECO round $round: $changed cells new, resized or moved; wires of $destroyed nets destroyed."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  global_connect

  detailed_route {*}$::all_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
  }
}

set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc
pmr_eco_extract
lassign [pmr_eco_slack "after detailed route"] setup hold
for {set round 1} {$round <= $::env(PMR_ECO_ROUNDS)} {incr round} {
  if {$setup >= 0 && $hold >= 0} break
  pmr_eco_round $round
  pmr_eco_extract
  lassign [pmr_eco_slack "after round $round"] setup hold
}
