# Kunene-RTI sign-off limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the estimate of 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# SRAM power for static IR analysis
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeregfile_128x64 = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.060, 0.060]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.060, 0.060]

# Triangle and node-result streams
[[timing.port]]
name = ["tri_in_*", "tri_out_*", "node_in_*", "node_out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shader core ports on the south edge
[[timing.port]]
name = ["launch_*", "result_*", "credit_*", "core_id*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# AXI4-Lite channels
[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_araddr*", "s_axi_arvalid", "s_axi_arready", "s_axi_r*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Sustained test rate of the workload run
[[goal]]
figure = "bench_cycles_per_test"
max = 5.0

# Outline fixed at RTL freeze: 3:2 at 52% starting utilization of the
# scan netlist gives a 229.824 x 154.440 um die (35,494 um2)
[[goal]]
figure = "die_area_um2"
max = 35500

# Hold kept inside the block for flat timing of a row, which reads hold
# inside a block 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.006
