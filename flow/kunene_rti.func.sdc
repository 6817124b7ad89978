# Kunene-RTI functional mode

# Core period
# One layout serves two grades, 1,100 MHz (909 ps) and 1,000 MHz (1000 ps).
# The period comes from the environment variable CORE_PERIOD_PS, which each
# sign-off configuration sets for its modes and the flow sets for its stages,
# and every core port budget and core bound below is a share of it.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "kunene_rti.func.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period < 500 || $core_period > 2000} {
    error "kunene_rti.func.sdc: CORE_PERIOD_PS '$core_period' is not a core period in ps"
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# s_axi_aclk
create_clock -name s_axi_aclk -period 2000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 60 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 60 [get_clocks s_axi_aclk]

# Hold scan off
# The scan enable is a tester pin and is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
# The SRAM macros have only a typical view, so they get twice the cell derate.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port loads
# A stream output drives the abutted copy to the east: the M6 wire across
# that copy's macro column to its port buffer, which stands just inside the
# column's halo, and the buffer. Beside the other stream wires that M6 run of
# 38 um presents up to 11.2 fF in the block's own views, the seam adds 0.2 fF,
# and 1.6 fF is kept for the spread between layouts, 13 fF in all.
# South and north outputs cross a channel to the shader core or the fabric,
# taken as 50 um of wire and one buffer input, 9.5 fF, taken as 10.
set stream_outputs [get_ports {tri_out_* node_out_*}]
set south_outputs [get_ports {launch_ready result_valid result_data* result_warp* result_last credit_*}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
    s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_load 13 $stream_outputs
set_load 10 $south_outputs
set_load 10 $axi_outputs
set_load 10 [get_ports scan_out*]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival s_axi_aclk]

# Triangle and node streams
# Half a core period outside the block on each side.
set stream_budget [expr {0.5 * $core_period}]
set stream_inputs [get_ports {tri_in_* node_in_*}]
set_input_delay {*}$core -max $stream_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Shader core ports
# 40% of a core period outside the block.
set south_budget [expr {0.4 * $core_period}]
set south_inputs [get_ports {launch_valid launch_data* result_ready core_id*}]
set_input_delay {*}$core -max $south_budget $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max $south_budget $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$fabric -max 1100 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 1100 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# Scan ports
# Chains 0 to 6 shift on core_clk and chain 7 on s_axi_aclk. The ports are
# idle here and get half a period, so that the chain ends stay constrained.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $stream_budget $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max $stream_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Reset pins
# Both reset pins are asynchronous to every clock and reach only the first
# stage of their own two-flop synchronizer, which resolves any arrival. The
# input delay gives each path a launching clock, so that the endpoint counts
# as constrained, and the bound below replaces its setup check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports s_axi_aresetn]
# Keep the reset wires within one core period of their synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n s_axi_aresetn}]
# A synchronizer needs no hold margin on its asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n s_axi_aresetn}]

# Clock crossings
# Every path between the two clocks enters a two-flop synchronizer or carries
# data held stable under a synchronized handshake. Their phase is free, so
# each direction is bounded by one core period, which lets held data settle
# before the handshake can sample it, and hold is not checked.
# Bound the core to fabric crossings.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]
# Bound the fabric to core crossings.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
# Drop hold on the core to fabric crossings.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]
# Drop hold on the fabric to core crossings.
set_false_path -hold -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
