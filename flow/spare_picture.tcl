# Picture of the finished block with the spare cells marked (make spare-picture)
read_db $::env(RESULTS_DIR)/6_final.odb
gui::show "source $::env(PMR_ROOT)/flow/spare_picture_view.tcl" false
