# Register duplication for fanout (sourced by flow/eco.tcl)
#
# Synthesis merges equal registers, so one flip-flop can drive all eight
# scaling lanes (the select and gain registers of runs/signoff_01_first.rst).
# For each register that starts at least PMR_CLONE_MIN_PATHS failing setup
# paths and whose buffer tree ends on more than PMR_CLONE_GROUP pins, the
# tree's buffers are removed, its end pins are split into groups of at most
# PMR_CLONE_GROUP by location (halving the longer side until each group is
# small enough), and every group but the one nearest the register gets a copy
# of the register at its centre. A copy has the register's data, clock, reset
# and scan enable; it joins the register's scan chain right behind it, so the
# chain stays whole and one flip-flop longer. The repair that follows buffers
# each copy's net again. Every copy is written to
# $REPORTS_DIR/register_clones.tsv with its fanout and the worst slack of the
# paths from its register before the copy (after, the slack of each copy is
# reported once the repair has run).

set pmr_clone_block [ord::get_db_block]
set pmr_clone_dbu [$pmr_clone_block getDbUnitsPerMicron]

proc pmr_clone_xy {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pmr_clone_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# End pins of a net's buffer tree: {iterms bterms buffers}
proc pmr_clone_tree {net} {
  set iterms {}
  set bterms {}
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach n $frontier {
      foreach bterm [$n getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend bterms $bterm }
      }
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[pmr_clone_is_buffer $inst]} {
          lappend buffers $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          lappend iterms $iterm
        }
      }
    }
    set frontier $next
  }
  return [list $iterms $bterms $buffers]
}

# Split entries {object x y} into groups of at most size, by halving the
# longer side of their bounding box
proc pmr_clone_split {entries size} {
  if {[llength $entries] <= $size} { return [list $entries] }
  set xs [lmap e $entries { lindex $e 1 }]
  set ys [lmap e $entries { lindex $e 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pmr_clone_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [pmr_clone_split [lrange $sorted $half end] $size]]
}

# Worst setup slack of the paths that start at a register (its database
# name, whose escaped brackets the timer's patterns read literally), in ns
proc pmr_clone_worst_from {db_name} {
  set cells [get_cells -quiet $db_name]
  if {[llength $cells] != 1} { return "" }
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Slack of every register and copy in the report, after the repair
proc pmr_clone_report_after {} {
  set file $::env(REPORTS_DIR)/register_clones.tsv
  if {![file exists $file]} return
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  set out [open $::env(REPORTS_DIR)/register_clones_after.tsv w]
  puts $out "register_or_copy\tworst_slack_after_repair_ns"
  set seen [dict create]
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] register copy
    foreach name [list $register $copy] {
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set inst [$::pmr_clone_block findInst $name]
      if {$inst eq "NULL"} continue
      puts $out "$name\t[pmr_clone_worst_from $name]"
    }
  }
  close $out
}

proc pmr_clone_registers {} {
  set block $::pmr_clone_block
  set min_paths $::env(PMR_CLONE_MIN_PATHS)
  set size $::env(PMR_CLONE_GROUP)

  # Registers that start failing setup paths, with their count
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set pin [get_property $path startpoint]
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] != 1} continue
    # The database's name of the register, with its escaped brackets
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    dict incr starts [$inst getName]
  }

  set report [open $::env(REPORTS_DIR)/register_clones.tsv w]
  puts $report "register\tcopy\tfanout\tfailing_paths_from_register\tworst_slack_before_ns"
  set cloned 0
  dict for {cell count} $starts {
    if {$count < $min_paths} continue
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set q [$inst findITerm Q]
    set q_net [$q getNet]
    lassign [pmr_clone_tree $q_net] iterms bterms buffers
    set fanout [expr {[llength $iterms] + [llength $bterms]}]
    if {$fanout <= $size} continue
    set before [pmr_clone_worst_from $cell]

    # The scan successor stays behind the last copy
    set successor ""
    set leaves {}
    foreach iterm $iterms {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [$master getName]])} {
        set successor $iterm
      } else {
        lassign [pmr_clone_xy $iterm] x y
        lappend leaves [list $iterm $x $y]
      }
    }
    foreach bterm $bterms {
      if {[string match scan_out* [$bterm getName]]} {
        set successor $bterm
      } else {
        lassign [pmr_clone_xy $bterm] x y
        lappend leaves [list $bterm $x $y]
      }
    }

    # Take the buffer tree out: every end pin hangs on Q for now
    foreach leaf $leaves {
      set object [lindex $leaf 0]
      if {[string match "*dbBTerm*" $object]} {
        $object disconnect
        $object connect $q_net
      } else {
        $object disconnect
        $object connect $q_net
      }
    }
    if {$successor ne ""} {
      $successor disconnect
      $successor connect $q_net
    }
    foreach buffer $buffers {
      set out_nets {}
      foreach pin [$buffer getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin isOutputSignal]} { lappend out_nets [$pin getNet] }
      }
      odb::dbInst_destroy $buffer
      foreach n $out_nets {
        if {[llength [$n getITerms]] == 0 && [llength [$n getBTerms]] == 0} { odb::dbNet_destroy $n }
      }
    }

    # Groups by location; the one nearest the register keeps it
    set groups [pmr_clone_split $leaves $size]
    lassign [pmr_clone_xy $q] rx ry
    set nearest 0
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      set gx [expr {[tcl::mathop::+ {*}[lmap e $group { lindex $e 1 }]] / [llength $group]}]
      set gy [expr {[tcl::mathop::+ {*}[lmap e $group { lindex $e 2 }]] / [llength $group]}]
      set distance [expr {abs($gx - $rx) + abs($gy - $ry)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $i
      }
    }

    set chain_net $q_net
    set copy_index 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $nearest} continue
      set group [lindex $groups $i]
      set name "[$inst getName]_dup$copy_index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK D RESET_B SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
      }
      [$copy findITerm SCD] connect $chain_net
      set copy_net [odb::dbNet_create $block "${name}_q"]
      [$copy findITerm Q] connect $copy_net
      set gx [expr {[tcl::mathop::+ {*}[lmap e $group { lindex $e 1 }]] / [llength $group]}]
      set gy [expr {[tcl::mathop::+ {*}[lmap e $group { lindex $e 2 }]] / [llength $group]}]
      $copy setLocation $gx $gy
      $copy setPlacementStatus PLACED
      foreach leaf $group {
        set object [lindex $leaf 0]
        $object disconnect
        $object connect $copy_net
      }
      puts $report "$cell\t$name\t[llength $group]\t$count\t$before"
      set chain_net $copy_net
      incr copy_index
      incr cloned
    }
    if {$successor ne ""} {
      $successor disconnect
      $successor connect $chain_net
    }
    utl::info FLW 170 "Register $cell: fanout $fanout in [llength $groups] groups, $copy_index copies, $count failing paths, worst $before ns before."
  }
  close $report
  utl::info FLW 171 "Duplicated $cloned registers for fanout."
  return $cloned
}
