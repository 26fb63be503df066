# Scan chain stitching by placement

# Runs after global placement without pins, when every flip-flop has a
# location. The flip-flops are split into PMR_SCAN_CHAINS columns of equal
# count by x, so chains differ in length by one flip-flop at most. Inside a
# column the clk_cfg flip-flops come first and the clk_core ones after them,
# each group climbing the west half of the column and coming back down the
# east half in bands of PMR_SCAN_BAND um, so that both ends of a chain lie
# at the south edge where its ports are. Where a chain passes from one clock
# to the other, a lockup latch (sg13g2_dllrq_1, open while the launching
# clock is low) holds the data for half a cycle. No chain ends on the first
# stage of a reset synchronizer. The chains are written to
# $RESULTS_DIR/scan_chains.txt, which the shift simulation reads.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set num_chains $::env(PMR_SCAN_CHAINS)
set band [expr {$::env(PMR_SCAN_BAND) * $dbu}]
set sync_first_stages $::env(PMR_SYNC_FIRST_STAGES)

proc pmr_scan_error {id message} {
  utl::error FLW $id $message
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc pmr_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    # A clock gate passes its CLK pin; a buffer or inverter its one input
    set gate_clock [[$driver getInst] findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc pmr_is_sync_first_stage {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Order flip-flops up the west half and down the east half of their column
proc pmr_column_order {entries band} {
  if {[llength $entries] == 0} { return {} }
  set xs [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    if {$x < $median} {
      # Climbing: bands from south to north, x alternating by band
      set key_x [expr {$row % 2 ? -$x : $x}]
      lappend west [list $inst $row $key_x]
    } else {
      # Descending: bands from north to south
      set key_x [expr {$row % 2 ? -$x : $x}]
      lappend east [list $inst [expr {-$row}] $key_x]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Scan flip-flops with their clocks and locations
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} continue
  set clock [pmr_clock_root [$inst findITerm CLK]]
  if {$clock ni {clk_cfg clk_core}} {
    pmr_scan_error 131 "Scan flip-flop [$inst getName] has no clock port behind it."
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]
if {$total < $num_chains} {
  pmr_scan_error 132 "Only $total scan flip-flops for $num_chains chains."
}

# Columns of equal count by x
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $num_chains} {incr chain} {
  set first [expr {$chain * $total / $num_chains}]
  set last [expr {($chain + 1) * $total / $num_chains - 1}]
  set column [lrange $flops $first $last]
  set cfg {}
  set core {}
  foreach entry $column {
    if {[lindex $entry 3] eq "clk_cfg"} {
      lappend cfg [lrange $entry 0 2]
    } else {
      lappend core [lrange $entry 0 2]
    }
  }
  set order [concat [pmr_column_order $cfg $band] [pmr_column_order $core $band]]

  # Keep a synchronizer's first stage off the end of the chain
  set length [llength $order]
  for {set back 1} {$back < $length} {incr back} {
    set tail [lindex $order end]
    if {![pmr_is_sync_first_stage [$tail getName] $sync_first_stages]} break
    set order [linsert [lrange $order 0 end-1] end-$back $tail]
  }
  if {[pmr_is_sync_first_stage [[lindex $order end] getName] $sync_first_stages]} {
    pmr_scan_error 133 "Chain $chain can only end on a synchronizer's first stage."
  }
  lappend chains $order
}

# Tie cell for the lockup latches' resets
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
if {$tie_master eq "NULL" || $latch_master eq "NULL"} {
  pmr_scan_error 134 "The tie or lockup latch cell is missing from the library."
}

proc pmr_q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__q"]
    $q connect $net
  }
  return $net
}

proc pmr_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    pmr_scan_error 135 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains stitched by flow/scan_stitch.tcl: chain, position, cell, clock"
set latches 0
set lengths {}
for {set chain 0} {$chain < $num_chains} {incr chain} {
  set order [lindex $chains $chain]

  # Scan input
  set previous_net [pmr_port_net $block "scan_in\[$chain\]"]
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach inst $order {
    set clock_iterm [$inst findITerm CLK]
    set clock [pmr_clock_root $clock_iterm]

    # Lockup latch between clocks, gated by the launching clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_${chain}_${latches}"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_inst getLocation] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      $tie setLocation $lx $ly
      $tie setPlacementStatus PLACED
      puts $report "$chain lockup $name $previous_clock"
      set previous_net $latch_net
      incr latches
    }

    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous_net
    puts $report "$chain $position [$inst getName] $clock"
    set previous_net [pmr_q_net $block $inst]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }
  lappend lengths $position

  # Scan output: the port leaves its tie cell for the chain's last Q
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    pmr_scan_error 136 "Port scan_out\[$chain\] is missing."
  }
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous_net
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$driver getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
    if {[llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
  }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 137 "Stitched $total scan flip-flops into $num_chains chains of $shortest to $longest, with $latches lockup latches."
if {$longest > 1.1 * $shortest} {
  pmr_scan_error 138 "Chains are not balanced to within 10%: $shortest to $longest."
}
