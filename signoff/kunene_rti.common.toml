# Kunene-RTI sign-off settings of both grades
# Both grades sign off one layout, so every setting that follows the
# implementation stands here once.

[files]
synth = "build/synth/kunene_rti.v"
def = "build/finish/kunene_rti.def"
gds = "build/finish/kunene_rti.gds"

# Port drivers and loads
# A stream output drives the abutted copy to the east, so its load is the M6
# wire across that copy's macro column and its port buffer. The other ports
# cross a channel of about 50 um.
[[timing.port]]
name = ["tri_out_*", "node_out_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 13

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in functional mode
# They are idle there, and the constraints give them half a core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan ports in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# The kit ships no usable model of either macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = [
    "launch_data[238]", "launch_data[239]", "launch_data[240]", "launch_data[241]",
    "launch_data[242]", "launch_data[243]", "launch_data[244]", "launch_data[245]",
    "launch_data[246]", "launch_data[247]", "launch_data[248]", "launch_data[249]",
    "launch_data[250]", "launch_data[251]", "launch_data[252]", "launch_data[253]",
    "launch_data[254]", "launch_data[255]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
    "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[6]",
    "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
    "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
    "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
    "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
    "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "reserved ray bits, the AXI byte offset, and CTRL bits and strobes that hold no field"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

# The shift mode times scan_en, so the reset pins reach their synchronizers'
# first stages there too.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in shift the reset pins still reach only the first stage of their own two-flop synchronizer, which the tester holds while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.count_enable_q", "u_axi_regs.cull_mode_q", "u_axi_regs.dispatch_enable_q", "u_axi_regs.snapshot_req", "u_axi_regs.u_event_counters.snapshot_ack", "u_axi_regs.core_reset_state"]
reason = "control bits, the snapshot request and acknowledge, and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.idle_state"]
reason = "the idle flag, registered on core_clk and read by the fabric through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_regs.u_event_counters.snapshot"]
to = ["u_axi_regs.rdata_q"]
reason = "the snapshot holds still while the synchronized acknowledge is high, and the fabric loads it only then"

# Committed hand-off views
# make update-views copies them from the hand-off set that make views builds.
[[rebuilt]]
committed = "views/kunene_rti.lef"
built = "build/handoff/kunene_rti.lef"

[[rebuilt]]
committed = "views/kunene_rti_*.lib"
built = "build/handoff/kunene_rti_*.lib"

[[rebuilt]]
committed = "views/kunene_rti.*.sdc"
built = "build/handoff/kunene_rti.*.sdc"

# The 1,100 MHz grade's functional constraints
[[rebuilt]]
committed = "views/kunene_rti_1100.*.sdc"
built = "build/handoff/kunene_rti_1100.*.sdc"
