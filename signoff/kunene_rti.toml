include = "signoff/kunene_rti.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kunene_rti.v"
def = "build/finish/kunene_rti.def"
gds = "build/finish/kunene_rti.gds"

# The kit ships no usable model of either macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
