# Clock gate copies with their fanout and enable slack
#
# Usage: PMR_DB=DB PMR_SDC=SDC [PMR_SPEF=folder] [PMR_IDEAL_CLOCKS=1] [PMR_BEFORE=TSV] PMR_OUT=FILE
#        openroad -no_init -no_splash -exit scripts/gate_copies.tcl
# Without PMR_SPEF the wires are estimated from placement. PMR_BEFORE names
# this script's table of the placed block, before the gates were copied,
# whose enable slack is added to each gate and copy of the same original.

foreach var {PMR_DB PMR_SDC PMR_OUT} {
  if {![info exists ::env($var)]} {
    puts "gate_copies: FAIL: $var is not set"
    exit 1
  }
}
foreach file [list $::env(PMR_DB) $::env(PMR_SDC)] {
  if {![file exists $file]} {
    puts "gate_copies: FAIL: $file is missing"
    exit 1
  }
}

# Load both corners, as the flow's layer RC names them; setup binds at slow
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(PMR_DB)
# Clocks are ideal before the tree is built (PMR_IDEAL_CLOCKS=1)
set ideal [expr {[info exists ::env(PMR_IDEAL_CLOCKS)] && $::env(PMR_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(PMR_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PMR_SPEF)] && $::env(PMR_SPEF) ne ""} {
  set spef $::env(PMR_SPEF)/slow_1p08V_125C.spef
  if {![file exists $spef]} {
    puts "gate_copies: FAIL: $spef is missing"
    exit 1
  }
  read_spef -corner slow $spef
  set source "sign-off parasitics"
} else {
  source $::env(PMR_ROOT)/flow/layer_rc.tcl
  estimate_parasitics -placement
  set source "placement estimates"
}

# List every clock gate by its original name
set block [ord::get_db_block]
set rows {}
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  set original [regsub {_clone_[0-9]+$} $name {}]
  if {$original eq $name} {
    incr gates
  } else {
    incr copies
  }
  # Count the clock pins behind the gate, through its tree's buffers
  set fanout 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        } else {
          incr fanout
        }
      }
    }
    set nets $next
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == GATE"]
  set slack [get_property $pin slack_max]
  lappend rows [list $original $name $fanout $slack]
}
if {$gates == 0} {
  puts "gate_copies: FAIL: no clock gate in $::env(PMR_DB)"
  exit 1
}

# Read the enable slack of each gate before it was copied
set before [dict create]
if {[info exists ::env(PMR_BEFORE)]} {
  if {![file exists $::env(PMR_BEFORE)]} {
    puts "gate_copies: FAIL: $::env(PMR_BEFORE) is missing"
    exit 1
  }
  set file [open $::env(PMR_BEFORE)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "original\t*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] < 4 || ![string is double -strict [lindex $fields 3]]} {
      puts "gate_copies: FAIL: unread line in $::env(PMR_BEFORE): $line"
      exit 1
    }
    if {[lindex $fields 0] eq [lindex $fields 1]} { dict set before [lindex $fields 0] [lindex $fields 3] }
  }
  close $file
  foreach row $rows {
    if {![dict exists $before [lindex $row 0]]} {
      puts "gate_copies: FAIL: [lindex $row 0] is not in $::env(PMR_BEFORE)"
      exit 1
    }
  }
}

set out [open $::env(PMR_OUT) w]
puts $out "# Clock gates of $::env(PMR_DB), enable setup slack at the slow corner on $source"
if {[dict size $before]} {
  puts $out "# enable_slack_before_ns: the original gate before it was copied, from $::env(PMR_BEFORE)"
  puts $out "original\tinstance\tclock_pins\tenable_slack_before_ns\tenable_slack_ns"
} else {
  puts $out "original\tinstance\tclock_pins\tenable_slack_ns"
}
foreach row [lsort -index 0 $rows] {
  lassign $row original name fanout slack
  if {[dict size $before]} {
    puts $out [format "%s\t%s\t%d\t%.3f\t%.3f" $original $name $fanout [dict get $before $original] [expr {$slack}]]
  } else {
    puts $out [format "%s\t%s\t%d\t%.3f" $original $name $fanout [expr {$slack}]]
  }
}
close $out
set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
puts [format "gate_copies: %d gates, %d copies, worst enable slack %.3f ns (%s); table in %s" \
  $gates $copies $worst $source $::env(PMR_OUT)]
