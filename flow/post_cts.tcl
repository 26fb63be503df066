# Timing repair after the clock tree

# Take out the tree builder's delay buffers, with PMR_CLOCK_REMOVE_DELAY = 1
source $::env(PMR_ROOT)/flow/clock_sizes.tcl
if {[info exists ::env(PMR_CLOCK_REMOVE_DELAY)] && $::env(PMR_CLOCK_REMOVE_DELAY)} {
  pmr_remove_delay_buffers
}

# Give far-off clock sinks a buffer of their own, and split clock nets over
# the fanout limit (clock_split.tcl, which also defines the branch alignment)
source $::env(PMR_ROOT)/flow/clock_split.tcl
detailed_placement

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival, which only exists once the
# tree does, and ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(PMR_ROOT)/flow/flow.sdc

# Size the clock buffers for their load, with PMR_CLOCK_SLEW_AIM set
# (clock_sizes.tcl), before the alignment balances the branches
if {[info exists ::env(PMR_CLOCK_SLEW_AIM)]} {
  estimate_parasitics -placement
  pmr_size_clock_buffers $::env(PMR_CLOCK_SLEW_AIM)
  detailed_placement
  estimate_parasitics -placement
}

# Align the clock branches, with PMR_CLOCK_ALIGN_STEP set
# Port budgets follow the mean clock arrival, which the alignment moves, so
# the constraints are read once more after it.
estimate_parasitics -placement
if {[info exists ::env(PMR_CLOCK_ALIGN_STEP)]} {
  foreach clock {clk_core clk_cfg} {
    pmr_align_clock_branches $clock $::env(PMR_CLOCK_ALIGN_STEP)
  }
  detailed_placement
  source $::env(PMR_ROOT)/flow/flow.sdc
  estimate_parasitics -placement
}

# Size up clock buffers whose loads are over the slew aim after the
# alignment, ahead of the repair
if {[info exists ::env(PMR_CLOCK_SLEW_AIM)]} {
  utl::info FLW 193 "Clock buffers sized up after the alignment: [pmr_raise_clock_buffers $::env(PMR_CLOCK_SLEW_AIM)] steps."
  source $::env(PMR_ROOT)/flow/flow.sdc
  estimate_parasitics -placement
}

# Repair setup and hold at both corners
repair_timing_helper

# Take out runs of repair buffers and repair again without buffering
# The repair can string rebuffer cells in series on a path that fails
# anyway (17 in a row, 2.5 ns, on run 39's worst path), and a second repair
# that may buffer strings them again.
source $::env(PMR_ROOT)/flow/buffer_chains.tcl
pmr_report_buffer_runs "the repair after the tree"
report_worst_slack -max
if {[pmr_remove_buffer_runs $::env(PMR_BUFFER_RUN_LIMIT)] > 0} {
  estimate_parasitics -placement
  repair_design_helper
  repair_timing_helper -skip_buffering
  pmr_report_buffer_runs "the second repair after the tree"
}

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Report the result of the stage
report_worst_slack -max
report_worst_slack -min
report_clock_skew
