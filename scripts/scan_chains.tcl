# Trace the scan chains of a database and check their structure
#
# Environment:
#   PMR_DB      database (6_final.odb)
#   PMR_OUT     chain list to write: "chain position cell clock" for each
#               flip-flop and "chain lockup cell clock" for each latch
#   PMR_CHAINS  number of chains (8)
#   PMR_SYNC_FIRST_STAGES  name patterns of the synchronizers' first stages
#
# Walks each chain from scan_in[i] to scan_out[i] through buffers and delay
# cells (repair and hold buffers), flip-flop by flip-flop via SCD and Q, and
# through lockup latches via D and Q. Fails where a step has no successor or
# several, where a flip-flop is in no chain or in two, where chains differ by
# more than 10%, where a chain changes clock without a lockup latch clocked
# by the launching side, or where a chain ends on a synchronizer's first
# stage.

foreach var {PMR_DB PMR_OUT PMR_CHAINS PMR_SYNC_FIRST_STAGES} {
  if {![info exists ::env($var)]} {
    puts "scan_chains: FAIL: $var is not set"
    exit 1
  }
}
if {![file exists $::env(PMR_DB)]} {
  puts "scan_chains: FAIL: $::env(PMR_DB) is missing"
  exit 1
}
read_db $::env(PMR_DB)
set block [ord::get_db_block]
set num_chains $::env(PMR_CHAINS)
set failures 0
proc failure {line} {
  puts "scan_chains: FAIL: $line"
  incr ::failures
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan successors of a net: SCD pins, lockup latch D pins and scan_out
# ports, reached through buffers
proc successors {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach n $frontier {
      if {[dict exists $seen [$n getId]]} continue
      dict set seen [$n getId] 1
      foreach bterm [$n getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
          lappend found [list latch $inst]
        } elseif {[is_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# All scan flip-flops
set all_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set all_flops [$inst getName] 0
  }
}

set list [open $::env(PMR_OUT) w]
puts $list "# Scan chains traced from [file tail $::env(PMR_DB)] by scripts/scan_chains.tcl: chain, position, cell, clock"
set lengths {}
for {set chain 0} {$chain < $num_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    failure "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set position 0
  set previous_clock ""
  set last ""
  set ended 0
  set latch_clock ""
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      failure "chain $chain after position $position reaches [llength $next] scan inputs, not one"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        failure "chain $chain ends on $object"
      }
      set ended 1
      break
    }
    if {$kind eq "latch"} {
      set latch_clock [clock_root [$object findITerm GATE_N]]
      if {$latch_clock ne $previous_clock} {
        failure "chain $chain: lockup latch [$object getName] is clocked by $latch_clock, not by the launching $previous_clock"
      }
      puts $list "$chain lockup [$object getName] $latch_clock"
      set net [[$object findITerm Q] getNet]
      continue
    }
    set name [$object getName]
    set clock [clock_root [$object findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock && $latch_clock ne $previous_clock} {
      failure "chain $chain passes from $previous_clock to $clock at $name without a lockup latch"
    }
    set latch_clock ""
    if {![dict exists $all_flops $name]} {
      failure "chain $chain reaches $name, which is no scan flip-flop"
      break
    }
    if {[dict get $all_flops $name]} {
      failure "$name is in a chain twice"
      break
    }
    dict set all_flops $name 1
    puts $list "$chain $position $name $clock"
    incr position
    set previous_clock $clock
    set last $name
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      failure "chain $chain: $name has no Q net"
      break
    }
  }
  if {!$ended} {
    failure "chain $chain does not reach scan_out\[$chain\]"
  }
  foreach pattern $::env(PMR_SYNC_FIRST_STAGES) {
    if {$last ne "" && [string match $pattern $last]} {
      failure "chain $chain ends on the synchronizer's first stage $last"
    }
  }
  lappend lengths $position
}
close $list

set missing 0
dict for {name used} $all_flops {
  if {!$used} {
    if {$missing < 10} { failure "$name is in no chain" }
    incr missing
  }
}
if {$missing > 10} { failure "[expr {$missing - 10}] more flip-flops are in no chain" }

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  failure "chain lengths $lengths are not balanced to within 10%"
}
puts "scan_chains: [dict size $all_flops] scan flip-flops, chains of $lengths"
if {$failures} {
  puts "scan_chains: FAIL: $failures problems"
  exit 1
}
puts "scan_chains: PASS"
