# Floorplan and scan targets on a placed database

# Usage: openroad -exit scripts/check_floorplan.tcl with PMR_DB set to the
# database and PMR_CONFIG to the flow settings (default flow/config.mk).

set script_dir [file dirname [file normalize [info script]]]
set database $::env(PMR_DB)
set config_file [expr {[info exists ::env(PMR_CONFIG)] ? $::env(PMR_CONFIG) : "$script_dir/../flow/config.mk"}]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

# Read the plain settings of the flow
set settings {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*([-0-9. ]+|Metal\d|TopMetal\d)\s*$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
  if {[regexp {^export\s+PMR_ANCHORS\s*\??=\s*([a-z ]*)$} $line -> value]} {
    dict set settings PMR_ANCHORS [string trim $value]
  }
}
close $file
foreach name {DIE_AREA CORE_AREA PMR_UTILIZATION PMR_ASPECT_RATIO PMR_EAST_WIDTH
              PMR_BANK_GAP PMR_PIN_HALO PMR_SIDE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              IO_PLACER_H IO_PLACER_V PMR_ANCHORS} {
  if {![dict exists $settings $name]} {
    puts "FAIL: $name is missing from $config_file"
    exit 1
  }
}

puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set die_$side [microns [$die $side]]
  set core_$side [microns [$core $side]]
}
set core_width [expr {$core_xMax - $core_xMin}]
set core_height [expr {$core_yMax - $core_yMin}]

# Outline
puts "Outline"
lassign [dict get $settings DIE_AREA] x0 y0 x1 y1
check [expr {[near $die_xMin $x0] && [near $die_yMin $y0] && [near $die_xMax $x1] && [near $die_yMax $y1]}] \
  "die is DIE_AREA ($x0 $y0 $x1 $y1)"
lassign [dict get $settings CORE_AREA] x0 y0 x1 y1
check [expr {[near $core_xMin $x0] && [near $core_yMin $y0] && [near $core_xMax $x1] && [near $core_yMax $y1]}] \
  "core is CORE_AREA ($x0 $y0 $x1 $y1)"
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect / [dict get $settings PMR_ASPECT_RATIO] - 1) < 0.01}] \
  [format "core aspect %.3f is %s:1 within 1%%" $aspect [dict get $settings PMR_ASPECT_RATIO]]

# Utilization
# Placement adds port and fanout buffers to the synthesized cells, and the
# tree and timing repair add more later, so the placed figure may lie from 2
# points under the target to 10 points over it.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set target [dict get $settings PMR_UTILIZATION]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "Utilization"
check [expr {$utilization >= $target - 2 && $utilization <= $target + 10}] \
  [format "utilization %.1f%% lies within %d%% -2/+10 points" $utilization $target]

# Macros
puts "Macros"
set banks {}
set tables {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
    if {![llength $indices]} {
      set indices [regexp -all -inline -nocase {bank_?(\d+)} [$inst getName]]
    }
    dict set banks [lindex $indices end] $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend tables $inst
  } else {
    check 0 "unexpected macro [$inst getName] ($master)"
  }
}
check [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6}}] "banks 0 to 6 found by name"
check [expr {[llength $tables] == 1}] "one ground table found"
if {$failures} {
  puts "Floorplan check: $failures failure(s)"
  exit 1
}
set table [lindex $tables 0]

proc edges_box {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc edges {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set gap [dict get $settings PMR_BANK_GAP]
set east_width [dict get $settings PMR_EAST_WIDTH]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
lassign [edges [dict get $banks 0]] column_x0 - column_x1 top
check [near $top $core_yMax] "bank 0 at the north edge of the core"
check [expr {abs($core_xMax - $column_x1 - $east_width) < $site_width}] \
  [format "east region %.2f um wide, planned %s" [expr {$core_xMax - $column_x1}] $east_width]
set channels {}
foreach index {0 1 2 3 4 5 6} {
  set bank [dict get $banks $index]
  lassign [edges $bank] x0 y0 x1 y1
  set orient [expr {$index % 2 ? "R180" : "R0"}]
  check [expr {[$bank getOrient] eq $orient}] "bank $index is $orient ([$bank getOrient]), pins [expr {$index % 2 ? "up" : "down"}]"
  check [expr {[near $x0 $column_x0] && [near $x1 $column_x1]}] "bank $index in the column"
  check [expr {[$bank isFixed]}] "bank $index fixed"
  check [near $y1 $top] [format "bank %d top at %.2f um" $index $top]
  if {$index % 2 == 0} {
    set below [expr {$index == 6 ? $core_yMin : [lindex [edges [dict get $banks [expr {$index + 1}]]] 3]}]
    lappend channels [expr {$y0 - $below}]
    set top $below
  } else {
    set top [expr {$y0 - $gap}]
  }
}
set smallest [tcl::mathfunc::min {*}$channels]
set largest [tcl::mathfunc::max {*}$channels]
check [expr {$smallest >= 80 && $largest - $smallest < 0.1}] \
  [format "channels %s um, equal and at least 80 um" [join [lmap width $channels {format %.2f $width}] ", "]]

lassign [edges $table] table_x0 table_y0 table_x1 table_y1
check [expr {[$table getOrient] eq "R0"}] "table is R0, pins down"
check [near $table_y1 $core_yMax] "table at the north edge"
check [expr {$table_x1 <= $column_x0 - 2 * [dict get $settings PMR_SIDE_HALO] + 0.01}] "table in the west region"
check [expr {[$table isFixed]}] "table fixed"

# Keep-outs
# No cell within the side halo of a macro's ends, the pin halo of its pin
# edge, or the gap behind it.
puts "Keep-outs"
set pin_halo [dict get $settings PMR_PIN_HALO]
set side_halo [dict get $settings PMR_SIDE_HALO]
foreach inst $macros {
  lassign [edges $inst] x0 y0 x1 y1
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set keepout [list [expr {$x0 - $side_halo}] \
    [expr {$y0 - ($pins_down ? $pin_halo : $gap)}] \
    [expr {$x1 + $side_halo}] \
    [expr {$y1 + ($pins_down ? $gap : $pin_halo)}]]
  set intruders 0
  foreach cell $cells {
    lassign [edges $cell] cx0 cy0 cx1 cy1
    if {$cx1 > [lindex $keepout 0] + 0.001 && $cx0 < [lindex $keepout 2] - 0.001
        && $cy1 > [lindex $keepout 1] + 0.001 && $cy0 < [lindex $keepout 3] - 0.001} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "no cell in the keep-out of [$inst getName] ($intruders found)"
}
set blockages [llength [$block getBlockages]]
check [expr {$blockages >= [llength $macros]}] "$blockages placement blockages for [llength $macros] macros"
set intruders 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set bx0 [$box xMin]
  set by0 [$box yMin]
  set bx1 [$box xMax]
  set by1 [$box yMax]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $bx0 && [$cbox xMin] < $bx1 && [$cbox yMax] > $by0 && [$cbox yMin] < $by1} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell on a placement blockage ($intruders found)"

# Pins
puts "Pins"
set layers [list Metal2 Metal3 Metal4 Metal5]
set misplaced {}
set off_layer {}
set signal_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$port getName]
  lassign [list 1e9 1e9 -1e9 -1e9] px0 py0 px1 py1
  set placed 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set px0 [expr {min($px0, [microns [$box xMin]])}]
      set py0 [expr {min($py0, [microns [$box yMin]])}]
      set px1 [expr {max($px1, [microns [$box xMax]])}]
      set py1 [expr {max($py1, [microns [$box yMax]])}]
      if {[[$box getTechLayer] getName] ni $layers} { lappend off_layer $name }
    }
  }
  switch -glob $name {
    s_axis_* { set ok [expr {$placed && [near $px0 $die_xMin]}] }
    m_axis_* { set ok [expr {$placed && [near $px1 $die_xMax]}] }
    s_axil_* { set ok [expr {$placed && [near $py1 $die_yMax] && $px1 <= $table_x0}] }
    clk_* - rst_* - scan_* { set ok [expr {$placed && [near $py0 $die_yMin] && $px1 <= $column_x0}] }
    default { set ok 0 }
  }
  if {!$ok} { lappend misplaced $name }
}
check [expr {![llength $misplaced]}] "$signal_pins pins on their sides (misplaced: [lrange $misplaced 0 9])"
check [expr {![llength $off_layer]}] "pins on Metal2 to Metal5 (others: [lrange $off_layer 0 9])"

# Routing layers
puts "Routing layers"
check [expr {[dict get $settings MIN_ROUTING_LAYER] in $layers && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signal routing [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
check [expr {[dict get $settings IO_PLACER_H] in $layers && [dict get $settings IO_PLACER_V] in $layers}] \
  "pin layers [dict get $settings IO_PLACER_H] and [dict get $settings IO_PLACER_V]"
# Signal wires, read through the wire decoder, on a routed database
proc high_signal_segments {block} {
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { incr count }
    }
  }
  return $count
}
set high_signal [high_signal_segments $block]
check [expr {$high_signal == 0}] "no signal wire above Metal5 ($high_signal found)"
set topmetal2 0
set supply_pins {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr topmetal2 }
    }
  }
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
  }
}
check [expr {$topmetal2 == 0}] "nothing of the grid on TopMetal2 ($topmetal2 shapes)"
check [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq "TopMetal1"}] \
  "supply pins on TopMetal1 only ([lsort -unique $supply_pins])"

# Anchored registers
# Where PMR_ANCHORS names them, the scaling lanes stand east of the column
# and its side halo, and each bank's capture and sum registers stand by
# their SRAM pins: half of them within 50 um and none beyond 250 um. Groups
# that are not anchored are reported only.
puts "Anchored registers"
set lanes_west 0
set lane_registers 0
set distances [dict create stored {} sum {}]
foreach cell $cells {
  set name [$cell getName]
  lassign [edges $cell] cx0 cy0 cx1 cy1
  if {[regexp {^u_back\.gen_lane\\?\[\d+\\?\]\.} $name] && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
    incr lane_registers
    if {$cx0 < $column_x1 + $side_halo} { incr lanes_west }
  } elseif {[regexp {^u_back\.u_azimuth\.gen_bank\\?\[(\d+)\\?\]\.(stored|sum)\\?\[(\d+)\\?\]} $name -> index kind bit]
            && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
    set pin [expr {$kind eq "stored" ? "A_DOUT\[$bit\]" : "A_DIN\[$bit\]"}]
    set box [[[dict get $banks $index] findITerm $pin] getBBox]
    set distance [expr {abs(($cx0 + $cx1) / 2 - [microns [expr {([$box xMin] + [$box xMax]) / 2}]]) \
      + abs(($cy0 + $cy1) / 2 - [microns [expr {([$box yMin] + [$box yMax]) / 2}]])}]
    dict lappend distances $kind $distance
  }
}
set anchor_kinds [dict get $settings PMR_ANCHORS]
if {$anchor_kinds eq "none"} { set anchor_kinds {} }
puts "  note  anchored groups: [expr {[llength $anchor_kinds] ? $anchor_kinds : "none"}]"
set lane_message "$lane_registers scaling-lane registers east of the column ($lanes_west west of x [format %.1f [expr {$column_x1 + $side_halo}]])"
if {"lanes" in $anchor_kinds} {
  check [expr {$lane_registers > 0 && $lanes_west == 0}] $lane_message
} else {
  check [expr {$lane_registers > 0}] "$lane_registers scaling-lane registers found"
  puts "  note  $lanes_west of $lane_registers scaling-lane registers west of x [format %.1f [expr {$column_x1 + $side_halo}]] (not anchored)"
}
foreach {kind group label} {stored capture "capture registers to A_DOUT" sum sum "sum registers to A_DIN"} {
  set list [lsort -real [dict get $distances $kind]]
  if {[llength $list] != 448} {
    check 0 "448 bank $kind registers found ([llength $list])"
    continue
  }
  set median [lindex $list 224]
  set farthest [lindex $list end]
  set message [format "%s: median %.0f um, farthest %.0f um" $label $median $farthest]
  if {$group in $anchor_kinds} {
    check [expr {$median <= 50 && $farthest <= 250}] $message
  } else {
    puts "  note  $message (not anchored)"
  }
}
check [expr {[dict exists $settings PMR_CLOCK_MIN_LAYER] && [dict get $settings PMR_CLOCK_MIN_LAYER] in {Metal3 Metal4}}] \
  "clock routing from [expr {[dict exists $settings PMR_CLOCK_MIN_LAYER] ? [dict get $settings PMR_CLOCK_MIN_LAYER] : "?"}] to Metal5"

# Scan chains
# Until the chains are stitched every scan data pin loops back to its own
# flip-flop. Once any scan_in drives logic, each of the eight chains must run
# from scan_in[k] to scan_out[k] and their lengths must agree within 10%.
puts "Scan chains"
set scan_flops {}
set unswapped 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $cell
  } elseif {[string match sg13g2_df* $master]} {
    incr unswapped
  }
}
check [expr {$unswapped == 0}] "every flip-flop is a scan flip-flop ([llength $scan_flops] scan, $unswapped plain)"
set stitched 0
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]] && [$port getNet] ne "NULL"
      && [llength [[$port getNet] getITerms]]} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "  note  chains not stitched yet: no scan_in port drives logic"
} else {
  set lengths {}
  set on_chain 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
      incr steps
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq {}} break
      set inst [$driver getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr length
        set net [[$inst findITerm SCD] getNet]
      } elseif {[$inst findITerm D] ne "NULL"} {
        # A lockup latch passes its data input
        set net [[$inst findITerm D] getNet]
      } else {
        set input {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq {}} break
        set net [$input getNet]
      }
      if {$net ne "NULL" && [$net getBTerms] ne "" && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} break
    }
    set start ""
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set start [[lindex [$net getBTerms] 0] getName]
    }
    check [expr {$start eq "scan_in\[$chain\]"}] \
      "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flip-flops"
    lappend lengths $length
    incr on_chain $length
  }
  check [expr {$on_chain == [llength $scan_flops]}] "$on_chain of [llength $scan_flops] scan flip-flops on a chain"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr {$longest <= 1.1 * $shortest}] "chains balanced within 10% ($shortest to $longest)"
}

# Spare cells
# Clusters of spare_NN_* cells: the plan's mix in each, inputs on tie cells
# of the same cluster, outputs open but for the flip-flops' chain, and
# every row position within PMR_SPARE_REACH um of one cluster's flip-flop
# and of every gate type of the mix. PMR_SPARE_TABLE names an optional
# reStructuredText table of the spares by type and region.
puts "Spare cells"
set spare_reach [expr {[info exists ::env(PMR_SPARE_REACH)] ? $::env(PMR_SPARE_REACH) : 200}]
set spare_mix {sdfrbpq_1 nand2_1 nor2_1 nand3_1 nor3_1 a21oi_1 o21ai_1 xor2_1 mux2_1 inv_1 buf_2 dlygate4sd3_1}
set clusters [dict create]
set logic_cells 0
foreach cell $cells {
  set name [$cell getName]
  set master [[$cell getMaster] getName]
  if {[regexp {^spare_(\d+)_} $name -> number]} {
    dict lappend clusters $number $cell
  } elseif {![regexp {^sg13g2_(buf|tie|dlygate|fill|decap|antenna)} $master] && [[$cell getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set spare_total 0
dict for {number members} $clusters { incr spare_total [llength $members] }
check [expr {[dict size $clusters] > 0}] "[dict size $clusters] spare clusters with $spare_total cells"
check [expr {$spare_total <= 0.02 * $logic_cells}] \
  [format "spares are %.2f%% of %d logic cells, at most 2%%" [expr {100.0 * $spare_total / max($logic_cells, 1)}] $logic_cells]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|slgcp)} [[[$driver getInst] getMaster] getName]]} { return "" }
    if {[[$driver getInst] findITerm CLK] ne "NULL"} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} { set net [$pin getNet] }
    }
  }
  return ""
}

# Each cluster's mix, ties, outputs, region and reach box
set region_names {west column east}
set table [dict create]
set boxes {}
set classes [dict create flops 0 clock_gates 0 gates 0 buffers 0 ties 0]
set bad_ties 0
set bad_outputs 0
set bad_touch 0
set bad_clocks 0
set bad_fixed 0
set incomplete {}
set spare_flops {}
dict for {number members} $clusters {
  set types [dict create]
  foreach cell $members {
    dict lappend types [string range [[$cell getMaster] getName] 7 end] $cell
  }
  foreach type $spare_mix {
    if {![dict exists $types $type]} { lappend incomplete "$number lacks $type" }
  }

  # Region by the flip-flop
  set flop [lindex [expr {[dict exists $types sdfrbpq_1] ? [dict get $types sdfrbpq_1] : $members}] 0]
  lassign [edges $flop] fx0 fy0 fx1 fy1
  set region [expr {$fx0 < $column_x0 - $side_halo ? "west" : ($fx0 > $column_x1 + $side_halo ? "east" : "column")}]

  set bx0 1e9
  set by0 1e9
  set bx1 -1e9
  set by1 -1e9
  set type_centres [dict create]
  foreach cell $members {
    set master [[$cell getMaster] getName]
    set type [string range $master 7 end]
    dict incr table "$type $region"
    switch -glob -- $master {
      sg13g2_sdf* { dict incr classes flops }
      sg13g2_slgcp* { dict incr classes clock_gates }
      sg13g2_buf* - sg13g2_dlygate* { dict incr classes buffers }
      sg13g2_tie* - sg13g2_antenna* { dict incr classes ties }
      default { dict incr classes gates }
    }
    if {$type in $spare_mix} {
      lassign [edges $cell] cx0 cy0 cx1 cy1
      dict lappend type_centres $type [list [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
      set bx0 [expr {min($bx0, $cx0)}]
      set by0 [expr {min($by0, $cy0)}]
      set bx1 [expr {max($bx1, $cx1)}]
      set by1 [expr {max($by1, $cy1)}]
    }
    set is_flop [string match sg13g2_sdf* $master]
    set is_gate [string match sg13g2_slgcp* $master]
    if {($is_flop || $is_gate) == [$cell isDoNotTouch]} { incr bad_touch }
    if {[$cell getPlacementStatus] ne "FIRM"} { incr bad_fixed }
    if {($is_flop || $is_gate) && [clock_port [$cell findITerm CLK]] ni {clk_core clk_cfg}} { incr bad_clocks }
    if {$is_flop} { lappend spare_flops $cell }
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match sg13g2_tie* $master]} {
          if {$net eq "NULL" || [llength [$net getITerms]] > 9} { incr bad_ties }
        } elseif {$is_flop || $is_gate} {
          if {$net eq "NULL"} { incr bad_outputs }
        } elseif {$net ne "NULL"} {
          incr bad_outputs
        }
        continue
      }
      if {($is_flop && $pin in {CLK SCD SCE}) || ($is_gate && $pin eq "CLK")} continue
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]
              && [string match "spare_${number}_*" [[$other getInst] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} { incr bad_ties }
    }
  }
  lappend boxes [list $number $bx0 $by0 $bx1 $by1 [dict values $type_centres]]
}
check [expr {![llength $incomplete]}] "every cluster holds a flip-flop and the gate mix ([lrange $incomplete 0 4])"
check [expr {$bad_ties == 0}] "every spare input on a tie cell of its cluster, at most 8 pins a tie ($bad_ties exceptions)"
check [expr {$bad_outputs == 0}] "spare outputs open, spare flip-flops chained, spare clock gates clocking ($bad_outputs exceptions)"
check [expr {$bad_touch == 0}] "spare gates dont_touch, spare flip-flops and clock gates not ($bad_touch exceptions)"
check [expr {$bad_clocks == 0}] "spare flip-flops and clock gates clocked from a clock port ($bad_clocks exceptions)"
check [expr {$bad_fixed == 0}] "spare cells fixed (FIRM) after their legalization ($bad_fixed exceptions)"

# Spare flip-flops where late changes land: the saturation change added 23
# flip-flops to the register file and status registers and 21 to the lanes
# and the output stage
proc register_centroids {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    lappend points [edges $inst]
  }
  if {![llength $points]} { return {} }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  list [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
foreach {place patterns minimum} {
  "register file and status" {u_regs.* u_status.*} 23
  "output lanes" {u_back.gen_lane?0?.* u_back.gen_lane?1?.* u_back.gen_lane?2?.* u_back.gen_lane?3?.*
                  u_back.gen_lane?4?.* u_back.gen_lane?5?.* u_back.gen_lane?6?.* u_back.gen_lane?7?.*} 21
} {
  set centres {}
  foreach pattern $patterns { lappend centres {*}[register_centroids $pattern] }
  set near 0
  foreach flop $spare_flops {
    lassign [edges $flop] fx fy
    foreach centre $centres {
      lassign $centre cx cy
      if {hypot($fx - $cx, $fy - $cy) <= $spare_reach} { incr near; break }
    }
  }
  check [expr {[llength $centres] == [llength $patterns] && $near >= $minimum}] \
    "$near spare flip-flops within $spare_reach um of the $place registers, at least $minimum"
}
foreach {class minimum} {flops 44 clock_gates 1 gates 210 buffers 45} {
  check [expr {[dict get $classes $class] >= $minimum}] "[dict get $classes $class] spare $class, at least $minimum"
}

# Table by type and region
set types [lsort -unique [lmap key [dict keys $table] { lindex $key 0 }]]
puts [format "  %-22s %8s %8s %8s %8s" cell {*}$region_names total]
set lines {}
foreach type $types {
  set row {}
  foreach region $region_names {
    lappend row [expr {[dict exists $table "$type $region"] ? [dict get $table "$type $region"] : 0}]
  }
  puts [format "  %-22s %8d %8d %8d %8d" sg13g2_$type {*}$row [tcl::mathop::+ {*}$row]]
  lappend lines [list sg13g2_$type {*}$row [tcl::mathop::+ {*}$row]]
}
set region_clusters [dict create west 0 column 0 east 0]
if {[info exists ::env(PMR_SPARE_TABLE)]} {
  set file [open $::env(PMR_SPARE_TABLE) w]
  puts $file ".. Written by scripts/check_floorplan.tcl from $database\n"
  puts $file ".. list-table::\n   :header-rows: 1\n"
  puts $file "   * - Cell\n     - West\n     - Bank column\n     - East\n     - Total"
  foreach line $lines {
    puts $file "   * - [lindex $line 0]"
    foreach value [lrange $line 1 end] { puts $file "     - $value" }
  }
  close $file
}

# Coverage of the row positions
proc uncovered_positions {rows blocked boxes reach step} {
  set limit [expr {$reach * $reach}]
  set missed {}
  set total 0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2.0}]
    for {set x [expr {$rx0 + $step / 2.0}]} {$x < $rx1} {set x [expr {$x + $step}]} {
      set free 1
      foreach box $blocked {
        lassign $box ax0 ay0 ax1 ay1
        if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} { set free 0; break }
      }
      if {!$free} continue
      incr total
      # A cluster covers the point if its farthest corner is within reach,
      # or else the nearest cell of every type of the mix is
      set covered 0
      foreach box $boxes {
        lassign $box number bx0 by0 bx1 by1 centres
        set dx [expr {max(abs($x - $bx0), abs($x - $bx1))}]
        set dy [expr {max(abs($y - $by0), abs($y - $by1))}]
        if {$dx * $dx + $dy * $dy <= $limit} { set covered 1; break }
        set dx [expr {$x < $bx0 ? $bx0 - $x : ($x > $bx1 ? $x - $bx1 : 0)}]
        set dy [expr {$y < $by0 ? $by0 - $y : ($y > $by1 ? $y - $by1 : 0)}]
        if {$dx * $dx + $dy * $dy > $limit} continue
        set all_types 1
        foreach type_list $centres {
          set near 0
          foreach centre $type_list {
            lassign $centre tx ty
            if {($tx - $x) * ($tx - $x) + ($ty - $y) * ($ty - $y) <= $limit} { set near 1; break }
          }
          if {!$near} { set all_types 0; break }
        }
        if {$all_types} { set covered 1; break }
      }
      if {!$covered} {
        # Distance to the nearest whole cluster, for the report
        set best 1e9
        foreach box $boxes {
          set reach_needed 0.0
          foreach type_list [lindex $box 5] {
            set nearest 1e9
            foreach centre $type_list {
              lassign $centre tx ty
              set nearest [expr {min($nearest, hypot($tx - $x, $ty - $y))}]
            }
            set reach_needed [expr {max($reach_needed, $nearest)}]
          }
          set best [expr {min($best, $reach_needed)}]
        }
        lappend missed [format "(%.0f, %.0f) at %.1f um" $x $y $best]
      }
    }
  }
  list $total $missed
}
set rows [lmap row [$block getRows] { edges_box [$row getBBox] }]
set blocked [lmap inst $macros { edges $inst }]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [edges_box [$blockage getBBox]] }
}
lassign [uncovered_positions $rows $blocked $boxes $spare_reach 10.0] total missed
check [expr {$total > 0 && [llength $missed] == 0}] \
  "every one of $total row positions (10 um apart) within $spare_reach um of a whole cluster ([llength $missed] not: [lrange $missed 0 4])"

if {$failures} {
  puts "Floorplan check: $failures failure(s)"
  exit 1
}
puts "Floorplan check: pass"
