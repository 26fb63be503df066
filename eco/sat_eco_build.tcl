# Release 1.3 saturation ECO: the patch up to global routing
#
# Sourced by eco/sat_eco.tcl, which holds the database, the cells of
# release 1.2 and the placement procedures.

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

# A pin more than 150 um from every net of the tree with room is served by
# a branch: a buffer beside the nearest such net drives a new net to the
# pin and to later pins within 150 um of it. So no net of release 1.2
# grows a long wire, which broke the antenna rule on the core reset's
# tree in an earlier run.
set branches [dict create]
set branch_count 0
foreach pin $tree_pins {
  lassign $pin iterm root_name
  set tree [buffer_tree [existing_net $root_name]]
  lassign [[$iterm getInst] getLocation] x y
  set net [nearest_with_room $tree $x $y]
  if {$net eq ""} {
    utl::error FLW 318 "ECO: the tree of $root_name has no net with room near [[$iterm getInst] getName]."
  }
  lassign [net_place $net] net_x net_y
  if {abs($net_x - $x) + abs($net_y - $y) > 150000} {
    set branch ""
    set entries {}
    if {[dict exists $branches $root_name]} {
      set entries [dict get $branches $root_name]
    }
    foreach entry $entries {
      lassign $entry candidate first_x first_y
      if {[sink_count $candidate] < 8 && abs($first_x - $x) + abs($first_y - $y) <= 150000} {
        set branch $candidate
        break
      }
    }
    if {$branch eq ""} {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] sat_eco_branch_$branch_count]
      set branch [odb::dbNet_create $block sat_eco_branch_net_$branch_count]
      incr branch_count
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      lappend new_insts $buffer
      place_on_fill $buffer $net_x $net_y
      dict lappend branches $root_name [list $branch $x $y]
    }
    set net $branch
  }
  $iterm connect $net
}
utl::info FLW 319 "ECO: [llength $tree_pins] pins on port and reset trees, $branch_count branch buffers."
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

# The counter's sixteen registers run behind their own clock gate, which
# reaches them later than the leaves reach the chain's other registers. They
# join one chain as a block, in front of the register nearest the first,
# and two delay cells take the chain into the block: stitched one by one,
# six of their scan inputs missed hold by up to 0.086 ns in an earlier run,
# and behind one delay cell the block's first input still missed by 0.029
# ns at the fast corner, with the launching register on another branch.
set stitched 0
set counter_next ""
foreach inst $new_insts {
  if {![string match *sdfrbpq* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [$inst getName]]
  set counter [string match {u_status.sat_count*} [$inst getName]]
  lassign [$inst getLocation] x y
  if {$counter && $counter_next ne ""} {
    set next $counter_next
  } else {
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
  }
  set scan_in [$next findITerm SCD]
  set chain_net [$scan_in getNet]
  if {$counter && $counter_next eq ""} {
    foreach index {0 1} {
      set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] sat_eco_scan_delay_$index]
      set delayed [odb::dbNet_create $block sat_eco_scan_delay_net_$index]
      [$delay findITerm A] connect $chain_net
      [$delay findITerm X] connect $delayed
      lappend new_insts $delay
      place_on_fill $delay $x $y
      set chain_net $delayed
    }
    set counter_next $next
  }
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

# The counter's clock gate joins a net one level above the leaves, so that
# its gated clock reaches the counter about when the leaves reach their
# registers: on a leaf it came 0.34 ns late at the slow corner and broke
# hold on the counter's scan input in an earlier run.
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        && [drives_registers [[[$iterm getInst] findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

foreach pin $clock_pins {
  lassign $pin iterm role
  set gate [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]
  set kind $role/$gate
  if {![info exists leaves($kind)]} {
    set leaves($kind) [lmap net [buffer_tree [clock_root $role]] {
      if {$gate ? ![drives_buffers $net] : ![drives_registers $net]} continue
      set net
    }]
  }
  lassign [[$iterm getInst] getLocation] x y
  set leaf [nearest_with_room $leaves($kind) $x $y]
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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(PMR_SAT_MAX_WIRE_UM)
repair_timing -setup -setup_margin $::env(PMR_SAT_SETUP_MARGIN) -skip_gate_cloning -verbose
foreach net $joined_nets {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(PMR_SAT_HOLD_MARGIN) -verbose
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

# Global route of the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sat_eco.rpt
save_step 6_0_6_global_route
