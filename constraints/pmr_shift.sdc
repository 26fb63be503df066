# Ruff-PMR scan shift mode

# Clocks
# The tester drives both clocks at 25 MHz from one edge.
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_cfg -period 40 [get_ports clk_cfg]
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
# Hold every flip-flop on its scan data input and every clock gate open,
# with the reset ports driving the resets directly, as during shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]

# Scan chains
set_input_delay {*}$core_arrival -max 10 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 10 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# Other ports
# The tester holds every other port with the same 10 ns budget, resets
# included, since in scan_mode they drive the flip-flops directly.
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast rst_core_n}]
set core_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set control_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready rst_cfg_n
}]
set control_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_input_delay {*}$core_arrival -max 10 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 10 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$cfg_arrival -max 10 $control_inputs
set_input_delay {*}$cfg_arrival -min 0 $control_inputs
set_output_delay {*}$cfg_arrival -max 10 $control_outputs
set_output_delay {*}$cfg_arrival -min 0 $control_outputs

# Reset synchronizers
# While scan_en is high every flip-flop captures SCD, so the reset ports'
# paths to the D pins of the two synchronizers' first stages capture
# nothing during shift and their hold is not checked. Every flip-flop
# resets synchronously, so through the scan bypass the ports reach only
# D-side logic, which shift does not capture either. Scan capture is not
# a constrained mode, so those paths are untimed there. Every scan path
# stays timed.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}] \
  -to [get_pins {u_core_reset.stage\[0\]$_DFF_P_/D u_cfg_reset.stage\[0\]$_DFF_P_/D}]
