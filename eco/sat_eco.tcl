# Release 1.3 saturation ECO on release 1.2's routed block
#
# Run through the flow's run target with FLOW_VARIANT = sat (make eco-sat).
# It starts from 6_0_start.odb, release 1.2's final database, and saves a
# database after each step. Every placed cell of release 1.2 keeps its
# place; the new cells take the sites of the fill cells nearest the pins
# they connect to.

# PMR_ECO_RESUME = route starts again from the saved global route
set resume [expr {[info exists ::env(PMR_ECO_RESUME)] && $::env(PMR_ECO_RESUME) eq "route"}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$resume} {
  load_design 6_0_6_global_route.odb 6_0_start.sdc
} else {
  load_design 6_0_start.odb 6_0_start.sdc
}
set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
source $::env(PMR_ECO_PATCH)

# Cells and nets of release 1.2, kept in a file for a resumed run
set before [dict create]
set before_nets [dict create]
if {$resume} {
  set file [open $results/sat_eco_before.txt]
  foreach name [split [string trimright [read $file] \n] \n] {
    dict set before $name 1
  }
  close $file
} else {
  set file [open $results/sat_eco_before.txt w]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    puts $file [$inst getName]
  }
  close $file
  foreach net [$block getNets] {
    dict set before_nets [$net getName] 1
  }
}

proc save_step {name} {
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
  utl::info FLW 301 "ECO: $name.odb saved."
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 303 "ECO: net $name not found."
  }
  return $net
}

# Placement on fill sites
# Each new cell goes to the nearest run of fill cells in a row that covers
# its width, preferring runs that it fills exactly; the fill cells are
# removed and any rest of the run is filled again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters [lmap name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {$db findMaster $name}]
array set row_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  lappend row_fill($y) [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [array names row_fill] {
  set row_fill($y) [lsort -integer -index 0 $row_fill($y)]
}
set ::pmr_fill_removed {}
set ::pmr_fill_added 0
set ::pmr_placed [dict create]

# Nearest run of fill cells within reach that covers a width
proc fill_run {width x y reach} {
  global row_fill
  set best {}
  foreach row_y [array names row_fill] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach / 2} continue
    set runs $row_fill($row_y)
    set count [llength $runs]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $runs $i] start
      set dx [expr {abs($start - $x)}]
      if {$dx + $dy > $reach} continue
      set end $start
      set j $i
      while {$j < $count && $end - $start < $width} {
        lassign [lindex $runs $j] fill_x fill_width
        if {$fill_x != $end} break
        set end [expr {$end + $fill_width}]
        incr j
      }
      if {$end - $start < $width} continue
      set cost [expr {$dx + $dy + ($end - $start == $width ? 0 : 60000)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $i $j $start $end]
      }
    }
  }
  return $best
}

proc place_on_fill {inst x y} {
  global row_fill site_width fill_masters
  set width [[$inst getMaster] getWidth]
  foreach reach {120000 400000 1200000} {
    set best [fill_run $width $x $y $reach]
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 306 "ECO: no fill run near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) holds [$inst getName]."
  }
  lassign $best cost row_y i j start end
  set orient [[lindex [lindex $row_fill($row_y) $i] 2] getOrient]

  # A cell placed before leaves its old sites to fill
  set name [$inst getName]
  if {[dict exists $::pmr_placed $name]} {
    lassign [dict get $::pmr_placed $name] old_x old_y old_width old_orient
    fill_sites $old_x $old_y [expr {$old_x + $old_width}] $old_orient
  }
  foreach run [lrange $row_fill($row_y) $i [expr {$j - 1}]] {
    lappend ::pmr_fill_removed [[lindex $run 2] getName]
    odb::dbInst_destroy [lindex $run 2]
  }
  set row_fill($row_y) [lreplace $row_fill($row_y) $i [expr {$j - 1}]]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $start $row_y
  dict set ::pmr_placed $name [list $start $row_y $width $orient]

  # Fill the rest of the run again
  fill_sites [expr {$start + $width}] $row_y $end $orient
}

# Fill cells from x to end in a row, largest first
proc fill_sites {x y end orient} {
  global row_fill fill_masters
  set added {}
  foreach master $fill_masters {
    while {$end - $x >= [$master getWidth]} {
      set fill [odb::dbInst_create [ord::get_db_block] $master sat_eco_fill_[incr ::pmr_fill_added]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      lappend added [list $x [$master getWidth] $fill]
      set x [expr {$x + [$master getWidth]}]
    }
  }
  if {$added ne ""} {
    set row_fill($y) [lsort -integer -index 0 [concat $row_fill($y) $added]]
  }
}

# Target of a cell: the mean place of the placed cells on its nets
proc target_of {inst {wide 0}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    # Wide nets and tie nets say little about where a cell belongs
    set others [$net getITerms]
    if {[llength $others] > 12 && !$wide} continue
    set tie 0
    foreach other $others {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tie 1 }
    }
    if {$tie} continue
    foreach other $others {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Patch, placement, scan, clocks, repair and global route
# The global router takes its reference before the first change, so that
# it routes every new and changed net at the end.
if {$resume} {
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set ::pmr_placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth] [$inst getOrient]]
  }
  source $::env(PMR_ROOT)/flow/global_route.tcl
} else {
  source $::env(PMR_ROOT)/flow/global_route.tcl
  global_route -start_incremental
  source $::env(PMR_ROOT)/eco/sat_eco_build.tcl
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_sat_eco.rpt -droute_end_iter 64 -verbose 1]

# Detailed routing around the kept wires
# A pin of release 1.2 whose net lost its wires can find every access
# point taken by the kept wires of its neighbours (DRT-1231). The nets of
# the cells around it then lose their wires too, and routing starts again.
proc route_changed_nets {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text [read $log]
    close $log
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text]
    if {$found eq ""} {
      error $message
    }
    set inst [$block findInst [lindex $found end]]
    set box [$inst getBBox]
    set cleared 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - 10000 || [$other_box xMin] > [$box xMax] + 10000
          || [$other_box yMax] < [$box yMin] - 8000 || [$other_box yMin] > [$box yMax] + 8000} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 322 "ECO: [$inst getName] has a pin without access; $cleared nets around it are routed again (attempt $attempt)."
    global_route -start_incremental
    global_route -end_incremental
  }
  utl::error FLW 323 "ECO: detailed routing failed six times."
}
route_changed_nets $route_args

# Antennas
# Each pin that breaks the antenna rule gets a diode on the fill sites
# nearest its cell, and its net is routed again. The antenna repair's own
# diodes landed too far from the pins here: its placer finds no free site.
proc antenna_violations {} {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set start [file size $log_file]
  set count [check_antennas -verbose]
  set log [open $log_file]
  seek $log $start
  set text [read $log]
  close $log
  set violations {}
  set net ""
  foreach line [split $text \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)/[^/\s]+\s} $line -> inst]} {
      lappend violations [list $net $inst]
    }
  }
  if {$count > 0 && $violations eq ""} {
    utl::error FLW 325 "ECO: $count antenna violations, but none could be read from the log."
  }
  return $violations
}

set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations]
  if {$violations eq ""} break
  global_route -start_incremental
  foreach violation [lsort -unique $violations] {
    lassign $violation net_name inst_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] sat_eco_diode_$diodes]
    incr diodes
    [$diode findITerm A] connect $net
    place_on_fill $diode {*}[$inst getLocation]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  utl::info FLW 326 "ECO: antenna round $round, [llength $violations] pins, $diodes diodes in all."
  route_changed_nets $route_args
}
global_connect

# Every net with a driver and a load has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
if {$unrouted ne ""} {
  save_step 6_0_7_unrouted
  utl::error FLW 314 "ECO: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]."
}
check_placement -verbose
save_step 6_0_7_route

# New cells by name and type, for the record and the picture
set cells [open $results/sat_eco_cells.txt w]
set types [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $cells [$inst getName]
  dict incr types [[$inst getMaster] getName]
}
close $cells
dict for {type count} $types {
  utl::info FLW 324 "ECO: new cells: $count $type"
}

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
utl::info FLW 315 "ECO: 6_1_fill.odb written; the final report and GDS follow."
