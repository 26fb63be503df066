# Ruff-PMR functional mode

# Clocks
# clk_cfg is divided from the source of clk_core outside the block and is
# edge-aligned with it, so paths between the two are timed as synchronous.
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name clk_cfg -period 14.5454 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan shift and the reset bypass off, because both ports stay low
# whenever the block runs its function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]

# Input stream
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_arrival -max 4.7273 $stream_inputs
set_input_delay {*}$core_arrival -min 0 $stream_inputs

# Output stream
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_arrival -max 3.2727 $stream_outputs
set_output_delay {*}$core_arrival -min 0 $stream_outputs

# Control port
set control_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready
}]
set control_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_input_delay {*}$cfg_arrival -max 7.2727 $control_inputs
set_input_delay {*}$cfg_arrival -min 0 $control_inputs
set_output_delay {*}$cfg_arrival -max 7.2727 $control_outputs
set_output_delay {*}$cfg_arrival -min 0 $control_outputs

# Resets
# Each reset port is asynchronous and reaches only the first stage of its
# synchronizer (in scan_mode also the bypass mux, which is held off here).
# The input delays give the ports a clock, so that the first stages count as
# constrained. The bound of one core period then replaces the clocked check
# and keeps the wire small against the minimum reset length of eight core
# cycles. Hold is dropped, since the second stage absorbs a metastable first
# stage.
set_input_delay {*}$core_arrival 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_arrival 0 [get_ports rst_cfg_n]
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 7.2727 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Scan chains
# The scan ports carry nothing in this mode. A budget of 30% of the core
# period outside keeps the stitched chains' ends timed and gets them hold
# repair.
set scan_budget [expr {0.3 * 7.2727}]
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]
