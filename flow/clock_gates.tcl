# Clock gates near their registers
#
# The placer spreads the registers of one clock gate over up to 1,960 um,
# and the gated tree then reaches 0.4 ns wide. Each gate's registers are
# halved across the longer side of their box until a part spans at most
# PMR_CLOCK_GATE_SPAN um (half-perimeter) and reaches across no SRAM, each
# further part gets a copy of the gate with the same inputs, and every gate
# stands at the register nearest its part's centre. The tree builder then
# balances the copies like any gate.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(PMR_CLOCK_GATE_SPAN) * $dbu}]

# Location of a register clock pin
proc pmr_gate_load_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Width, height and centre of a group
proc pmr_gate_span {loads} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] \
    [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# Whether a group's box reaches across an SRAM
proc pmr_gate_across {loads} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  foreach box $::pmr_gate_macros {
    lassign $box x0 y0 x1 y1
    if {[lindex $xs 0] < $x1 && [lindex $xs end] > $x0 && [lindex $ys 0] < $y1 && [lindex $ys end] > $y0} {
      return 1
    }
  }
  return 0
}

# Whether a group may stay on one gate
proc pmr_gate_whole {loads limit} {
  lassign [pmr_gate_span $loads] dx dy
  expr {[llength $loads] == 1 || (![pmr_gate_across $loads] && ($dx + $dy <= $limit || [llength $loads] <= 8))}
}

# Halve a group across its longer side until each part spans at most the
# limit and no part reaches across an SRAM, whose gated tree would detour
# around the macro
proc pmr_gate_bisect {loads limit} {
  if {[pmr_gate_whole $loads $limit]} {
    return [list $loads]
  }
  lassign [pmr_gate_span $loads] dx dy
  set index [expr {$dx >= $dy ? 1 : 2}]
  set loads [lsort -integer -index $index $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [pmr_gate_bisect [lrange $loads 0 [expr {$half - 1}]] $limit] \
    [pmr_gate_bisect [lrange $loads $half end] $limit]]
}

# Fold each part with fewer than min_loads registers into the nearest part
# that stays within the rules above with it, since a copy for one or two
# registers costs more clock power than the wire it saves
proc pmr_gate_fold {groups min_loads limit} {
  set done {}
  while {[llength $groups]} {
    set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set small [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $small] >= $min_loads} {
      lappend done $small
      continue
    }
    lassign [pmr_gate_span $small] dx dy cx cy
    set best ""
    set index 0
    foreach group [concat $groups $done] {
      lassign [pmr_gate_span $group] gx gy x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {($best eq "" || $distance < $best) && [pmr_gate_whole [concat $group $small] $limit]} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    if {$best eq ""} {
      lappend done $small
    } elseif {$nearest < [llength $groups]} {
      lset groups $nearest [concat [lindex $groups $nearest] $small]
    } else {
      set at [expr {$nearest - [llength $groups]}]
      lset done $at [concat [lindex $done $at] $small]
    }
  }
  return $done
}

# Collect the SRAM outlines
set ::pmr_gate_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::pmr_gate_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Collect the gates. The spare clock gates stay in their clusters beside
# the spare flip-flops they clock: they are fixed (FIRM) after detailed
# placement (detail_place_done.tcl), and moving one stops the stage
# (ODB-0359).
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}

# Split and place each gate
set clones 0
set moved 0
foreach gate $gates {
  set out_net [[$gate findITerm GCLK] getNet]
  if {$out_net eq "NULL"} continue
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pmr_gate_load_xy $iterm] }
  }
  if {[llength $loads] == 0} continue
  set groups [pmr_gate_fold [pmr_gate_bisect $loads $span_limit] $::env(PMR_CLOCK_GATE_MIN) $span_limit]
  set master [$gate getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # Keep the largest group on the original gate
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  set index 0
  foreach group $groups {
    lassign [pmr_gate_span $group] dx dy cx cy
    if {$index == 0} {
      set inst $gate
    } else {
      set name "[$gate getName]_clone_$index"
      set inst [odb::dbInst_create $block $master $name]
      foreach pin {GATE SCE CLK} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    # Stand at the register nearest the centre: the centre itself can fall
    # inside an SRAM, and the legalizer then moves the gate far off
    set best ""
    foreach load $group {
      lassign $load iterm x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set px $x
        set py $y
      }
    }
    $inst setLocation [expr {$px - $width / 2}] [expr {$py - $height / 2}]
    $inst setPlacementStatus PLACED
    incr moved
    incr index
  }
}
utl::info FLW 163 "Clock gates: $clones copies of [llength $gates] gates for registers over more than $::env(PMR_CLOCK_GATE_SPAN) um or across an SRAM; $moved gates placed by their registers."

# Repair the enable and scan-enable nets, which now reach every copy
# Without it those nets keep up to 32 pins and 4.6 ns of slew until global
# routing, and the repair after the tree times the copies' enables on them.
estimate_parasitics -placement
repair_design_helper
detailed_placement
