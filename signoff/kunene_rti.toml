include = "signoff/kunene_rti.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kunene_rti.v"
def = "build/finish/kunene_rti.def"
gds = "build/finish/kunene_rti.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/kunene_rti.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kunene_rti.shift.sdc"]

# Port drivers and loads
# A stream output drives the abutted copy to the east, so its load is a port
# buffer and a few um of M6. The other ports cross a channel of about 50 um.
[[timing.port]]
name = ["tri_out_*", "node_out_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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
