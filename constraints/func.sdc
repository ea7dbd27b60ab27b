# Pahrump-warp functional mode

# Core clock
# PERIOD comes from the sign-off mode or the flow, so the 115 MHz revision reads this same file.
if {[info exists ::PERIOD]} {
    set core_period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set core_period $::env(PERIOD)
} else {
    set core_period 9.0909
}
create_clock -name clk -period $core_period [get_ports clk]
# 3% of the period, and never under the 0.2727 ns that the locked clock entry sets for both
# revisions (3% of 8.6957 ns would be 0.261 ns).
set_clock_uncertainty -setup [expr {max(0.03 * $core_period, 0.2727)}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register clock
set reg_period 20.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test controls
# Functional operation: test mode low, so both reset synchronizers are in the reset path.
# The flow holds it too. Left free it would open reset-bypass paths, such as test_mode to reg_ack
# across the register clock crossing, that no sign-off mode has.
set_case_analysis 0 [get_ports test_mode]
# The flow sets SDC_FLOW and leaves scan_en free, so that placement and repair see the shift paths as well.
set flow_session [expr {[info exists ::env(SDC_FLOW)] && $::env(SDC_FLOW)}]
if {!$flow_session} {
    # Functional operation: scan enable low, so every flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
}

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

# AXI4 read master, north edge
set axi_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# Burst shape outputs are tied off (arlen 31, arsize 3, INCR, arcache 4'b0011, arprot 0).
# They carry no path, but keep the bus budget so that the interface is constrained as one.
set axi_constants [get_ports {m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*]}]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $axi_constants
set_output_delay {*}$core_clock -min 0.0 $axi_constants

# AXI4-Stream output, east edge
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# Frame start, west edge
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports frame_start]
set_input_delay {*}$core_clock -min 0.0 [get_ports frame_start]

# Register port, west edge, on its own clock
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max [expr {0.40 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_output_delay {*}$reg_clock -max [expr {0.40 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# Scan ports
# They carry test data only in shift mode, where they are timed. Here they keep a budget so that
# every port is constrained: chains 0 to 7 run on clk and chain 8 on reg_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$reg_clock -max [expr {0.50 * $reg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clock -max [expr {0.50 * $reg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[8]}]
if {$flow_session} {
    # The flow times the chains against the functional clocks, which is stricter than the tester clock.
    set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
    # The register-side chain is timed with its own clock in shift mode. Through the crossing bound
    # below, its scan enable would be held to one core period after the core clock's latency.
    set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
} else {
    # Scan outputs only show the last flop of each chain here, and are timed in shift mode.
    set_false_path -to [get_ports {scan_out[*]}]
}

# Register port crossings
# A register access is a four-phase handshake. The request and acknowledge each pass a two-flop
# synchronizer, and the held address, write data and read data are sampled only after the
# synchronized handshake edge. These paths need a bound rather than a clock relation, and one
# core period keeps every crossing shorter than the synchronizer latency in both directions.
# Bound on the request, address and write data into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks. The bound above covers these paths.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound on the acknowledge and read data back to the register side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks. The bound above covers these paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert asynchronously and are released through a reset synchronizer of each domain.
# Each also enters the other domain's handshake as data, through a two-flop synchronizer.
# The input delays only give the bound below a start point.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$reg_clock 0.0 [get_ports reg_rst_n]
# Bound on both reset nets, one core period, so that both sides of the handshake clear together
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Removal and hold against an asynchronous port have no meaning. The synchronizers time the release.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
