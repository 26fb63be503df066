# Split clock nets whose sinks lie far from their buffer
#
# The tree builder leaves some leaf nets, mostly under clock gates with few
# registers, with sinks spread over 400 to 570 um, so their clock pins' slew
# at the typical corner reached 330 ps against sign-off's 150 ps
# (runs/route_01_trial.rst). For each clock net driven by a buffer, the
# sinks farther than PMR_CLOCK_REACH um (Manhattan) from it are gathered,
# farthest first, into groups of at most eight within PMR_CLOCK_REACH of
# the group's seed, and each group gets its own buffer at its centre. The
# slack repair that follows balances what the new buffers add.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PMR_CLOCK_REACH) * $dbu}]
if {![info exists ::pmr_split_far_sinks]} { set ::pmr_split_far_sinks 1 }
set split_master sg13g2_buf_8

proc pmr_iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the nets first: inserting buffers adds nets
set candidates {}
foreach net [expr {$::pmr_split_far_sinks ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]
              && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      # Register, latch, clock-gate and SRAM clock pins; the tree's own
      # buffers keep the spacing the tree builder gave them
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [pmr_iterm_xy $driver] dx dy
  set far {}
  foreach sink $sinks {
    lassign [pmr_iterm_xy $sink] sx sy
    set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
    if {$distance > $reach} {
      lappend far [list $sink $sx $sy $distance]
    }
  }
  if {[llength $far]} {
    lappend candidates [list $net $far]
  }
}

set inserted 0
set moved_sinks 0
if {![info exists ::pmr_clock_split_count]} { set ::pmr_clock_split_count 0 }
foreach candidate $candidates {
  lassign $candidate net far
  set far [lsort -real -decreasing -index 3 $far]
  set group_index 0
  while {[llength $far]} {
    lassign [lindex $far 0] seed sx sy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry sink x y
      if {[llength $group] < 8 && abs($x - $sx) + abs($y - $sy) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set cx 0
    set cy 0
    set pins {}
    foreach entry $group {
      lassign $entry sink x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    }
    set cx [expr {double($cx) / [llength $group] / $dbu}]
    set cy [expr {double($cy) / [llength $group] / $dbu}]
    set name "clksplit_[incr ::pmr_clock_split_count]"
    if {[llength $pins] > 1} {
      insert_buffer -buffer_cell $split_master -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $cx $cy] -buffer_name $name -net_name "${name}_net"
    } else {
      insert_buffer -buffer_cell $split_master -load_pins $pins \
        -location [list $cx $cy] -buffer_name $name -net_name "${name}_net"
    }
    set new_net [$block findNet "${name}_net"]
    if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
    incr inserted
    incr moved_sinks [llength $group]
  }
}
utl::info FLW 160 "Split [llength $candidates] clock nets: $inserted buffers for $moved_sinks sinks farther than $::env(PMR_CLOCK_REACH) um from their driver."

# Split clock nets that drive more than eight pins
#
# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder
# left some gated trees' root buffers driving 9 to 16 pins. The loads of such
# a net are sorted by x and y and split into ceil(n / 8) groups, each behind
# a buffer of its own at the group's centre. Antenna diodes are no loads:
# sign-off sets them aside in its fanout count, as the ECO's own count does
# (eco.tcl). In run 78 the ECO's first round counted the 12 diodes that
# global routing had put on one register-tree net (five loads), split it
# in three by y, and left a sg13g2_buf_8 at y = 1164 um driving bank 2's
# port_valid register at y = 881 um: its clock pin read 217.3 ps against
# sign-off's 150 ps, and the same branch gave the round's -0.156 ns hold
# miss (runs/signoff_08_release.rst).
proc pmr_split_clock_fanout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit 8
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driven 1 }
      if {[$iterm isInputSignal]
          && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lassign [pmr_iterm_xy $iterm] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driven && [llength $loads] > $limit} {
      lappend over [list $net $loads]
    }
  }
  set inserted 0
  foreach entry $over {
    lassign $entry net loads
    set count [llength $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set cx 0
      set cy 0
      foreach load $group {
        lassign $load iterm x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set cx [expr {double($cx) / [llength $group] / $dbu}]
      set cy [expr {double($cy) / [llength $group] / $dbu}]
      set name "clkfanout_${::pmr_clock_fanout_count}"
      incr ::pmr_clock_fanout_count
      if {[llength $pins] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
          -location [list $cx $cy] -buffer_name $name -net_name "${name}_net"
      } else {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
          -location [list $cx $cy] -buffer_name $name -net_name "${name}_net"
      }
      set new_net [$block findNet "${name}_net"]
      if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
      incr inserted
    }
  }
  utl::info FLW 161 "Split [llength $over] clock nets over a fanout of $limit with $inserted buffers."
}
if {![info exists ::pmr_clock_fanout_count]} { set ::pmr_clock_fanout_count 0 }
pmr_split_clock_fanout

# Align the arrival of the clock branches
#
# The tree builder balances the gated trees, the SRAMs and the register tree
# on its own estimates, before the far sinks above are split off, and left
# their mid-range arrivals up to 0.5 ns apart. A branch is a clock gate's or
# an SRAM's clock pin, or a buffer of the register tree that drives register
# clock pins. Each branch whose range is centred more than the given step
# ahead of the latest branch is delayed by one buffer a pass, placed as far
# up the tree as every branch below that point is early, so that branches
# share their delay. Call it with the constraints read and the wires
# estimated.

# Arrival range of a group of clock pins
proc pmr_clock_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc pmr_align_clock_branches {clock step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Walk the tree: parent of each buffer input, and the branches
  set parent [dict create]
  set branches {}
  set frontier [list [list [get_nets $clock] "" 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net up in_registers
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1
        dict set parent $pin $up
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_slgcp_* $master] || [string match RM_* $master]} {
          lappend branches $pin
          continue
        }
        if {![regexp {^sg13g2_(buf|inv)} $master]} continue
        set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {![llength $output_net]} continue
        # Keep the flag to this pin: the next load of the net may head the
        # macro tree
        set below_registers [expr {$in_registers || [string match clkbuf_regs_* [get_full_name $cell]]}]
        if {$below_registers} {
          set leaf 0
          foreach load [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
            if {![regexp {^sg13g2_(buf|inv)} [get_property [get_cells -of_objects $load] ref_name]]} { set leaf 1 }
          }
          if {$leaf} {
            lappend branches $pin
            continue
          }
        }
        lappend next [list $output_net $pin $below_registers]
      }
    }
    set frontier $next
  }

  # Collect the register and SRAM clock pins behind each branch
  set sinks [dict create]
  foreach root $branches {
    set cell [get_cells -of_objects $root]
    if {[string match RM_* [get_property $cell ref_name]]} {
      dict set sinks $root [list $root]
      continue
    }
    set pins {}
    set nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load [get_cells -of_objects $pin]
          if {[regexp {^sg13g2_(buf|inv|slgcp)} [get_property $load ref_name]]} {
            foreach output [get_pins -of_objects $load -filter "direction == output"] {
              set output_net [get_nets -quiet -of_objects $output]
              if {[llength $output_net]} { lappend next $output_net }
            }
          } else {
            lappend pins $pin
          }
        }
      }
      set nets $next
    }
    if {[llength $pins]} { dict set sinks $root $pins }
  }

  # With PMR_CLOCK_ALIGN_SRAMS = 0 the SRAMs keep their own arrival. Their
  # 0.38 ns hold on A_DIN at the fast corner, behind a clock that the
  # alignment holds back to the latest centre, takes most of the hold
  # buffers, while their read paths bind at the slow corner.
  if {[info exists ::env(PMR_CLOCK_ALIGN_SRAMS)] && !$::env(PMR_CLOCK_ALIGN_SRAMS)} {
    dict for {root pins} $sinks {
      if {[string match RM_* [get_property [get_cells -of_objects $root] ref_name]]} {
        dict unset sinks $root
      }
    }
  }

  # Find the latest branch centre
  # A branch of spare flip-flops alone is aligned but never sets the
  # target: a lone spare far from other registers would otherwise delay
  # every other branch to its own arrival.
  set target 0.0
  set low_all 1e9
  set high_all 0.0
  dict for {root pins} $sinks {
    lassign [pmr_clock_range $pins] low high
    set spare_only 1
    foreach pin $pins {
      if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} { set spare_only 0; break }
    }
    if {!$spare_only} { set target [expr {max($target, ($low + $high) / 2.0)}] }
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
  }
  set macro_branches 0
  dict for {root pins} $sinks {
    if {[regexp {^(sg13g2_slgcp|RM_)} [get_property [get_cells -of_objects $root] ref_name]]} { incr macro_branches }
  }
  utl::info FLW 170 [format "%s: %d branches (%d clock gates and SRAMs), arrivals %.3f to %.3f ns, latest centre %.3f ns." \
    $clock [dict size $sinks] $macro_branches $low_all $high_all $target]

  if {![info exists ::pmr_clock_align_count]} { set ::pmr_clock_align_count 0 }
  set inserted 0
  set passes [expr {[info exists ::env(PMR_CLOCK_ALIGN_PASSES)] ? $::env(PMR_CLOCK_ALIGN_PASSES) : 10}]
  set align_cell [expr {[info exists ::env(PMR_CLOCK_ALIGN_CELL)] ? $::env(PMR_CLOCK_ALIGN_CELL) : "sg13g2_buf_4"}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Count the branches, and the early ones, below each tree pin
    set below [dict create]
    set early_below [dict create]
    set early 0
    dict for {root pins} $sinks {
      lassign [pmr_clock_range $pins] low high
      set is_early [expr {$target - ($low + $high) / 2.0 > $step}]
      incr early $is_early
      for {set pin $root} {$pin ne ""} {set pin [dict get $parent $pin]} {
        dict incr below $pin
        dict incr early_below $pin $is_early
      }
    }
    if {$early == 0} break

    # Buffer the highest pins under which every branch is early
    set count 0
    dict for {pin total} $below {
      if {[dict get $early_below $pin] != $total} continue
      set up [dict get $parent $pin]
      if {$up ne "" && [dict get $early_below $up] == [dict get $below $up]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      # Keep an SRAM's buffer outside the macro, beyond the edge its clock
      # pin is on (the odd banks are rotated and have their pins on top)
      set macro [$iterm getInst]
      if {[$macro isBlock]} {
        set outline [$macro getBBox]
        if {[$box yMin] - [$outline yMin] > [$outline yMax] - [$box yMax]} {
          set y [expr {double([$outline yMax]) / $dbu + 2.0}]
        } else {
          set y [expr {double([$outline yMin]) / $dbu - 2.0}]
        }
      }
      set name "clkalign_[incr ::pmr_clock_align_count]"
      insert_buffer -buffer_cell $align_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
      set new_net [$block findNet "${name}_net"]
      if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
      incr count
    }
    incr inserted $count
    estimate_parasitics -placement
    utl::info FLW 171 "$clock pass $pass: $early early branches, $count buffers."
  }
  # Report the result
  set low_all 1e9
  set high_all 0.0
  dict for {root pins} $sinks {
    lassign [pmr_clock_range $pins] low high
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
  }
  utl::info FLW 172 [format "%s: %d alignment buffers, arrivals now %.3f to %.3f ns." \
    $clock $inserted $low_all $high_all]
}
