# Slew and capacitance limits on sign-off's wires (sourced by eco.tcl)
#
# The repair in eco.tcl (repair_design with match_cell_footprint) left two
# slew misses at SRAM input pins and two capacitance misses at _1 drivers of
# 320 fF in run 48's second round, on sign-off's own parasitics. This step
# acts on those pins by name, with sign-off's parasitics still loaded:
#   - pins within PMR_ECO_LIMIT_MARGIN (a fraction) of their limit are
#     listed from the timer's own limit report, run with the block-level
#     limits tightened by that fraction; a slew pin counts only on an SRAM
#     (the standard cells' limit is 2.5 ns and their real misses are listed
#     by the untightened report, which is read too);
#   - the driver of each listed net moves to the next size but one of its
#     family (sg13g2_buf_1 to sg13g2_buf_4, sg13g2_sdfrbpq_1 to _2), whose
#     capacitance limit is 2 to 4 times higher;
#   - a driver with no larger size (a hold delay cell, a macro) gets a
#     sg13g2_buf_4 by the listed load pin, which then drives only that pin.
# The caller times, legalizes and routes the changed cells as for any
# other repair; pmr_fix_limits returns the number of drivers resized and of
# buffers inserted. A limit line that does not parse is an error.

proc pmr_limit_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [sta::redirect_string_end]
}

# Lines of the report as {kind pin limit value}
proc pmr_limit_lines {text} {
  set kind ""
  set rows {}
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {$trimmed eq "max slew"} { set kind slew; continue }
    if {$trimmed eq "max capacitance"} { set kind cap; continue }
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
      utl::error FLW 200 "ECO limits: unparsed limit line '$line'."
    }
    if {$kind eq ""} {
      utl::error FLW 201 "ECO limits: limit line '$line' outside a max slew or max capacitance section."
    }
    lappend rows [list $kind $pin $limit $value]
  }
  return $rows
}

proc pmr_limit_is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# The net of a listed pin (instance/pin), its driver iterm and the load
proc pmr_limit_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last "/" $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set mterm [string map {\\ ""} [string range $pin [expr {$slash + 1}] end]]
  # The timer and the database may differ in how they escape brackets
  set inst "NULL"
  foreach name [list $inst_name [string map {\\[ [ \\] ]} $inst_name] \
                  [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $inst_name]]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} break
  }
  if {$inst eq "NULL"} {
    utl::error FLW 202 "ECO limits: no instance for pin $pin."
  }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL"} {
    utl::error FLW 203 "ECO limits: no pin $mterm on [$inst getName]."
  }
  return $iterm
}

proc pmr_limit_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The next size but one of a master's family, or "" where there is none
proc pmr_limit_upsize {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family size]} { return "" }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other] && $other > $size} {
        if {[get_lib_cells -quiet */$name] ne ""} { lappend sizes $other }
      }
    }
  }
  if {$sizes eq ""} { return "" }
  set sizes [lsort -integer -unique $sizes]
  return "${family}_[lindex $sizes [expr {min(1, [llength $sizes] - 1)}]]"
}

# Output pins' capacitance limits of the standard cells, in pF, from the
# slow corner's Liberty (the timer's report gives the tightened limit)
proc pmr_limit_cell_caps {} {
  set lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  if {![file exists $lib]} {
    utl::error FLW 210 "ECO limits: $lib is missing."
  }
  set stream [open $lib]
  set caps [dict create]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { set cell $name }
    if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> cap]} {
      if {![dict exists $caps $cell] || $cap < [dict get $caps $cell]} { dict set caps $cell $cap }
    }
  }
  close $stream
  if {[dict size $caps] < 50} {
    utl::error FLW 211 "ECO limits: only [dict size $caps] cells with a capacitance limit read from $lib."
  }
  return $caps
}

proc pmr_fix_limits {margin} {
  set block [ord::get_db_block]
  # Real misses, then near misses under limits tightened by the margin
  set rows [pmr_limit_lines [pmr_limit_report]]
  set cell_caps [pmr_limit_cell_caps]
  set cap_limit 0.3
  set slew_limit 0.5952
  set_max_capacitance [expr {$cap_limit * (1.0 - $margin)}] [current_design]
  set_max_transition [expr {$slew_limit * (1.0 - $margin)}] [current_design]
  foreach row [pmr_limit_lines [pmr_limit_report]] {
    lassign $row kind pin
    # Ports (no instance) and the standard cells' slew pins are judged by
    # their own limits only, in the first report
    if {[string first "/" $pin] < 0} continue
    set inst [[pmr_limit_iterm $pin] getInst]
    if {$kind eq "slew" && ![pmr_limit_is_macro $inst]} continue
    if {$kind eq "cap"} {
      # Near only against the pin's own limit
      set master [[$inst getMaster] getName]
      set own [expr {[dict exists $cell_caps $master] ? [dict get $cell_caps $master] : $cap_limit}]
      lassign $row kind pin limit value
      if {$value < $own * (1.0 - $margin)} continue
    }
    lappend rows $row
  }
  # Back to the Liberty limits: the timer takes the lower of the block's
  # limit and the pin's
  set_max_capacitance 1000 [current_design]
  set_max_transition 1000 [current_design]

  set done [dict create]
  set resized 0
  set buffered 0
  foreach row $rows {
    lassign $row kind pin limit value
    if {[string first "/" $pin] < 0} {
      utl::warn FLW 209 "ECO limits: $kind $value at port $pin (limit $limit); a port is left to the repair."
      continue
    }
    # Each pin and each net once: the tightened report lists the real
    # misses again
    if {[dict exists $done pin:$pin]} continue
    dict set done pin:$pin 1
    set iterm [pmr_limit_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[dict exists $done net:[$net getName]]} continue
    dict set done net:[$net getName] 1
    set driver [pmr_limit_driver $net]
    if {$driver eq "NULL"} {
      utl::warn FLW 204 "ECO limits: net [$net getName] of $pin has no driving cell; left as it is."
      continue
    }
    set dinst [$driver getInst]
    set master [[$dinst getMaster] getName]
    set bigger [expr {[pmr_limit_is_macro $dinst] ? "" : [pmr_limit_upsize $master]}]
    if {$bigger ne ""} {
      $dinst swapMaster [[ord::get_db] findMaster $bigger]
      incr resized
      utl::info FLW 205 "ECO limits: $kind $value at $pin (limit $limit): [$dinst getName] $master to $bigger."
    } elseif {[$iterm isInputSignal]} {
      # The load pin moves to a new net behind a buffer placed at it
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco_limit_buf_$buffered"]
      set new_net [odb::dbNet_create $block "eco_limit_net_$buffered"]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffered
      utl::info FLW 206 "ECO limits: $kind $value at $pin (limit $limit): a sg13g2_buf_4 by the pin, after [$dinst getName] ($master)."
    } else {
      utl::warn FLW 207 "ECO limits: $kind $value at $pin (limit $limit): $master has no larger size and the pin drives; left as it is."
    }
  }
  utl::info FLW 208 "ECO limits: [llength $rows] pins within [expr {$margin * 100}]% of their limit or over it; $resized drivers resized, $buffered buffers inserted."
  return [list $resized $buffered]
}
