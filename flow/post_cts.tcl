# Timing repair after the clock tree

# Give far-off clock sinks a buffer of their own, and split clock nets over
# the fanout limit (clock_split.tcl)
source $::env(PMR_ROOT)/flow/clock_split.tcl
detailed_placement

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival, which only exists once the
# tree does, and ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Report the result of the stage
report_worst_slack -max
report_worst_slack -min
report_clock_skew
