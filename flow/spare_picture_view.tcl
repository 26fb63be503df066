# View settings of the spare picture: macros and outline only, the spare
# cells highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Mark the spares, flip-flops and clock gates in a colour of their own
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set group [expr {[regexp {_(sdfrbpq|slgcp)_} [$inst getName]] ? 1 : 0}]
  gui::highlight_inst [$inst getName] $group
  incr marked
}
puts "spare_picture: $marked spare cells marked"
gui::fit
save_image -resolution 3 $::env(REPORTS_DIR)/6_final_spares.png
