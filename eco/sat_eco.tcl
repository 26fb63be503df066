# Release 1.3 saturation ECO on release 1.2's routed block
#
# Run through the flow's run target with FLOW_VARIANT = sat (make eco-sat).
# It starts from 6_0_start.odb, release 1.2's final database, and saves a
# database after each step. Every placed cell of release 1.2 keeps its
# place; the new cells take the sites of the fill cells nearest the pins
# they connect to.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
source $::env(PMR_ECO_PATCH)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}

proc save_step {name} {
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
  utl::info FLW 301 "ECO: $name.odb saved."
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 303 "ECO: net $name not found."
  }
  return $net
}

# Create the patch
# A pin marked 'drives' takes over a register input: the register's pin
# moves from its old net to the patch's output, and the old net feeds the
# patch. Pins on a buffer tree (ports, resets) wait for placement, clock
# pins for the clock step.
set new_nets [dict create]
set taken [dict create]
set clock_pins {}
set tree_pins {}
set new_insts {}
foreach entry $pmr_patch_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  # Registers are scan flip-flops, as everywhere in the block
  if {$master_name eq "sg13g2_dfrbpq_1"} {
    set master [$db findMaster sg13g2_sdfrbpq_1]
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 304 "ECO: cell $name could not be created."
  }
  lappend new_insts $inst
  foreach {pin target} $pins {
    set iterm [$inst findITerm $pin]
    lassign $target kind value
    switch $kind {
      net { set net [existing_net $value] }
      tree {
        lappend tree_pins [list $iterm $value]
        continue
      }
      new {
        if {![dict exists $new_nets $value]} {
          dict set new_nets $value [odb::dbNet_create $block sat_eco_$value]
        }
        set net [dict get $new_nets $value]
      }
      drives {
        set old [existing_net $value]
        if {![dict exists $taken $value]} {
          set net [odb::dbNet_create $block sat_eco_[llength [dict keys $taken]]_d]
          foreach load [$old getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"
                && [string match *sdfrbpq* [[[$load getInst] getMaster] getName]]} {
              $load disconnect
              $load connect $net
            }
          }
          dict set taken $value $net
        }
        set net [dict get $taken $value]
      }
      clock {
        lappend clock_pins [list $iterm $value]
        continue
      }
    }
    $iterm connect $net
  }
}
utl::info FLW 305 "ECO: [llength $new_insts] cells created, [dict size $taken] register inputs taken over."
save_step 6_0_1_patch

# Placement on fill sites
# Each new cell goes to the nearest run of fill cells in a row that covers
# its width, preferring runs that it fills exactly; the fill cells are
# removed and any rest of the run is filled again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters [lmap name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {$db findMaster $name}]
array set row_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  lappend row_fill($y) [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [array names row_fill] {
  set row_fill($y) [lsort -integer -index 0 $row_fill($y)]
}
set ::pmr_fill_removed {}
set ::pmr_fill_added 0
set ::pmr_placed [dict create]

# Nearest run of fill cells within reach that covers a width
proc fill_run {width x y reach} {
  global row_fill
  set best {}
  foreach row_y [array names row_fill] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach / 2} continue
    set runs $row_fill($row_y)
    set count [llength $runs]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $runs $i] start
      set dx [expr {abs($start - $x)}]
      if {$dx + $dy > $reach} continue
      set end $start
      set j $i
      while {$j < $count && $end - $start < $width} {
        lassign [lindex $runs $j] fill_x fill_width
        if {$fill_x != $end} break
        set end [expr {$end + $fill_width}]
        incr j
      }
      if {$end - $start < $width} continue
      set cost [expr {$dx + $dy + ($end - $start == $width ? 0 : 60000)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $i $j $start $end]
      }
    }
  }
  return $best
}

proc place_on_fill {inst x y} {
  global row_fill site_width fill_masters
  set width [[$inst getMaster] getWidth]
  foreach reach {120000 400000 1200000} {
    set best [fill_run $width $x $y $reach]
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 306 "ECO: no fill run near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) holds [$inst getName]."
  }
  lassign $best cost row_y i j start end
  set orient [[lindex [lindex $row_fill($row_y) $i] 2] getOrient]

  # A cell placed before leaves its old sites to fill
  set name [$inst getName]
  if {[dict exists $::pmr_placed $name]} {
    lassign [dict get $::pmr_placed $name] old_x old_y old_width old_orient
    fill_sites $old_x $old_y [expr {$old_x + $old_width}] $old_orient
  }
  foreach run [lrange $row_fill($row_y) $i [expr {$j - 1}]] {
    lappend ::pmr_fill_removed [[lindex $run 2] getName]
    odb::dbInst_destroy [lindex $run 2]
  }
  set row_fill($row_y) [lreplace $row_fill($row_y) $i [expr {$j - 1}]]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $start $row_y
  dict set ::pmr_placed $name [list $start $row_y $width $orient]

  # Fill the rest of the run again
  fill_sites [expr {$start + $width}] $row_y $end $orient
}

# Fill cells from x to end in a row, largest first
proc fill_sites {x y end orient} {
  global row_fill fill_masters
  set added {}
  foreach master $fill_masters {
    while {$end - $x >= [$master getWidth]} {
      set fill [odb::dbInst_create [ord::get_db_block] $master sat_eco_fill_[incr ::pmr_fill_added]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      lappend added [list $x [$master getWidth] $fill]
      set x [expr {$x + [$master getWidth]}]
    }
  }
  if {$added ne ""} {
    set row_fill($y) [lsort -integer -index 0 [concat $row_fill($y) $added]]
  }
}

# Target of a cell: the mean place of the placed cells on its nets
proc target_of {inst {wide 0}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    # Wide nets and tie nets say little about where a cell belongs
    set others [$net getITerms]
    if {[llength $others] > 12 && !$wide} continue
    set tie 0
    foreach other $others {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tie 1 }
    }
    if {$tie} continue
    foreach other $others {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place in passes, so that cells that only see other new cells follow them.
# The patch's tie cell is left out: the reset pins it ties move to the
# block's own tie cells below.
set unplaced [lmap inst $new_insts {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set inst
}]
for {set pass 0} {$pass < 12 && $unplaced ne ""} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    # The last passes also read wide nets, such as a gated clock
    set target [target_of $inst [expr {$pass >= 10}]]
    if {$target eq ""} {
      lappend waiting $inst
      continue
    }
    place_on_fill $inst {*}$target
  }
  set unplaced $waiting
}
if {$unplaced ne ""} {
  utl::error FLW 307 "ECO: [llength $unplaced] cells have no placed neighbour: [lmap inst $unplaced {$inst getName}]."
}
utl::info FLW 308 "ECO: cells placed on fill; [llength $::pmr_fill_removed] fill cells removed, $::pmr_fill_added added."

# Ports and resets
# A pin joins the nearest net of its signal's buffer tree that has fewer
# than eight sinks.
proc sink_count {net} {
  set count [llength [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set bterm
  }]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc buffer_tree {root} {
  set nets [list $root]
  set frontier [list $root]
  while {$frontier ne ""} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
        lappend frontier $output
      }
    }
  }
  return $nets
}

proc nearest_with_room {nets x y} {
  set best {}
  foreach net $nets {
    # A port's own net keeps its single input buffer
    if {[sink_count $net] >= 8 || [llength [$net getBTerms]]} continue
    set place [net_place $net]
    if {$place eq ""} continue
    lassign $place net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

foreach pin $tree_pins {
  lassign $pin iterm root_name
  set tree [buffer_tree [existing_net $root_name]]
  lassign [[$iterm getInst] getLocation] x y
  set net [nearest_with_room $tree $x $y]
  if {$net eq ""} {
    utl::error FLW 318 "ECO: the tree of $root_name has no net with room near [[$iterm getInst] getName]."
  }
  $iterm connect $net
}
utl::info FLW 319 "ECO: [llength $tree_pins] pins on port and reset trees."
save_step 6_0_2_place

# Scan
# Each new flip-flop joins the chain in front of the nearest flip-flop of
# its clock, so that no chain changes clock at it, and shares its enable.
proc clock_domain {name} {
  if {[string match u_regs.* $name] || [string match u_cfg_reset.* $name]} {
    return clk_cfg
  }
  return clk_core
}

set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || ![string match *sdfrbpq* [[$inst getMaster] getName]]} continue
  if {[string match u_core_reset.* $name] || [string match u_cfg_reset.* $name]} continue
  lappend scan_flops [list $inst [clock_domain $name] {*}[$inst getLocation]]
}
# Scan enables: the nearest enable net of a flip-flop that has room
set enables {}
foreach entry $scan_flops {
  lassign $entry flop domain flop_x flop_y
  lappend enables [list [[$flop findITerm SCE] getNet] $flop_x $flop_y]
}
proc enable_net {x y} {
  set best {}
  foreach entry $::enables {
    lassign $entry net enable_x enable_y
    if {[sink_count $net] >= 8} continue
    set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 317 "ECO: no scan enable net has room near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])."
  }
  return [lindex $best 1]
}

set stitched 0
foreach inst $new_insts {
  if {![string match *sdfrbpq* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [$inst getName]]
  lassign [$inst getLocation] x y
  set best {}
  foreach entry $scan_flops {
    lassign $entry flop flop_domain flop_x flop_y
    if {$flop_domain ne $domain} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop]
    }
  }
  set next [lindex $best 1]
  set scan_in [$next findITerm SCD]
  set chain_net [$scan_in getNet]
  [$inst findITerm SCD] connect $chain_net
  [$inst findITerm SCE] connect [enable_net $x $y]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm Q] getNet]
  utl::info FLW 309 "ECO: [$inst getName] joins the chain in front of [$next getName]."
  incr stitched
}

# Reset pins share the nearest tie cell
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && [dict exists $before [$inst getName]]} {
    lappend ties [list [[$inst findITerm L_HI] getNet] {*}[$inst getLocation]]
  }
}
foreach inst $new_insts {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} continue
  lassign [$inst getLocation] x y
  set best {}
  foreach entry $ties {
    lassign $entry net tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $reset disconnect
  $reset connect [lindex $best 1]
}
# The patch's own tie cell now drives nothing
foreach inst $new_insts {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
  set net [[$inst findITerm L_HI] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    utl::error FLW 320 "ECO: the patch's tie cell [$inst getName] still drives [$net getName]."
  }
  set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  odb::dbInst_destroy $inst
}
save_step 6_0_3_scan

# Clocks
# A new register's clock pin joins the nearest net of its clock's tree
# that drives registers and has fewer than eight sinks: the tree from the
# clock port for clk_core and clk_cfg, from the lane's round gate for a
# lane's round clock. The counter's gated clock drives two buffers of
# eight sinks each.
proc clock_root {role} {
  set block [ord::get_db_block]
  switch -glob $role {
    clk_core -
    clk_cfg { return [[$block findBTerm $role] getNet] }
    round_clk* {
      set lane [string range $role 9 end]
      set gate [$block findInst [format {u_back.gen_lane\[%s\].u_scale.u_round_gate.u_cell} $lane]]
      return [[$gate findITerm GCLK] getNet]
    }
  }
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match *sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach pin $clock_pins {
  lassign $pin iterm role
  if {![info exists leaves($role)]} {
    set leaves($role) [lmap net [buffer_tree [clock_root $role]] {
      if {![drives_registers $net]} continue
      set net
    }]
  }
  lassign [[$iterm getInst] getLocation] x y
  set leaf [nearest_with_room $leaves($role) $x $y]
  if {$leaf eq ""} {
    utl::error FLW 310 "ECO: no leaf of $role has room for [[$iterm getInst] getName]."
  }
  $iterm connect $leaf
  utl::info FLW 311 "ECO: [[$iterm getInst] getName] [[$iterm getMTerm] getName] on [$leaf getName]."
}

set gate [$block findInst {u_status.u_sat_count_gate.u_cell}]
set gated [[$gate findITerm GCLK] getNet]
set sinks [lsort -index 1 -integer [lmap iterm [$gated getITerms] {
  if {![$iterm isInputSignal]} continue
  list $iterm [lindex [[$iterm getInst] getLocation] 0]
}]]
set half [expr {([llength $sinks] + 1) / 2}]
foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] index {0 1} {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] sat_eco_clkbuf_$index]
  set leaf [odb::dbNet_create $block sat_eco_clknet_$index]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  foreach sink $part {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  lappend new_insts $buffer
  place_on_fill $buffer {*}[target_of $buffer]
}
$gated setSigType CLOCK
set placed_master [dict create]
foreach inst $new_insts {
  dict set placed_master [$inst getName] [[$inst getMaster] getName]
}
save_step 6_0_4_clock

# Supplies
global_connect

# Repair on the new nets
# Nets of release 1.2 and their drivers are held, so buffers and sizes
# change only on the patch's own nets. Release 1.2's nets keep sign-off's
# extracted wires; new nets are estimated from placement.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Slew, capacitance and fanout repair sees only the patch's nets: on
# release 1.2's nets it counts antenna diodes into the fanout, which
# sign-off sets aside. Hold repair may also buffer the nets of release
# 1.2 that the patch joined, such as the scan chain links.
set held_nets {}
set joined_nets {}
foreach net [$block getNets] {
  if {![dict exists $before_nets [$net getName]]} continue
  $net setDoNotTouch 1
  set joined 0
  foreach iterm [$net getITerms] {
    if {![dict exists $before [[$iterm getInst] getName]]} {
      set joined 1
      break
    }
  }
  if {$joined} {
    lappend joined_nets $net
  } else {
    lappend held_nets $net
  }
}
estimate_parasitics -placement
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  read_spef -corner $corner $::env(PMR_ECO_SPEF)/$file
}
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -verbose
foreach net $joined_nets {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(PMR_ECO_HOLD_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

# Cells of release 1.2 keep their sizes
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster [dict get $masters $name]]
    incr restored
  }
}
if {$restored} {
  utl::warn FLW 316 "ECO: $restored cells of release 1.2 resized by the repair were restored."
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# New cells that the repair added or resized take fill sites again
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [string match sat_eco_fill_* $name]} continue
  if {![dict exists $placed_master $name] || [dict get $placed_master $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  if {[$inst getPlacementStatus] ne "NONE"} {
    lassign [$inst getLocation] x y
  } else {
    lassign [target_of $inst] x y
  }
  place_on_fill $inst $x $y
}
utl::info FLW 312 "ECO: repair added [llength $repaired] cells; [llength $::pmr_fill_removed] fill cells removed, $::pmr_fill_added added in all."
check_placement -verbose
save_step 6_0_5_repair

# PMR_ECO_STOP = repair ends the run here, to judge the repair before routing
if {[info exists ::env(PMR_ECO_STOP)] && $::env(PMR_ECO_STOP) eq "repair"} {
  exit 0
}

# Route the changed nets
# Nets on new cells and on the register inputs taken over lose their
# wires and are routed again; every other wire stays.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    set mine 0
  } else {
    set mine 1
  }
  if {!$mine} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {value net} $taken {
  dict set touched [$net getName] $net
}
foreach name [dict keys $taken] {
  set net [$block findNet $name]
  dict set touched [$net getName] $net
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 313 "ECO: [dict size $touched] nets to route, $destroyed of them had wires."
set fh [open $results/sat_eco_fill_removed.txt w]
puts $fh [join $::pmr_fill_removed \n]
close $fh

# Antenna diodes take fill sites like every new cell. The repair's own
# placer finds no free site in the filled rows; where it stops, the diodes
# already stand in the netlist and are placed here. The repair runs only
# after detailed routing: on global routes it leaves their wires in the
# database, which the router then meets as 24,000 violations.
proc place_new_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] || [dict exists $::pmr_placed $name]
        || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[$inst getPlacementStatus] eq "NONE"} {
      lassign [target_of $inst] x y
    } else {
      lassign [$inst getLocation] x y
    }
    place_on_fill $inst $x $y
  }
}

proc repair_antennas_on_fill {} {
  if {[catch {repair_antennas} message]} {
    utl::warn FLW 321 "ECO: the antenna repair's placement stopped ($message); its diodes take fill sites."
  }
  place_new_cells
  check_placement -verbose
}

source $::env(PMR_ROOT)/flow/global_route.tcl
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sat_eco.rpt
save_step 6_0_6_global_route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_sat_eco.rpt -droute_end_iter 64 -verbose 1]

# Detailed routing around the kept wires
# A pin of release 1.2 whose net lost its wires can find every access
# point taken by the kept wires of its neighbours (DRT-1231). The nets of
# the cells around it then lose their wires too, and routing starts again.
proc route_changed_nets {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text [read $log]
    close $log
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text]
    if {$found eq ""} {
      error $message
    }
    set inst [$block findInst [lindex $found end]]
    set box [$inst getBBox]
    set cleared 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - 10000 || [$other_box xMin] > [$box xMax] + 10000
          || [$other_box yMax] < [$box yMin] - 8000 || [$other_box yMin] > [$box yMax] + 8000} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 322 "ECO: [$inst getName] has a pin without access; $cleared nets around it are routed again (attempt $attempt)."
    global_route -start_incremental
    global_route -end_incremental
  }
  utl::error FLW 323 "ECO: detailed routing failed six times."
}
route_changed_nets $route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas_on_fill
  route_changed_nets $route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 314 "ECO: the block has unrouted nets."
}
global_connect
check_placement -verbose
save_step 6_0_7_route

# New cells by name and type, for the record and the picture
set cells [open $results/sat_eco_cells.txt w]
set types [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $cells [$inst getName]
  dict incr types [[$inst getMaster] getName]
}
close $cells
dict for {type count} $types {
  utl::info FLW 324 "ECO: new cells: $count $type"
}

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
utl::info FLW 315 "ECO: 6_1_fill.odb written; the final report and GDS follow."
