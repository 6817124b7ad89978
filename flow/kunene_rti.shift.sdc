# Kunene-RTI scan shift mode

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# s_axi_aclk
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 60 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 60 [get_clocks s_axi_aclk]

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
# The loads are those of the functional mode.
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

# Scan chains
# The tester drives the scan inputs and strobes the scan outputs half a shift
# cycle from the clock edge, which leaves the block 5 ns on each side. Chains
# 0 to 6 shift on core_clk and chain 7 on s_axi_aclk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Scan enable
# The tester drives scan_en like the other scan inputs, so both of its values
# reach the flops and its buffer tree is timed. It is timed against core_clk,
# whose chains hold all but the 78 flops of chain 7. Those get one shift
# period from the same tester edge, bounded as a crossing, since the tester
# starts both shift clocks together.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks s_axi_aclk]

# Functional ports
# The tester holds or strobes them like the scan ports, so they get the same
# half cycle on their own clock.
set core_inputs [get_ports {tri_in_* node_in_* launch_valid launch_data* result_ready core_id*}]
set core_outputs [get_ports {tri_out_* node_out_* launch_ready result_valid result_data* result_warp*
    result_last credit_*}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 5000 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 5000 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# Reset pins
# Both reset pins stay asynchronous in this mode and reach only the first
# stage of their own two-flop synchronizer. The input delay gives each path a
# launching clock, and the bound below replaces its setup check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports s_axi_aresetn]
# Keep the reset wires within one core period of their synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n s_axi_aresetn}]
# A synchronizer needs no hold margin on its asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n s_axi_aresetn}]

# Clock crossings
# The chains never cross between the clocks, and while scan_en is high no
# flop loads its functional input, so the crossings keep the bound of the
# functional mode. Both trees start from one tester edge but are not
# balanced against each other, which would otherwise ask hold buffers on
# paths that never capture.
# Bound the core to fabric crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]
# Bound the fabric to core crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
# Drop hold on the core to fabric crossings.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]
# Drop hold on the fabric to core crossings.
set_false_path -hold -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
