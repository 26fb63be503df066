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
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 6} { incr high_signal }
  }
}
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

if {$failures} {
  puts "Floorplan check: $failures failure(s)"
  exit 1
}
puts "Floorplan check: pass"
