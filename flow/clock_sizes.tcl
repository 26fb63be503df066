# Clock buffer sizes

# Take out the tree builder's delay buffers (delaybuf_*), each one's loads
# moved to the net that drives it. The branch alignment then delays the
# early branches with small buffers, as high up the tree as it can, where
# the tree builder had chains of sg13g2_buf_16.
proc pmr_remove_delay_buffers {} {
  set removed 0
  foreach cell [get_cells -quiet delaybuf_*] {
    set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength $output_net]} {
      foreach pin [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
        disconnect_pin $output_net $pin
        connect_pin $input_net $pin
      }
    }
    delete_instance $cell
    if {[llength $output_net]} { delete_net $output_net }
    incr removed
  }
  # Estimate the wires again now, or the next edit stops with EST-0104
  estimate_parasitics -placement
  utl::info FLW 190 "Removed $removed delay buffers of the clock trees."
  return $removed
}

# Depth of each clock buffer below its clock port, through clock gates
proc pmr_clock_buffer_depths {} {
  set depths {}
  foreach clock {clk_core clk_cfg} {
    set frontier [list [list [get_nets $clock] 0]]
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach entry $frontier {
        lassign $entry net depth
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          set master [get_property $cell ref_name]
          if {![regexp {^sg13g2_(buf|inv|slgcp)} $master]} continue
          set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          if {![llength $output_net]} continue
          if {[string match sg13g2_buf_* $master]} {
            lappend depths [list $cell [expr {$depth + 1}] $output_net]
          }
          lappend next [list $output_net [expr {$depth + 1}]]
        }
      }
      set frontier $next
    }
  }
  return $depths
}

# Worst slew at a net's load pins (ns, the worse corner)
proc pmr_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Size each leaf buffer of the clock trees (one that drives a register,
# latch, clock-gate or SRAM clock pin) as the smallest of sg13g2_buf_2, 4,
# 8 and 16, and no larger than the tree builder made it, that keeps the slew
# at each of its load pins within aim (ns), on the current wire estimate at
# the worse of the loaded corners. The other buffers keep the tree
# builder's size, so that the trunk and the long branches, which set
# the insertion delay, stay strong. A second pass, from the root down,
# sizes up any buffer whose loads are then over the aim.
proc pmr_size_clock_buffers {aim} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set depths [lsort -integer -decreasing -index 1 [pmr_clock_buffer_depths]]
  set changed 0
  set counts [dict create]
  foreach entry $depths {
    lassign $entry cell depth net
    set current [get_property $cell ref_name]
    set index [lsearch -exact $sizes $current]
    if {$index <= 0} continue
    set leaf 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![regexp {^sg13g2_(buf|inv)} [get_property [get_cells -of_objects $pin] ref_name]]} { set leaf 1 }
    }
    if {!$leaf} continue
    set kept $current
    for {set i 0} {$i < $index} {incr i} {
      replace_cell $cell [lindex $sizes $i]
      if {[pmr_load_slew $net] <= $aim} {
        set kept [lindex $sizes $i]
        break
      }
    }
    if {$kept ne [get_property $cell ref_name]} { replace_cell $cell $kept }
    if {$kept ne $current} { incr changed }
  }
  set raised [pmr_raise_clock_buffers $aim]
  foreach entry $depths {
    dict incr counts [get_property [lindex $entry 0] ref_name]
  }
  set summary {}
  dict for {master count} $counts { lappend summary "$master $count" }
  utl::info FLW 191 [format "Clock leaf buffers sized for a load slew of %.3f ns: %d made smaller, %d steps up again; now %s." \
    $aim $changed $raised [join [lsort $summary] ", "]]
}

# Size up, from the root down and one step at a time, every clock buffer
# whose load pins are over the aim (ns). After the sizing and alignment of
# run 55, 101 steps were needed, up to 0.40 ns at the slow corner on a
# register-tree buffer that drives four leaves and one register over
# 365 um, so this runs again after the alignment.
proc pmr_raise_clock_buffers {aim} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set raised 0
  foreach entry [lsort -integer -increasing -index 1 [pmr_clock_buffer_depths]] {
    lassign $entry cell depth net
    while {[pmr_load_slew $net] > $aim} {
      set index [lsearch -exact $sizes [get_property $cell ref_name]]
      if {$index < 0 || $index == [llength $sizes] - 1} break
      replace_cell $cell [lindex $sizes [expr {$index + 1}]]
      incr raised
    }
  }
  return $raised
}
