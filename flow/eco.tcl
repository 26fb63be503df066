# Timing ECO on the routed block
#
# Run by `make eco` through the flow's run target, after `make finish` and
# a sign-off timing run whose extracted parasitics it reads (PMR_ECO_SPEF:
# signoff's parasitics folder, one SPEF for each corner). The flow's own
# extraction rules read 0.56 ns less setup slack than sign-off's on the
# routed trial, so repair follows sign-off's wires.
#
# It loads 6_1_fill.odb, times both corners on those parasitics, and where
# setup, hold or a slew, capacitance or fanout limit fails it repairs,
# takes the fill out, legalizes the new and resized cells with every other
# cell locked, removes the wires of the nets on changed cells, gives every
# net a guide again, routes those nets in detail (the others keep their
# wires, so the repaired timing holds), repairs antennas and puts the fill
# back. The result
# replaces 6_1_fill.odb, from which `make do-6_report do-gds` writes the
# final database, netlist and GDS. Where timing already passes, it changes
# nothing and says so.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set spef_dir $::env(PMR_ECO_SPEF)
set spefs [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
dict for {corner file} $spefs {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 152 "Sign-off parasitics $spef_dir/$file are missing."
  }
}

set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc
dict for {corner file} $spefs {
  read_spef -corner $corner $spef_dir/$file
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

lassign [pmr_eco_slack "on sign-off parasitics"] setup hold
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
# The timer's own fanout count crashes here (CheckFanouts), so nets over
# Liberty's fanout of 8 are counted from the database, antenna diodes
# aside as sign-off sets them
proc pmr_eco_fanout_count {} {
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getMTerm] getMaster] getName]]} { incr loads }
    }
    if {$loads > 8} { incr over }
  }
  return $over
}
set fanouts [pmr_eco_fanout_count]
utl::info FLW 156 "ECO: $slews slew, $caps capacitance and $fanouts fanout violations on sign-off parasitics."
# The limits stage goes on where everything passes, since it also acts on
# SRAM pins near their limits (scripts/eco_limits.sh)
set limits_only [expr {[info exists ::env(PMR_ECO_LIMITS_ONLY)] && $::env(PMR_ECO_LIMITS_ONLY)}]
if {!$limits_only && $setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $fanouts == 0} {
  utl::info FLW 153 "ECO: timing and limits pass on sign-off parasitics; the database is unchanged."
  exit 0
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The global route's guides travel in the database: with them, only the
# nets that the ECO touches are routed again
set incremental [grt::have_routes]
if {$incremental} {
  global_route -start_incremental
}
set guide_repair [expr {$incremental && [info exists ::env(PMR_ECO_GUIDE_REPAIR)] && $::env(PMR_ECO_GUIDE_REPAIR)}]

# With PMR_ECO_LIMITS_ONLY = 1 (make eco-limits) the round only sizes up or
# buffers the drivers of pins at or near their slew and capacitance limits:
# in run 49 a third full round's repair_design put sg13g2_buf_1 wire
# buffers up to 450 um from their loads, and the rerouted block read a
# 0.955 ns slew at an SRAM input and 392 fF on one of them.
source $::env(PMR_ROOT)/flow/clone_registers.tcl
if {!$limits_only} {
  # Clock nets over the fanout limit get buffers (clock_split.tcl); the far
  # sinks were split after the tree already
  set ::pmr_split_far_sinks 0
  set ::pmr_clock_split_count 100000
  set ::pmr_clock_fanout_count 100000
  source $::env(PMR_ROOT)/flow/clock_split.tcl

  # Registers that start failing paths and drive far get copies
  # (clone_registers.tcl); the repair's own gate cloning stays off
  if {$setup < 0 && $::env(PMR_CLONE_REGISTERS)} {
    pmr_clone_registers
  }

  # Repair on sign-off's wires. Nets that the repair adds or changes have no
  # extracted wires: without an estimate the timer reads them as bare pin
  # loads. In run 55's second round repair_design split a fanout with one
  # sg13g2_buf_1 whose new net spans 760 um; it read as passing, and routed
  # it drove 441 fF at a 3.4 ns slew (setup -0.291 to -1.033 ns). So every
  # net gets a placement estimate first, sign-off's wires are read back onto
  # the nets they cover, and the repair re-estimates each net it changes.
  estimate_parasitics -placement
  dict for {corner file} $spefs {
    read_spef -corner $corner $spef_dir/$file
  }
  if {$guide_repair} {
    repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(PMR_ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
  } else {
    # Without the guide repair, only resize and swap pins. In run 59's
    # second round repair_design split nets near their limits, and over
    # the fanout limit only by the reroute's antenna diodes, which sign-off
    # sets aside, with sg13g2_buf_1 buffers that read as passing on their
    # estimates and drove up to 211 fF routed (+0.002 to -0.586 ns). The
    # limits stage sizes up what is left near a limit.
    repair_timing -setup -setup_margin $::env(PMR_ECO_SETUP_MARGIN) -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
  }
  repair_timing -hold -hold_margin $::env(PMR_ECO_HOLD_MARGIN) -verbose
  pmr_eco_slack "after repair on sign-off parasitics"
}

# Drivers of pins at or near their slew and capacitance limits, by name,
# in the limits stage only: in run 49 a round with both the repair and the
# limit fixes ended with more misses than it started with
if {$limits_only} {
  source $::env(PMR_ROOT)/flow/eco_limits.tcl
  lassign [pmr_fix_limits $::env(PMR_ECO_LIMIT_MARGIN)] resized buffered
  if {$resized + $buffered == 0} {
    utl::info FLW 212 "ECO limits: no pin at or near its limit; the database is unchanged."
    exit 0
  }
  pmr_eco_slack "after the limit fixes on sign-off parasitics"
}

# Repair again on the global routes' estimates
# On extracted parasitics the repair only resizes and swaps pins (run 36:
# -2.479 to -0.829 ns with no buffer inserted). The fitted layer RC reads
# the global routes within 0.02 ns of sign-off, so buffering is done there.
if {!$limits_only && $guide_repair} {
  remove_fillers
  estimate_parasitics -global_routing
  # With PMR_ECO_ESTIMATE = changed, read sign-off's wires back onto every
  # net they cover, so that only new nets keep the global-route estimate:
  # on run 48 the estimate read long kept nets 15 to 17% low and the round
  # lost most of its repair when routed (runs/eco_02_reroute_loss.rst)
  if {[info exists ::env(PMR_ECO_ESTIMATE)] && $::env(PMR_ECO_ESTIMATE) eq "changed"} {
    dict for {corner file} $spefs {
      read_spef -corner $corner $spef_dir/$file
    }
    pmr_eco_slack "on sign-off parasitics, new nets on global-route estimates"
  } else {
    pmr_eco_slack "on global-route estimates"
  }
  repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  # No buffer removal here: removing a buffer merges its two nets, and on
  # run 76 the incremental global route then stopped with GRT-0013 (a net
  # not present in FastRoute's structures)
  repair_timing -setup -setup_margin $::env(PMR_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(PMR_ECO_HOLD_MARGIN) -verbose
}
pmr_eco_slack "after repair, before routing"
utl::info FLW 159 "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair, before routing."
pmr_clone_report_after
if {[info exists ::env(PMR_ECO_DRY_RUN)] && $::env(PMR_ECO_DRY_RUN)} {
  utl::info FLW 158 "ECO: dry run, nothing written."
  exit 0
}

# Only new and resized cells move; the fill comes out first
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    set where([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net on a new, resized or moved cell go; the rest stay
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && (![info exists where($name)] || $where($name) eq [list {*}[$inst getLocation] [$inst getOrient]])} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 151 "ECO: $changed cells new, resized or moved; [dict size $touched] nets to route again, $destroyed of them had wires."

# Guides for the touched nets, then detailed routing of the nets without
# wires. Where the router cannot finish around the kept wires (DRT-0206 on
# four untouched nets in one trial), every wire goes and the block is
# routed again in full.
global_connect
source $::env(PMR_ROOT)/flow/global_route.tcl
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    -congestion_iterations 30 -verbose
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 157 "ECO: detailed routing around the kept wires failed ($message); routing the whole block again."
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt \
    -congestion_iterations 30 -verbose
  detailed_route {*}$route_args
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 154 "ECO: the block has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Supply vias that collide on TopVia1 (pdn_clean.tcl)
source $::env(PMR_ROOT)/flow/pdn_clean.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 155 "ECO: 6_1_fill.odb written; the final report and GDS follow."
