# Picture of the ECO's routed block with the new cells marked
read_db $::env(RESULTS_DIR)/6_final.odb
gui::show "source $::env(PMR_ROOT)/eco/sat_picture_view.tcl" false
