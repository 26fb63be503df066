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
# a buffer of its own at the group's centre.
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
      if {[$iterm isInputSignal]} {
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
