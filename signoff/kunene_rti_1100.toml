# Kunene-RTI sign-off at 1,100 MHz
include = ["signoff/kunene_rti_1100.limits.toml", "signoff/kunene_rti.common.toml"]
design = "design_1100.json"

# Modes
# The functional constraints take the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["flow/kunene_rti.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["flow/kunene_rti.shift.sdc"]
