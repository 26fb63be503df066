# SRAM pin headroom: every SRAM signal pin within a share of its limit
#
# Reads a block (PMR_DB) with the slow corner's Liberty (PMR_LIBS, the
# standard cells and the SRAMs as sign-off reads them), the functional
# constraints (PMR_SDC) and, where PMR_SPEF names one, sign-off's extracted
# parasitics of the slow corner; without PMR_SPEF the wires are estimated
# from the placement. Lists every input pin of an SRAM by its slew and
# every output pin by its load, against the SRAM's limit read from its own
# Liberty (the smallest max_transition and max_capacitance there, 0.5952 ns
# and 64 fF in the kit's views, which is the limit of every data, address
# and control pin), and fails where one is over PMR_SRAM_PIN_SHARE (0.95)
# of it.
#
# Writes PMR_OUT (pins, worst first) and ends its log with
# 'sram_pins: PASS' or 'sram_pins: FAIL'. A missing file, a Liberty
# without the limits, a block without SRAMs or a pin without a figure is
# an error, never a pass.
foreach name {PMR_DB PMR_LIBS PMR_SDC PMR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_pins: FAIL: $name is not set"
    exit 1
  }
}
set share [expr {[info exists ::env(PMR_SRAM_PIN_SHARE)] ? $::env(PMR_SRAM_PIN_SHARE) : 0.95}]
set spef [expr {[info exists ::env(PMR_SPEF)] ? $::env(PMR_SPEF) : ""}]
foreach file [concat [list $::env(PMR_DB) $::env(PMR_SDC)] $::env(PMR_LIBS) [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file]} {
    puts "sram_pins: FAIL: $file is missing"
    exit 1
  }
}

# The SRAMs' limits from their Liberty: the smallest of each kind
set slew_limit ""
set cap_limit ""
foreach lib $::env(PMR_LIBS) {
  if {![string match *RM_IHPSG13* [file tail $lib]]} continue
  set stream [open $lib]
  set text [read $stream]
  close $stream
  foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text] {
    if {$slew_limit eq "" || $value < $slew_limit} { set slew_limit $value }
  }
  foreach {- value} [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text] {
    # pF, or farads where the view writes them so
    if {$value < 1e-6} { set value [expr {$value * 1e12}] }
    if {$cap_limit eq "" || $value < $cap_limit} { set cap_limit $value }
  }
}
if {$slew_limit eq "" || $cap_limit eq ""} {
  puts "sram_pins: FAIL: no SRAM max_transition or max_capacitance in PMR_LIBS"
  exit 1
}

suppress_message STA 1212
foreach lib $::env(PMR_LIBS) { read_liberty $lib }
read_db $::env(PMR_DB)
read_sdc $::env(PMR_SDC)
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set wires "sign-off's extraction ([file tail $spef])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimates"
}

set rows {}
set macros 0
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  incr macros
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set value [get_property $pin slew_max]
      if {$value eq ""} {
        puts "sram_pins: FAIL: no slew at [get_full_name $pin]"
        exit 1
      }
      lappend rows [list [expr {$value / $slew_limit}] slew [get_full_name $pin] $value $slew_limit ns]
    } elseif {$direction eq "output"} {
      set value [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
      lappend rows [list [expr {$value / $cap_limit}] load [get_full_name $pin] $value $cap_limit pF]
    }
  }
}
if {$macros == 0 || [llength $rows] == 0} {
  puts "sram_pins: FAIL: no SRAM pins in $::env(PMR_DB)"
  exit 1
}

set rows [lsort -real -decreasing -index 0 $rows]
set out [open $::env(PMR_OUT) w]
puts $out "# SRAM pins of $::env(PMR_DB), slow corner, $wires; written by scripts/sram_pins_check.tcl"
puts $out "# share\tkind\tpin\tvalue\tlimit"
foreach row $rows {
  lassign $row ratio kind pin value limit unit
  puts $out [format "%.4f\t%s\t%s\t%.6f\t%s" $ratio $kind $pin $value $limit]
}
close $out

set over 0
foreach kind {slew load} {
  set worst ""
  foreach row $rows {
    if {[lindex $row 1] eq $kind} { set worst $row; break }
  }
  if {$worst eq ""} {
    puts "sram_pins: FAIL: no SRAM $kind figure"
    exit 1
  }
  lassign $worst ratio - pin value limit unit
  puts [format "sram_pins: worst %s %.4f %s against %s (%.1f%%) at %s" $kind $value $unit $limit [expr {$ratio * 100}] $pin]
}
foreach row $rows {
  if {[lindex $row 0] > $share} {
    incr over
    puts [format "sram_pins: over %.0f%%: %s %s %.4f against %s" [expr {$share * 100}] [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4]]
  }
}
puts "sram_pins: [llength $rows] pins of $macros SRAMs on $wires, $over over [expr {$share * 100}]% of their limit"
if {$over} {
  puts "sram_pins: FAIL"
  exit 1
}
puts "sram_pins: PASS"
