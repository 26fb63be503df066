# View settings of the ECO picture: macros and outline only, the ECO's
# cells (names in PMR_ECO_CELLS) highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Mark the new cells
set file [open $::env(PMR_ECO_CELLS)]
set names [split [string trim [read $file]] \n]
close $file
set block [ord::get_db_block]
set marked 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  gui::highlight_inst [$inst getName] 0
  incr marked
}
puts "sat_picture: $marked new cells marked"
gui::fit
save_image -resolution 3 $::env(REPORTS_DIR)/6_final_sat_eco.png
