# After the main global placement

source $::env(PMR_ROOT)/flow/anchors_release.tcl
source $::env(PMR_ROOT)/flow/spares.tcl
