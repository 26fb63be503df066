# Metal-only change on the routed block
#
# Run through the flow's run target with FLOW_VARIANT = metal (make
# metal-trial). It starts from 6_0_start.odb, a copy of the block's final
# database, and sources PMR_METAL_CHANGE, which rewires spare cells with
# the procedures below. No cell is added, removed, moved or resized, so the
# base layers stay as they are; only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc

set block [ord::get_db_block]
set touched [dict create]

# Record every cell's master and place, to compare after the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pmr_metal_touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Move one pin to another net, whatever dont_touch marks the two nets hold
proc pmr_metal_connect {iterm net} {
  set old [$iterm getNet]
  foreach marked [list $old $net] {
    if {$marked ne "NULL"} { $marked setDoNotTouch 0 }
  }
  [$iterm getInst] setDoNotTouch 0
  pmr_metal_touch $old
  pmr_metal_touch $net
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Put a spare buffer between a net and one of its load pins
proc pmr_metal_buffer_load {spare load_iterm} {
  set block [ord::get_db_block]
  set net [$load_iterm getNet]
  set input [$spare findITerm A]
  set output [$spare findITerm X]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 330 "Metal change: [$spare getName] is not a buffer."
  }
  if {[$output getNet] ne "NULL"} {
    utl::error FLW 331 "Metal change: spare [$spare getName] is already in use."
  }
  set new_net [odb::dbNet_create $block "[$spare getName]_out"]
  pmr_metal_connect $input $net
  pmr_metal_connect $load_iterm $new_net
  $output connect $new_net
  pmr_metal_touch $new_net
  $spare setDoNotTouch 1
  utl::info FLW 332 "Metal change: [$spare getName] drives [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName], taken from net [$net getName]."
}

# The global router follows the edits from here on, so that it routes the
# new nets too
source $::env(PMR_ROOT)/flow/global_route.tcl
global_route -start_incremental
source $::env(PMR_METAL_CHANGE)

# Route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_metal.rpt -droute_end_iter 64 -verbose 1
global_connect

# Every cell as before: same master, place and orientation, none added
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $name }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 333 "Metal change: cells differ from the start: [lrange $changed 0 9]."
}

# Every touched net has wires again
set unrouted {}
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  utl::error FLW 334 "Metal change: nets without wires: $unrouted."
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 335 "Metal change: $antennas antenna violations, which only new layers or diodes could fix here."
}
utl::info FLW 336 "Metal change: [dict size $touched] nets routed again, no cell changed."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
