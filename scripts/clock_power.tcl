# Clock network power by part
#
# PMR_DB=DB PMR_ACTIVITY=activity.tcl PMR_OUT=FOLDER [PMR_SPEF=typ.spef | PMR_WIRES=placement|global_route] \
#   openroad -no_init -no_splash -exit -threads 1 scripts/clock_power.tcl
#
# PMR_ACTIVITY is the workload's pin activity from sign-off's gate-level run
# (build/signoff/pmr/activity/activity.tcl). The parts are described in
# runs/power_01_clock_network.rst.

proc fail {message} {
  puts "clock_power: FAIL: $message"
  exit 1
}
foreach var {PMR_DB PMR_ACTIVITY PMR_OUT} {
  if {![info exists ::env($var)]} { fail "$var is not set" }
}
foreach var {PMR_DB PMR_ACTIVITY} {
  if {![file exists $::env($var)]} { fail "$var: $::env($var) is missing" }
}
set root [file normalize [file dirname [info script]]/..]
set out $::env(PMR_OUT)
file mkdir $out
set spef [expr {[info exists ::env(PMR_SPEF)] ? $::env(PMR_SPEF) : ""}]
set wires [expr {[info exists ::env(PMR_WIRES)] ? $::env(PMR_WIRES) : ""}]
if {$spef ne "" && ![file exists $spef]} { fail "PMR_SPEF: $spef is missing" }
if {$spef eq "" && $wires ni {placement global_route}} {
  fail "set PMR_SPEF to a typical-corner SPEF or PMR_WIRES to placement or global_route"
}

# Typical corner: cells and SRAMs
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [list $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libs $sram_dir/${macro}_typ_1p20V_25C.lib
}
foreach lib $libs {
  if {![file exists $lib]} { fail "Liberty $lib is missing" }
  read_liberty $lib
}
read_db $::env(PMR_DB)
set block [ord::get_db_block]
set supply 1.20

# Wires
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set wire_source "sign-off's typical extraction [file tail $spef]"
} else {
  # Set the typical layer figures to the mean of the slow and fast ones.
  # Sign-off's typical extraction of run 51 holds 526.73 pF of wire, the
  # mean of its slow 589.93 and fast 463.52 pF.
  set rc [dict create]
  set file [open $root/flow/layer_rc.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc -corner (slow|fast) -(layer|via) (\S+) (.*)$} $line -> corner kind name rest]} {
      dict set rc "$kind $name" $corner $rest
    } elseif {[regexp {^set_wire_rc -corner (slow|fast) -(signal|clock) (.*)$} $line -> corner kind rest]} {
      dict set rc "wire $kind" $corner $rest
    }
  }
  close $file
  if {[dict size $rc] == 0} { fail "no layer figures read from flow/layer_rc.tcl" }
  dict for {key corners} $rc {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} { fail "$key lacks a slow or fast figure" }
    set values {}
    foreach corner {slow fast} {
      set pairs [dict create {*}[string map {-resistance resistance -capacitance capacitance} [dict get $corners $corner]]]
      lappend values $pairs
    }
    set args {}
    foreach field {resistance capacitance} {
      if {[dict exists [lindex $values 0] $field]} {
        lappend args -$field [expr {([dict get [lindex $values 0] $field] + [dict get [lindex $values 1] $field]) / 2.0}]
      }
    }
    lassign $key kind name
    if {$kind eq "wire"} {
      set_wire_rc -$name {*}$args
    } else {
      set_layer_rc -$kind $name {*}$args
    }
  }
  if {$wires eq "global_route"} {
    set routed 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]] > 0} { set routed 1; break }
    }
    if {!$routed} { fail "$::env(PMR_DB) holds no global routes" }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set wire_source "estimated from $wires (mean of the slow and fast layer figures)"
}

# Workload activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(PMR_ACTIVITY)
if {![array exists ::so::activity] || ![info exists ::so::activity(clk_core)]} {
  fail "$::env(PMR_ACTIVITY) gives no activity for clk_core"
}

# Timer instance of each database instance name
set ::sta_inst [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set ::sta_inst [[sta::sta_to_db_inst $inst] getName] $inst
}
proc sta_inst {name} {
  if {![dict exists $::sta_inst $name]} { fail "no instance $name in the timer" }
  return [dict get $::sta_inst $name]
}
proc pin_of {inst_name pin_name} {
  foreach pin [get_pins -quiet -of_objects [sta_inst $inst_name]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} { return $pin }
  }
  return ""
}
proc activity_of {pin} {
  return [get_property $pin activity]
}
proc master_of {iterm} { return [[[$iterm getInst] getMaster] getName] }
proc kind_of {master} {
  if {[regexp {^sg13g2_(buf|inv)_} $master]} { return buffer }
  if {[regexp {^sg13g2_s?lgcp_} $master]} { return gate }
  if {[string match RM_* $master]} { return sram }
  if {$master eq "sg13g2_antennanp"} { return antenna }
  if {[regexp {^sg13g2_(s?df|dll|dlh|sdl)} $master]} { return register }
  return other
}

# Walk the clock network from each port
# Each entry: net, context (port name or gate instance), register-tree flag,
# tree level of the driving cell
set cells [dict create]     ;# instance name -> dict of fields
set sinks [dict create]     ;# instance name -> {clock context pin}
set gate_of_context [dict create]
foreach clock {clk_core clk_cfg} {
  set port_net [$block findNet $clock]
  if {$port_net eq "NULL"} { fail "no net $clock" }
  set frontier [list [list $port_net $clock 0 0 $clock]]
  set reached 0
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net context in_registers level source
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set kind [kind_of $master]
        switch $kind {
          buffer {
            set output ""
            foreach o [$inst getITerms] { if {[$o isOutputSignal]} { set output $o } }
            set onet [expr {$output eq "" ? "NULL" : [$output getNet]}]
            set regs $in_registers
            if {[string match clkbuf_regs_* $name]} { set regs 1 }
            set tree_level $level
            if {[regexp {^clkbuf_} $name]} { set tree_level [expr {$level + 1}] }
            dict set cells $name [dict create master $master kind buffer clock $clock context $context \
              registers $regs level $tree_level port_net [expr {$net eq $port_net}] leaf 0 dummy [expr {$onet eq "NULL"}] \
              source $source input [$iterm getMTerm]]
            if {$onet ne "NULL"} {
              lappend next [list $onet $context $regs $tree_level $source]
            }
          }
          gate {
            dict set cells $name [dict create master $master kind gate clock $clock context $context \
              registers 0 level $level port_net [expr {$net eq $port_net}] leaf 0 dummy 0 source $source input [$iterm getMTerm]]
            set onet [[$inst findITerm GCLK] getNet]
            if {$onet ne "NULL"} {
              lappend next [list $onet $name 0 0 $name]
            }
            dict set sinks $name [list $clock $context [[$iterm getMTerm] getName]]
          }
          antenna {
            # A diode: its pin's load is in the driver's switching power
            continue
          }
          sram - register {
            dict set sinks $name [list $clock $context [[$iterm getMTerm] getName]]
            incr reached
          }
          default {
            fail "clock pin $name/[[$iterm getMTerm] getName] of $master is of no known kind"
          }
        }
        # The driver of this net is a leaf if a sink hangs on it
        if {$kind ne "buffer"} {
          foreach d [$net getITerms] {
            if {[$d isOutputSignal]} {
              set dname [[$d getInst] getName]
              if {[dict exists $cells $dname]} { dict set cells $dname leaf 1 }
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {$reached == 0} { fail "$clock reaches no register or SRAM" }
}

# Fill in clock-network pins that the workload file does not name
# A new buffer takes its source's activity: the port's on an ungated
# branch, the gate's GCLK behind a gate, the original's for a gate copy.
set filled 0
set port_activity [dict create]
foreach clock {clk_core clk_cfg} {
  dict set port_activity $clock [lrange $::so::activity($clock) 0 1]
}
proc source_activity {source} {
  if {[dict exists $::port_activity $source]} { return [dict get $::port_activity $source] }
  # A gate: its GCLK activity, or its original's for a copy
  foreach name [list $source [regsub {_clone_[0-9]+$} $source {}]] {
    set key "[string map {\\ {} / .} $name].GCLK"
    if {[info exists ::so::activity($key)]} { return [lrange $::so::activity($key) 0 1] }
  }
  return ""
}
dict for {name fields} $cells {
  set source [dict get $fields source]
  foreach pin [get_pins -quiet -of_objects [sta_inst $name]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {A CLK}} continue
    # Look the name up: asking the timer would propagate every activity again
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} continue
    if {[get_property $pin lib_pin_name] eq "CLK" || [get_property $pin direction] eq "input"} {
      set act [source_activity $source]
    } else {
      # A buffer's output follows its input; a gate's GCLK its own source
      set act [source_activity [expr {[dict get $fields kind] eq "gate" ? $name : $source}]]
    }
    if {$act eq ""} { fail "no activity for [get_full_name $pin] (source $source)" }
    sta::set_power_pin_activity $pin {*}$act
    incr filled
  }
}

# Part of each clock-network cell
proc part_of {name fields} {
  if {[dict get $fields kind] eq "gate"} {
    return [expr {[string match *_clone_* $name] ? "clock gate copies" : "clock gates"}]
  }
  if {[dict get $fields dummy] || [string match clkload* $name]} { return "dummy loads" }
  if {[string match clkalign_* $name]} { return "alignment buffers" }
  if {[string match delaybuf_* $name]} { return "delay buffers" }
  if {[string match clksplit_* $name]} { return "far-sink split buffers" }
  if {[string match clkfanout_* $name]} { return "fanout split buffers" }
  set clock [dict get $fields clock]
  if {[dict get $fields port_net]} { return "$clock port and root" }
  set leaf [expr {[dict get $fields leaf] ? "leaves" : "level [dict get $fields level]"}]
  if {[dict get $fields context] ne $clock} { return "gated trees, $leaf" }
  if {[dict get $fields registers]} { return "$clock register tree, $leaf" }
  return "$clock macro tree, $leaf"
}

set scene [sta::cmd_scene]
proc power_of {name} {
  return [lrange [sta::instance_power [sta_inst $name] $::scene] 0 3]
}

set rows [open $out/clock_power.tsv w]
puts $rows "instance\tcell\tpart\tclock\tbranch\tregister_tree\tlevel\tleaf\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set parts [dict create]
set clock_total 0.0
foreach name [lsort [dict keys $cells]] {
  set fields [dict get $cells $name]
  set part [part_of $name $fields]
  lassign [power_of $name] internal switching leakage total
  set master [dict get $fields master]
  puts $rows [join [list $name $master $part [dict get $fields clock] [dict get $fields context] \
    [dict get $fields registers] [dict get $fields level] [dict get $fields leaf] \
    [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
    [format %.9f [expr {$leakage * 1e3}]] [format %.6f [expr {$total * 1e3}]]] \t]
  dict update parts $part p {
    dict incr p count
    dict set p cells $master [expr {[dict exists $p cells $master] ? [dict get $p cells $master] + 1 : 1}]
    dict set p area [expr {([dict exists $p area] ? [dict get $p area] : 0.0) + [[[$block findInst $name] getMaster] getWidth] * [[[$block findInst $name] getMaster] getHeight] / 1e6}]
    foreach {key value} [list internal $internal switching $switching total $total] {
      dict set p $key [expr {([dict exists $p $key] ? [dict get $p $key] : 0.0) + $value * 1e3}]
    }
  }
  set clock_total [expr {$clock_total + $total * 1e3}]
}
close $rows

# Every instance: the design's total, and the hold buffers
set design_total 0.0
set hold_count 0
set hold_total 0.0
set register_internal [dict create]
foreach inst [sta::network_leaf_instances] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set design_total [expr {$design_total + $total * 1e3}]
  set name [get_full_name $inst]
  if {[string match hold* $name]} {
    incr hold_count
    set hold_total [expr {$hold_total + $total * 1e3}]
  }
}

# Report
set report [open $out/clock_power.txt w]
proc say {line} { puts $line; puts $::report $line }
say "clock_power: $::env(PMR_DB)"
say "wires: $wire_source"
say "activity: $::env(PMR_ACTIVITY) ($filled clock-network pins set from their source)"
say ""
say [format "%-34s %6s %10s %8s %8s %8s  %s" part cells "area um2" internal switch total "cells by size"]
set order {}
foreach part [dict keys $parts] { lappend order $part }
foreach part [lsort $order] {
  set p [dict get $parts $part]
  set sizes {}
  dict for {master count} [dict get $p cells] { lappend sizes "[regsub {^sg13g2_} $master {}] $count" }
  say [format "%-34s %6d %10.0f %8.3f %8.3f %8.3f  %s" $part [dict get $p count] [dict get $p area] \
    [dict get $p internal] [dict get $p switching] [dict get $p total] [join [lsort $sizes] ", "]]
}
say [format "%-34s %6d %10s %8s %8s %8.3f" "clock network" [dict size $cells] "" "" "" $clock_total]
say [format "%-34s %6d %10s %8s %8s %8.3f" "hold buffers (hold*)" $hold_count "" "" "" $hold_total]
say [format "%-34s %6s %10s %8s %8s %8.3f" "every instance" "" "" "" "" $design_total]

# Registers that no clock gate covers, by group
set groups [dict create]
set ungated 0
dict for {name sink} $sinks {
  lassign $sink clock context pin
  if {$context ne $clock} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[kind_of $master] ne "register"} continue
  incr ungated
  set group [regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {}]
  set group [regsub {(\[[0-9]+\])+$} $group {}]
  set period [expr {$clock eq "clk_core" ? 7.2727e-9 : 14.5454e-9}]
  set q [pin_of $name Q]
  set toggles 0.0
  if {[llength $q]} {
    lassign [activity_of $q] density duty origin
    set toggles [expr {$density * $period}]
  }
  lassign [power_of $name] internal switching leakage total
  set clock_pin [pin_of $name $pin]
  if {$clock_pin eq ""} { fail "no clock pin $pin on $name" }
  set cap [get_property [get_lib_pins "$master/$pin"] capacitance]
  # Clock-pin switching: C V^2 f, in mW (cap in pF)
  set pin_power [expr {$cap * 1e-12 * $supply * $supply / $period * 1e3}]
  dict update groups "$clock $group" g {
    dict incr g count
    foreach {key value} [list toggles $toggles internal [expr {$internal * 1e3}] pin $pin_power] {
      dict set g $key [expr {([dict exists $g $key] ? [dict get $g $key] : 0.0) + $value}]
    }
    dict set g max [expr {max([dict exists $g max] ? [dict get $g max] : 0.0, $toggles)}]
  }
}
set table [open $out/ungated_registers.tsv w]
puts $table "clock\tgroup\tregisters\tmean_q_toggles_per_cycle\tmax_q_toggles_per_cycle\tchange_bound\tflop_internal_mw\tclock_pin_mw\tclock_mw"
set holding 0
set holding_power 0.0
set listed {}
dict for {key g} $groups {
  lassign $key clock group
  set count [dict get $g count]
  set bound [expr {min(1.0, [dict get $g toggles])}]
  set power [expr {[dict get $g internal] + [dict get $g pin]}]
  lappend listed [list $clock $group $count [expr {[dict get $g toggles] / $count}] [dict get $g max] $bound \
    [dict get $g internal] [dict get $g pin] $power]
}
foreach row [lsort -real -decreasing -index 8 $listed] {
  lassign $row clock group count mean max bound internal pin power
  puts $table [join [list $clock $group $count [format %.4f $mean] [format %.4f $max] [format %.4f $bound] \
    [format %.4f $internal] [format %.4f $pin] [format %.4f $power]] \t]
  if {$bound <= 0.5} {
    incr holding $count
    set holding_power [expr {$holding_power + $power}]
  }
}
close $table
say ""
say [format "ungated registers: %d in %d groups; %d in groups that change in at most half the cycles (sum of their bits' Q toggles per cycle at most 0.5), %.3f mW of flop internal and clock-pin power" \
  $ungated [dict size $groups] $holding $holding_power]
# Hold the clock networks to their budget, with PMR_CLOCK_POWER_MAX (mW) set
if {[info exists ::env(PMR_CLOCK_POWER_MAX)]} {
  if {![string is double -strict $::env(PMR_CLOCK_POWER_MAX)]} {
    say "FAIL: PMR_CLOCK_POWER_MAX is $::env(PMR_CLOCK_POWER_MAX), not a number"
    close $report
    exit 1
  }
  if {$clock_total > $::env(PMR_CLOCK_POWER_MAX)} {
    say [format "FAIL: clock networks %.3f mW, over the budget of %s mW" $clock_total $::env(PMR_CLOCK_POWER_MAX)]
    close $report
    exit 1
  }
  say [format "clock networks %.3f mW, within the budget of %s mW" $clock_total $::env(PMR_CLOCK_POWER_MAX)]
}
close $report
puts "clock_power: PASS"
