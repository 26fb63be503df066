# The group counter's netlist edit: spare cells wired by connections only

proc group_touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Move one pin to a net, clearing the dont_touch marks of spares and ties
proc group_connect {iterm net} {
  set old [$iterm getNet]
  foreach marked [list $old $net] {
    if {$marked ne "NULL"} { $marked setDoNotTouch 0 }
  }
  [$iterm getInst] setDoNotTouch 0
  group_touch $old
  group_touch $net
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc group_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 370 "Group change: spare $name is missing."
  }
  return $inst
}

# Find the nets that the counter reads and the pins it cuts
set signals [group_fixed_nets]

# Take each spare flip-flop's own Q net, still in its scan chain
foreach row $group_cells {
  lassign $row name pins
  if {[dict exists $pins Q]} {
    set inst [group_spare $name]
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      utl::error FLW 371 "Group change: spare flip-flop $name has no Q net."
    }
    dict set signals [dict get $pins Q] $q
  }
}

# Check that every spare is still unused
foreach row $group_cells {
  lassign $row name pins
  set inst [group_spare $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $pins Q] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 372 "Group change: spare $name already drives [[$iterm getNet] getName]."
    }
  }
}

# Create a net for each new gate output
foreach row $group_cells {
  lassign $row name pins
  if {[dict exists $pins Q]} continue
  set out [lindex $pins end]
  if {[dict exists $signals $out]} {
    utl::error FLW 373 "Group change: $out has two drivers."
  }
  set net [odb::dbNet_create $block "group_$out"]
  dict set signals $out $net
  group_touch $net
}

# Wire the spare cells' pins; T keeps a pin on its tie-low
foreach row $group_cells {
  lassign $row name pins
  set inst [group_spare $name]
  foreach {pin signal} $pins {
    if {$signal eq "T" || $pin eq "Q"} continue
    if {![dict exists $signals $signal]} {
      utl::error FLW 374 "Group change: $name/$pin reads $signal, which nothing drives."
    }
    group_connect [$inst findITerm $pin] [dict get $signals $signal]
  }
  $inst setDoNotTouch 1
}

# Move the cut pins onto the new nets
foreach cut $group_cuts {
  lassign $cut pin signal
  set split [string last / $pin]
  # Bus bits in the database's names carry escaped brackets
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    utl::error FLW 375 "Group change: cell of $pin is missing."
  }
  group_connect [$inst findITerm [string range $pin [expr {$split + 1}] end]] [dict get $signals $signal]
}

# Let scan enable open the counter's clock gates, as every other gate's test enable does
foreach cluster {02 03 07} {
  set gate [group_spare spare_${cluster}_slgcp_1_0]
  # Take the least loaded of the scan enable nets of the gate's own flip-flops
  set best "NULL"
  foreach flop [$block getInsts] {
    if {![string match spare_${cluster}_sdfrbpq_1_* [$flop getName]]} continue
    set net [[$flop findITerm SCE] getNet]
    if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} { set best $net }
  }
  group_connect [$gate findITerm SCE] $best
}
utl::info FLW 376 "Group change: [llength $group_cells] spare cells wired, [llength $group_cuts] pins cut over."

