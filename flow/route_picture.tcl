# Picture of the routed block (make route-picture)
#
# Loads the final database and saves a picture of macros, cells and the
# signal layers to $REPORTS_DIR/6_final_routed.png.
read_db $::env(RESULTS_DIR)/6_final.odb
gui::show "source $::env(PMR_ROOT)/flow/route_picture_view.tcl" false
