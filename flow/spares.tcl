# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc pmr_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc pmr_box_um {box} {
  list [pmr_um [$box xMin]] [pmr_um [$box yMin]] [pmr_um [$box xMax]] [pmr_um [$box yMax]]
}

# Cluster mixes
set gate_mix {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_1
}
set mixes [dict create \
  gate [concat sg13g2_sdfrbpq_1 $gate_mix sg13g2_buf_2 sg13g2_dlygate4sd3_1] \
  register [concat [lrepeat 8 sg13g2_sdfrbpq_1] sg13g2_slgcp_1 $gate_mix $gate_mix \
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_and3_1 sg13g2_or3_1 sg13g2_xnor2_1 \
    [lrepeat 2 sg13g2_buf_2] [lrepeat 2 sg13g2_dlygate4sd3_1] [lrepeat 2 sg13g2_antennanp]] \
  lane [concat [lrepeat 4 sg13g2_sdfrbpq_1] sg13g2_slgcp_1 $gate_mix \
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_antennanp]]

# The register file runs on clk_cfg, every other cluster on clk_core
set cluster_clocks [dict create regs clk_cfg]
set tie_fanout 8

# Geometry for the centres
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  lappend rows [pmr_box_um [$row getBBox]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  lappend blockages [list $blockage [pmr_box_um [$blockage getBBox]]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [pmr_box_um [$inst getBBox]] mx0 my0 mx1 my1

  # The pin edge is the macro side nearest its signal pins
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] ok px py
    if {$ok} { lappend pin_y [pmr_um $py] }
  }
  if {[llength $pin_y] == 0} {
    utl::error FLW 240 "Macro [$inst getName] has no connected pin."
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
  set edge_y [expr {abs($mean - $my0) < abs($mean - $my1) ? $my0 : $my1}]
  lappend macros [dict create name [$inst getName] box [list $mx0 $my0 $mx1 $my1] \
    pin_edge [list $mx0 $edge_y $mx1 $edge_y]]
}
set column_x0 1e9
set column_x1 -1e9
foreach macro $macros {
  if {![string match *gen_bank* [dict get $macro name]]} continue
  lassign [dict get $macro box] mx0 my0 mx1 my1
  set column_x0 [expr {min($column_x0, $mx0)}]
  set column_x1 [expr {max($column_x1, $mx1)}]
}

# Channel middles are the blockages over the column that hold no macro
set channels {}
foreach entry $blockages {
  lassign $entry blockage box
  lassign $box bx0 by0 bx1 by1
  if {$bx0 < $column_x0 - 0.01 || $bx1 > $column_x1 + 0.01} continue
  set holds_macro 0
  foreach macro $macros {
    lassign [dict get $macro box] mx0 my0 mx1 my1
    if {$mx0 < $bx1 && $bx0 < $mx1 && $my0 < $by1 && $by0 < $my1} { set holds_macro 1 }
  }
  if {!$holds_macro} { lappend channels $box }
}
if {[llength $channels] != 4} {
  utl::error FLW 241 "Found [llength $channels] channel middles over the bank column, expected 4."
}

# Register clusters at the register file, the status registers and each pair of lanes
proc pmr_centroid {pattern} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 242 "No register matches $pattern."
  }
  list [pmr_um [expr {$sx / $count}]] [pmr_um [expr {$sy / $count}]]
}
# Register clusters at the register file and the status registers, which
# take two side by side (the saturation change alone added 21 flip-flops
# there), and a smaller one at each output lane
set seeds {}
lassign [pmr_centroid u_regs.*] x y
lappend seeds [dict create name regs kind register x $x y $y]
lassign [pmr_centroid u_status.*] x y
lappend seeds [dict create name status kind register x [expr {$x - 30}] y $y]
lappend seeds [dict create name status_2 kind register x [expr {$x + 30}] y $y]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [pmr_centroid "u_back.gen_lane\\\[$lane\\\]*"] x y
  lappend seeds [dict create name lane$lane kind lane x $x y $y]
}

# Write the geometry and choose the centres
set geometry_file $::env(RESULTS_DIR)/spare_geometry.json
set clusters_file $::env(RESULTS_DIR)/spare_clusters.json
package require json
package require json::write
proc pmr_json_boxes {boxes} {
  json::write array {*}[lmap box $boxes { json::write array {*}$box }]
}
set file [open $geometry_file w]
puts $file [json::write object \
  core [json::write array {*}[pmr_box_um $core]] \
  radius $::env(PMR_SPARE_RADIUS) \
  pin_clearance $::env(PMR_SPARE_PIN_CLEARANCE) \
  step $::env(PMR_SPARE_STEP) \
  rows [pmr_json_boxes $rows] \
  blockages [pmr_json_boxes [lmap entry $blockages { lindex $entry 1 }]] \
  channels [pmr_json_boxes $channels] \
  macros [json::write array {*}[lmap macro $macros {
    json::write object name [json::write string [dict get $macro name]] \
      box [json::write array {*}[dict get $macro box]] \
      pin_edge [json::write array {*}[dict get $macro pin_edge]]
  }]] \
  seeds [json::write array {*}[lmap seed $seeds {
    json::write object name [json::write string [dict get $seed name]] kind [json::write string [dict get $seed kind]] \
      x [dict get $seed x] y [dict get $seed y]
  }]]]
close $file
exec python3 $::env(PMR_ROOT)/flow/spare_sites.py $geometry_file $clusters_file >@ stdout 2>@ stderr
set file [open $clusters_file]
set clusters [dict get [json::json2dict [read $file]] clusters]
close $file

# Rows and sites for the cluster blocks
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
proc pmr_snap {value origin pitch} {
  expr {$origin + $pitch * round(($value - $origin) / double($pitch))}
}

# Cut a window for a cluster block out of the blockage that holds it
proc pmr_cut_window {x0 y0 x1 y1} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if {$x0 < $bx0 || $x1 > $bx1 || $y0 < $by0 || $y1 > $by1} continue
    odb::dbBlockage_destroy $blockage
    foreach {px0 py0 px1 py1} [list $bx0 $by0 $x0 $by1  $x1 $by0 $bx1 $by1  $x0 $by0 $x1 $y0  $x0 $y1 $x1 $by1] {
      if {$px1 > $px0 && $py1 > $py0} {
        odb::dbBlockage_create [ord::get_db_block] $px0 $py0 $px1 $py1
      }
    }
    return
  }
  utl::error FLW 243 "No blockage holds the window [pmr_um $x0] [pmr_um $y0] [pmr_um $x1] [pmr_um $y1]."
}

# Create, tie and place each cluster
set tielo [$db findMaster sg13g2_tielo]
set tiehi [$db findMaster sg13g2_tiehi]
set spare_flops {}
set untouchable {}
set counts [dict create]
set index 0
foreach cluster $clusters {
  set prefix [format "spare_%02d" $index]
  set cells {}
  set type_index [dict create]
  foreach master_name [dict get $mixes [dict get $cluster kind]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 244 "Cell $master_name is missing from the library."
    }
    set short [string range $master_name 7 end]
    dict incr type_index $short
    set inst [odb::dbInst_create $block $master "${prefix}_${short}_[expr {[dict get $type_index $short] - 1}]"]
    lappend cells $inst
    dict incr counts $master_name
  }

  # Tie the flip-flops' D and RESET_B and the clock gate's GATE high, and
  # every other input low; the clock and scan pins follow below
  set low_pins {}
  set high_pins {}
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {[string match sg13g2_sdf* $master_name] && $pin in {CLK SCD SCE}} continue
      if {[string match sg13g2_slgcp* $master_name] && $pin eq "CLK"} continue
      if {([string match sg13g2_sdf* $master_name] && $pin in {RESET_B D})
          || ([string match sg13g2_slgcp* $master_name] && $pin eq "GATE")} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  foreach {pins master port level} [list $low_pins $tielo L_LO lo $high_pins $tiehi L_HI hi] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set number [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $master "${prefix}_tie${level}_$number"]
      set net [odb::dbNet_create $block "${prefix}_tie${level}_${number}_net"]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
      dict incr counts [$master getName]
    }
  }

  # Place the cells as a block of rows about as tall as it is wide
  set total_width 0
  foreach inst $cells {
    incr total_width [[$inst getMaster] getWidth]
  }
  set block_rows [expr {max(1, round(sqrt(double($total_width) / $row_height)))}]
  set row_width [expr {$site_width * int(ceil(1.05 * $total_width / $block_rows / $site_width))}]
  set x0 [pmr_snap [expr {[dict get $cluster x] * $dbu - $row_width / 2}] $core_x0 $site_width]
  set y0 [pmr_snap [expr {[dict get $cluster y] * $dbu - $block_rows * $row_height / 2}] $core_y0 $row_height]
  if {[dict get $cluster window]} {
    set margin [expr {4 * $site_width}]
    pmr_cut_window [expr {$x0 - $margin}] $y0 [expr {$x0 + $row_width + $margin}] [expr {$y0 + $block_rows * $row_height}]
  }
  set x $x0
  set y $y0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_height
    }
    set orient [expr {(($y - $core_y0) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }

  # Clock the flip-flops: a register cluster's behind its own clock gate,
  # whose enable is tied high, a gate cluster's from the root
  set clock [expr {[dict exists $cluster_clocks [dict get $cluster name]] ? [dict get $cluster_clocks [dict get $cluster name]] : "clk_core"}]
  set clock_net [[$block findBTerm $clock] getNet]
  set gated_net ""
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      [$inst findITerm CLK] connect $clock_net
      set gated_net [odb::dbNet_create $block "${prefix}_gclk"]
      [$inst findITerm GCLK] connect $gated_net
    }
  }
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "sg13g2_sdfrbpq_1"} {
      [$inst findITerm CLK] connect [expr {$gated_net ne "" ? $gated_net : $clock_net}]
      lappend spare_flops [list $inst $clock]
    } elseif {$master_name ne "sg13g2_slgcp_1"} {
      lappend untouchable $inst
    }
  }
  incr index
}

# Connect the supplies first: global_connect leaves dont_touch cells alone
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Splice each spare flip-flop into the chain of the nearest register of its clock
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set file [open $chain_file]
set chain_lines [split [string trim [read $file]] "\n"]
close $file
set header [lindex $chain_lines 0]
set chains [dict create]
# Names keep their escaped brackets, so the lines are split, not read as lists
foreach line [lrange $chain_lines 1 end] {
  set fields [split $line " "]
  dict lappend chains [lindex $fields 0] [lrange $fields 1 end]
}
set candidates {}
dict for {chain entries} $chains {
  for {set position 0} {$position < [llength $entries] - 1} {incr position} {
    lassign [lindex $entries $position] kind name clock
    lassign [lindex $entries [expr {$position + 1}]] next_kind next_name next_clock
    if {$kind eq "lockup" || $next_kind eq "lockup" || $clock ne $next_clock} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend candidates [list $name $next_name $chain $x $y $clock]
  }
}
set spliced [dict create]
set spliced_clock [dict create]
foreach entry $spare_flops {
  lassign $entry flop flop_clock
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate name next_name chain x y clock
    if {$clock ne $flop_clock || [dict exists $spliced $name]} continue
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 251 "No $flop_clock register is left to take [$flop getName] into its chain."
  }
  lassign $best name next_name chain
  dict set spliced $name [$flop getName]
  dict set spliced_clock $name $flop_clock
  set register [$block findInst $name]
  set next [$block findInst $next_name]

  # Register Q to spare SCD, spare Q to the next register's SCD
  [$flop findITerm SCE] connect [[$register findITerm SCE] getNet]
  [$flop findITerm SCD] connect [[$register findITerm Q] getNet]
  set q_net [odb::dbNet_create $block "[$flop getName]__q"]
  [$flop findITerm Q] connect $q_net
  set next_scd [$next findITerm SCD]
  $next_scd disconnect
  $next_scd connect $q_net
}

# Rewrite the chain list with the spares in place
set file [open $chain_file w]
puts $file $header
set lengths {}
dict for {chain entries} $chains {
  set position 0
  foreach entry $entries {
    lassign $entry kind name clock
    if {$kind eq "lockup"} {
      puts $file "$chain lockup $name $clock"
      continue
    }
    puts $file "$chain $position $name $clock"
    incr position
    if {[dict exists $spliced $name]} {
      puts $file "$chain $position [dict get $spliced $name] [dict get $spliced_clock $name]"
      incr position
    }
  }
  lappend lengths $position
}
close $file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  utl::error FLW 245 "Chains with spares are not balanced to within 10%: $shortest to $longest."
}

# Hold the totals to the plan
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^sg13g2_(buf|tie|dlygate|fill|decap|antenna)} [$master getName]]} continue
  incr logic_cells
}
set spare_total [tcl::mathop::+ {*}[dict values $counts]]
set classes [dict create flops 0 clock_gates 0 gates 0 buffers 0 ties 0]
dict for {master count} $counts {
  switch -glob -- $master {
    sg13g2_sdf* { dict incr classes flops $count }
    sg13g2_slgcp* { dict incr classes clock_gates $count }
    sg13g2_buf* - sg13g2_dlygate* { dict incr classes buffers $count }
    sg13g2_tie* - sg13g2_antenna* { dict incr classes ties $count }
    default { dict incr classes gates $count }
  }
}
utl::info FLW 246 "Placed $spare_total spare cells in [llength $clusters] clusters ([format %.2f [expr {100.0 * $spare_total / $logic_cells}]]% of $logic_cells logic cells): $classes."
dict for {master count} $counts {
  utl::info FLW 247 "  $master $count"
}
utl::info FLW 248 "Spliced [llength $spare_flops] spare flip-flops into the chains, now $shortest to $longest long."
if {$spare_total > 0.02 * $logic_cells} {
  utl::error FLW 249 "The spares exceed 2% of the logic cells."
}
foreach {class minimum} {flops 44 clock_gates 1 gates 210 buffers 45} {
  if {[dict get $classes $class] < $minimum} {
    utl::error FLW 250 "The spares hold [dict get $classes $class] $class, fewer than the saturation change's $minimum."
  }
}
