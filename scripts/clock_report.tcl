# Clock, slew and utilization measurement of the placed or routed block
#
# Environment:
#   PMR_DB      database to measure (3_place.odb, 4_cts.odb, 6_final.odb)
#   PMR_OUT     folder for clock_report.txt and clock_pins_CORNER_MODE.tsv
#   PMR_SPEF    optional: signoff's parasitics folder, with one SPEF for
#               each corner (slow_1p08V_125C.spef ...); without it, wires are
#               estimated from placement, and the report says so
#   PMR_CORNER  corner to measure: slow, typ or fast
#   PMR_MODE    mode to measure: func or shift
#
# scripts/clock_report.sh runs it once for each corner and mode, each in a
# session of its own with that corner's Liberty alone, so that no figure
# mixes corners. For each clock it reports:
#   - insertion delay: the clock arrival at each register, latch and SRAM
#     clock pin (min, mean and max of the rising edge)
#   - skew: the spread of those arrivals (max - min)
#   - the worst slew at every pin of the clock network, from the port
#     through buffers, inverters and clock gates to the sinks, against the
#     SDC's clock-path limit (set_max_transition -clock_path) where the SDC
#     sets one; each pin over it is listed and fails the script
#   - the worst setup and hold slack of the paths from clk_cfg to clk_core
#     and back, which bound the skew that a top may leave between the pins
# and once for the block: utilization of the core by cells and macros.
#
# Fails on a missing input, a clock that reaches no sink, a pin without
# a slew, or no path between the clocks in either direction.

set root [file normalize [file dirname [info script]]/..]
foreach var {PMR_DB PMR_OUT PMR_CORNER PMR_MODE} {
  if {![info exists ::env($var)]} {
    puts "clock_report: FAIL: $var is not set"
    exit 1
  }
}
set db_file $::env(PMR_DB)
set out $::env(PMR_OUT)
set corner $::env(PMR_CORNER)
set mode $::env(PMR_MODE)
set spef_dir [expr {[info exists ::env(PMR_SPEF)] ? $::env(PMR_SPEF) : ""}]
if {![file exists $db_file]} {
  puts "clock_report: FAIL: $db_file is missing"
  exit 1
}
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Read the cells from the flow's platform, as the flow and sign-off do: the
# kit's own folder holds a later revision of the cell Liberty, which read
# the worst clk_cfg to clk_core hold of run 51 at 0.038 ns where sign-off
# read 0.068 ns
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
# Corner: cell Liberty, SRAM Liberty suffix, name of signoff's SPEF
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib fast_1p32V_m40C}
}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set modes [list func $root/constraints/pmr_func.sdc shift $root/constraints/pmr_shift.sdc]
if {![dict exists $modes $mode]} {
  puts "clock_report: FAIL: unknown mode $mode"
  exit 1
}
set sdc [dict get $modes $mode]

set report [open $out/clock_report_${corner}_${mode}.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}
set failures 0
proc failure {line} {
  say "FAIL: $line"
  incr ::failures
}

# Clock-path slew limit of an SDC, or "" where it sets none
proc clock_slew_limit {sdc} {
  set limit ""
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s+-clock_path} $line -> value]} {
      set limit $value
    }
  }
  close $file
  return $limit
}

# Pins of the clock network of one clock port: every pin on its nets, and
# the sinks where it ends
proc clock_network {port} {
  set pins {}
  set sinks {}
  set frontier [list [get_nets $port]]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach nets $frontier {
      foreach net $nets {
        foreach pin [get_pins -of_objects $net] {
          set name [get_full_name $pin]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          lappend pins $pin
          if {[get_property $pin direction] ne "input"} continue
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          set pin_name [lindex [split $name /] end]
          # Antenna diodes on clock nets are neither sinks nor stages
          if {[regexp {^sg13g2_antenna} $master]} continue
          if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master] ||
              ([regexp {^sg13g2_s?lgcp} $master] && $pin_name eq "CLK")} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              dict set seen [get_full_name $output] 1
              lappend pins $output
              set output_net [get_nets -quiet -of_objects $output]
              if {[llength $output_net]} { lappend next $output_net }
            }
          } else {
            lappend sinks $pin
          }
        }
      }
    }
    set frontier $next
  }
  return [list $pins $sinks]
}

if {![dict exists $corner_libs $corner]} {
  puts "clock_report: FAIL: unknown corner $corner"
  exit 1
}
lassign [dict get $corner_libs $corner] cell_lib macro_suffix spef_name
read_liberty $cell_dir/$cell_lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}${macro_suffix}
}
read_db $db_file
set ::clock_tree_built 1
source $sdc
if {$spef_dir ne ""} {
  set spef $spef_dir/$spef_name.spef
  if {![file exists $spef]} {
    puts "clock_report: FAIL: $spef is missing"
    exit 1
  }
  read_spef $spef
  set wires "parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from placement (no PMR_SPEF)"
}
set limit [clock_slew_limit $sdc]
say "== corner $corner, mode $mode: $wires"
if {$limit eq ""} {
  say "   SDC sets no clock-path slew limit: slews are measured, not judged"
} else {
  say "   SDC clock-path slew limit $limit ns"
}

set tsv [open $out/clock_pins_${corner}_${mode}.tsv w]
set clock_sinks [dict create]
puts $tsv "clock\tpin\tslew_ns\tarrival_ns"
foreach clock {clk_core clk_cfg} {
  lassign [clock_network $clock] pins sinks
  dict set clock_sinks $clock $sinks
  if {[llength $sinks] == 0} {
    failure "$clock reaches no sink at $corner/$mode"
    continue
  }
  set arrivals {}
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival]} {
      failure "$clock sink [get_full_name $sink] has no arrival at $corner/$mode"
      continue
    }
    lappend arrivals $arrival
  }
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      failure "$clock pin [get_full_name $pin] has no slew at $corner/$mode"
      continue
    }
    set slew [expr {max($rise, $fall)}]
    set arrival [get_property $pin arrival_max_rise]
    puts $tsv "$clock\t[get_full_name $pin]\t$slew\t$arrival"
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      if {$over < 10} {
        failure "$clock pin [get_full_name $pin] slew $slew ns over $limit ns at $corner/$mode"
      } else {
        incr ::failures
      }
      incr over
    }
  }
  set count [llength $arrivals]
  set min [tcl::mathfunc::min {*}$arrivals]
  set max [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / $count}]
  say [format "   %-8s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $clock $count $min $mean $max [expr {$max - $min}]]
  say [format "   %-8s network pins %6d  worst slew %.3f ns at %s%s" $clock [llength $pins] \
    $worst_slew $worst_pin [expr {$over ? ", $over pins over the limit" : ""}]]
}
close $tsv

# Paths between the two clocks' sinks (not ports): the worst setup and
# hold slack each way. They bound the skew that the top may leave between
# the clock pins.
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  if {![dict exists $clock_sinks $from]} continue
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [dict get $clock_sinks $from] -to [get_clocks $to] \
      -path_delay $delay -group_path_count 200]
    set path ""
    foreach candidate $paths {
      if {[get_property [get_property $candidate endpoint] is_port]} continue
      set path $candidate
      break
    }
    if {$path eq ""} {
      failure "no $check path from $from to a $to sink at $corner/$mode"
      continue
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      failure "$check path from $from to $to has no slack at $corner/$mode"
      continue
    }
    say [format "   %-8s to %-8s worst %-5s slack %.3f ns  %s -> %s" $from $to $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Utilization of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
say [format "== utilization: cells %.0f um2 + macros %.0f um2 over core %.0f um2 = %.1f%% (fill %.0f um2 not counted)" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $fill_area]

if {$failures} {
  say "clock_report: FAIL: $failures problems"
  close $report
  exit 1
}
say "clock_report: PASS"
close $report
