# Pahrump-warp scan shift mode

# Tester clock on both clock ports
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# Test controls
# Shift: scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift: test mode high, so the reset synchronizers are bypassed and the tester owns the resets.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset released for the whole shift.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the register reset released for the whole shift.
set_case_analysis 1 [get_ports reg_rst_n]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival reg_clk]

# Scan chains, south edge
# Chains 0 to 7 run on clk and chain 8 on reg_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $shift_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.50 * $shift_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$reg_clock -max [expr {0.50 * $shift_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clock -max [expr {0.50 * $shift_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[8]}]

# Functional ports
# The tester drives and strobes them on its own clock as well, so they keep a budget here.
set core_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid m_axis_tready frame_start}]
set core_outputs [get_ports {m_axi_araddr[*] m_axi_arvalid m_axi_rready m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$reg_clock -max [expr {0.50 * $shift_period}] $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_output_delay {*}$reg_clock -max [expr {0.50 * $shift_period}] $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# Crossings between the clock domains
# In shift every flop takes its scan input, and each chain stays within one clock, so the
# functional crossings carry no data. They keep the bound of the functional mode. Timed as
# synchronous, they would hold the two trees' 2 ns latency difference against hold.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
