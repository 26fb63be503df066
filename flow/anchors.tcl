# Register anchors

global block dbu core_x0 core_y0 core_x1 core_y1 site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc pmr_is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [$master getName]]}
}

# Collect the combinational cone behind a set of sink pins
# A cell joins only if every load of its output is a member or a sink, so
# that logic shared with the rest of the block stays free. The walk stops
# at registers, macros and ports.
proc pmr_cone {sinks members} {
  set sink_set [dict create]
  foreach iterm $sinks { dict set sink_set [$iterm getId] 1 }
  set member_set [dict create]
  foreach inst $members { dict set member_set [$inst getId] 1 }
  set cone [dict create]
  set queue $sinks
  while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set id [$inst getId]
      if {[dict exists $cone $id] || [dict exists $member_set $id] || [pmr_is_register $inst]} continue
      dict set cone $id $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }

  # Prune cells that also drive logic outside the group
  set changed 1
  while {$changed} {
    set changed 0
    dict for {id inst} $cone {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} { set outside 1 } else { set outside 0 }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_id [[$load getInst] getId]
          if {![dict exists $sink_set [$load getId]] && ![dict exists $cone $load_id] \
              && ![dict exists $member_set $load_id]} {
            set outside 1
            break
          }
        }
        if {$outside} {
          dict unset cone $id
          set changed 1
          break
        }
      }
    }
  }
  return [dict values $cone]
}

# Input pins of registers and macros
proc pmr_data_inputs {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { lappend pins $iterm }
    }
  }
  return $pins
}

proc pmr_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# Find the banks and the column
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 173 "Bank [$inst getName] has no index in its name."
    }
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6}} {
  utl::error FLW 174 "Expected banks 0 to 6, found [lsort -integer [dict keys $banks]]."
}
set column_x1 [expr {[[[dict get $banks 0] getBBox] xMax] / double($dbu)}]

# Which groups are anchored (PMR_ANCHORS, or none): lanes, capture
# (stored), sum, port (address, enable and write registers) and control
# (the logic that drives only a bank's address and enables)
if {![info exists ::env(PMR_ANCHORS)]} { utl::error FLW 194 "PMR_ANCHORS is not set." }
set ::pmr_anchor_kinds [expr {$::env(PMR_ANCHORS) eq "none" ? {} : $::env(PMR_ANCHORS)}]
foreach kind $::pmr_anchor_kinds {
  if {$kind ni {lanes capture sum port control}} {
    utl::error FLW 189 "Unknown anchor group $kind in PMR_ANCHORS."
  }
}
proc pmr_anchored {kind} { expr {$kind in $::pmr_anchor_kinds} }

# Group the registers by name
set lane_registers [dict create]
set bank_registers [dict create]
set bank_kept [dict create]
foreach inst [$block getInsts] {
  if {![pmr_is_register $inst] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_back\.gen_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    dict lappend lane_registers $lane $inst
  } elseif {[regexp {^u_back\.u_azimuth\.gen_bank\\?\[(\d+)\\?\]\.(stored|sum|port_[a-z_]+)\\?\[?(\d*)} $name -> bank kind bit]} {
    # Every bank register keeps the logic behind the bank's pins from the
    # control group; only the anchored groups move
    dict lappend bank_kept $bank $inst
    set group [expr {$kind eq "stored" ? "capture" : ($kind eq "sum" ? "sum" : "port")}]
    if {[pmr_anchored $group]} {
      dict lappend bank_registers $bank [list $inst $kind $bit]
    }
  }
}

# Move a register to its anchor on the row and site grid
set ::pmr_anchors {}
proc pmr_anchor {inst x y} {
  global dbu core_x0 core_y0 core_x1 core_y1 site_width row_height
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {min(max($x - $width / 2, $core_x0), $core_x1 - $width)}]
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
  set y [expr {$core_y0 + $row_height * round((min(max($y, $core_y0), $core_y1 - $row_height) - $core_y0) / $row_height)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend ::pmr_anchors [list [$inst getName] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# Scaling lanes by the east edge
# The lanes share a band along the east edge, as wide as their cells need
# at PMR_LANE_DENSITY. Each lane takes a slice of it in proportion to its
# cells, stacked in the order of the lanes' heights in the first placement,
# and its registers keep their arrangement from that placement.
set lanes [lsort -integer [dict keys $lane_registers]]
if {![pmr_anchored lanes]} {
  set lanes {}
  utl::info FLW 190 "Scaling lanes are not anchored."
} elseif {[llength $lanes] != 8} {
  utl::error FLW 175 "Expected eight scaling lanes, found [llength $lanes]."
}
if {[llength $lanes]} {
  set total_area 0.0
  set order {}
  foreach lane $lanes {
    set registers [dict get $lane_registers $lane]
    set area [pmr_area [concat $registers [pmr_cone [pmr_data_inputs $registers] $registers]]]
    dict set lane_area $lane $area
    set total_area [expr {$total_area + $area}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    lappend order [list $lane [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
  set height [expr {$core_y1 - $core_y0}]
  set width [expr {$site_width * ceil($total_area / ($::env(PMR_LANE_DENSITY) * $height) / $site_width)}]
  set east_x0 [expr {$column_x1 + $::env(PMR_SIDE_HALO)}]
  if {$core_x1 - $width < $east_x0} {
    utl::warn FLW 176 [format "Scaling lanes need %.1f um of width, %.1f um is east of the column." \
      $width [expr {$core_x1 - $east_x0}]]
    set width [expr {$core_x1 - $east_x0}]
  }
  set lane_x0 [expr {$core_x1 - $width}]
  set slice_y0 $core_y0
  foreach entry [lsort -real -index 1 $order] {
    set lane [lindex $entry 0]
    set registers [dict get $lane_registers $lane]
    set slice [expr {$height * [dict get $lane_area $lane] / $total_area}]
    set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x_low x_high
    lassign [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y_low y_high
    foreach inst $registers x $xs y $ys {
      set fx [expr {$x_high > $x_low ? ($x - $x_low) / double($x_high - $x_low) : 0.5}]
      set fy [expr {$y_high > $y_low ? ($y - $y_low) / double($y_high - $y_low) : 0.5}]
      pmr_anchor $inst [expr {$lane_x0 + $row_height + $fx * ($width - 2 * $row_height)}] \
        [expr {$slice_y0 + $fy * ($slice - $row_height)}]
    }
    utl::info FLW 177 [format "Scaling lane %d: %d registers, %.0f um2 with their logic, %.1f x %.1f um at (%.1f, %.1f)." \
      $lane [llength $registers] [dict get $lane_area $lane] $width $slice $lane_x0 $slice_y0]
    set slice_y0 [expr {$slice_y0 + $slice}]
  }
}

# Bank registers by their pins
# Capture registers stand by their data outputs and sum registers by their
# data inputs, each on two alternate rows of the register strip, since a
# register is wider than the pin pitch. Port registers stand by the address
# and enable pins, in the middle of the edge, where no data pin is.
set pin_halo $::env(PMR_PIN_HALO)
dict for {index bank} $banks {
  set box [$bank getBBox]
  set pins [dict create]
  foreach iterm [$bank getITerms] {
    set pin_box [$iterm getBBox]
    dict set pins [[$iterm getMTerm] getName] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  }
  if {[$bank getOrient] eq "R0"} {
    set edge [expr {$core_y0 + $row_height * floor(([$box yMin] / double($dbu) - $pin_halo - $core_y0) / $row_height)}]
    set rows [lmap row {0 1 2 3 4 5} {expr {$edge - ($row + 1) * $row_height}}]
  } else {
    set edge [expr {$core_y0 + $row_height * ceil(([$box yMax] / double($dbu) + $pin_halo - $core_y0) / $row_height)}]
    set rows [lmap row {0 1 2 3 4 5} {expr {$edge + $row * $row_height}}]
  }
  set anchored_registers [expr {[dict exists $bank_registers $index] ? [dict get $bank_registers $index] : {}}]
  foreach entry $anchored_registers {
    lassign $entry inst kind bit
    switch -glob $kind {
      stored { set pin "A_DOUT\[$bit\]"; set row [expr {$bit % 2}] }
      sum { set pin "A_DIN\[$bit\]"; set row [expr {2 + $bit % 2}] }
      port_column { set pin "A_ADDR\[$bit\]"; set row [expr {4 + $bit % 2}] }
      port_valid { set pin A_MEN; set row 4 }
      default { set pin A_WEN; set row 5 }
    }
    if {![dict exists $pins $pin]} { utl::error FLW 178 "Bank $index has no pin $pin for [$inst getName]." }
    pmr_anchor $inst [dict get $pins $pin] [lindex $rows $row]
  }

  # Put the logic that drives only this bank's address and enables by the
  # pins, so that the long read address reaches a local driver
  set control {}
  set control_x {}
  foreach iterm [$bank getITerms] {
    if {[regexp {^A_(ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend control $iterm
      lappend control_x [dict get $pins [[$iterm getMTerm] getName]]
    }
  }
  set centre [expr {[tcl::mathop::+ {*}$control_x] / [llength $control_x]}]
  set registers [dict get $bank_kept $index]
  set count 0
  set cone [expr {[pmr_anchored control] ? [pmr_cone $control $registers] : {}}]
  foreach inst $cone {
    set x $centre
    set row [expr {2 + $count % 2}]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] eq $bank} {
          set x [dict get $pins [[$load getMTerm] getName]]
          set row [expr {$count % 2}]
        }
      }
    }
    pmr_anchor $inst $x [lindex $rows $row]
    incr count
  }
  utl::info FLW 188 "Bank $index: $count cells of address and enable logic by the pins."
}
utl::info FLW 179 "Anchored [llength $::pmr_anchors] cells."

# Write the anchors for the main global placement, which holds them
set file [open $::env(RESULTS_DIR)/anchors.txt w]
foreach anchor $::pmr_anchors { puts $file $anchor }
close $file
