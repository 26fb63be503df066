# SRAM pin buffers

# A data pin whose other end lies beyond PMR_SRAM_PIN_REACH gets a buffer
# beside it, just outside the pin halo: an input pin then sees one short
# wire from that buffer, and an output pin drives only the buffer. Release
# 1.3 read the bank A_DIN pins up to 0.584 ns against 0.595 ns, from drivers
# up to 600 um away, and the ground table's A_DOUT pins up to 63.6 fF against
# 64 fF, from capture registers up to 240 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PMR_SRAM_PIN_REACH) * $dbu}]
set offset [expr {($::env(PMR_PIN_HALO) + 2) * $dbu}]
set input_buffer $::env(PMR_SRAM_INPUT_BUFFER)
set output_buffer $::env(PMR_SRAM_OUTPUT_BUFFER)

proc pmr_sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the far pins first, since each insertion changes the nets
set far_inputs {}
set far_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue

    # Just outside the halo, on the side of the pin
    set by [expr {abs($py - [$box yMin]) < abs($py - [$box yMax]) ? [$box yMin] - $offset : [$box yMax] + $offset}]
    set location [list [expr {double($px) / $dbu}] [expr {double($by) / $dbu}]]

    set far 0
    set tied 0
    set others {}
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      lassign [[$other getInst] getLocation] x y
      set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
      lappend others $other
    }
    if {$tied || $far <= $reach || [llength [$net getBTerms]]} continue
    if {[$iterm isOutputSignal]} {
      lappend far_outputs [list $iterm $others $location]
    } else {
      lappend far_inputs [list $iterm $location]
    }
  }
}

# Buffer each far input pin alone
set count 0
foreach entry $far_inputs {
  lassign $entry iterm location
  set name "sram_pin_buf_[incr count]"
  insert_buffer -buffer_cell $input_buffer -load_pins [pmr_sta_pin $iterm] \
    -location $location -buffer_name $name -net_name "${name}_net"
}

# Buffer each far output pin ahead of all its loads
foreach entry $far_outputs {
  lassign $entry iterm loads location
  set name "sram_pin_buf_[incr count]"
  set net_option [expr {[llength $loads] > 1 ? [list -net [get_nets [[$iterm getNet] getName]]] : {}}]
  insert_buffer -buffer_cell $output_buffer {*}$net_option \
    -load_pins [lmap load $loads { pmr_sta_pin $load }] \
    -location $location -buffer_name $name -net_name "${name}_net"
}
utl::info FLW 260 "SRAM pins: [llength $far_inputs] input and [llength $far_outputs] output pins farther than $::env(PMR_SRAM_PIN_REACH) um from their other end got a buffer beside them."
