# Kunene-RTI sign-off at 1,000 MHz
include = ["signoff/kunene_rti.limits.toml", "signoff/kunene_rti.common.toml"]
design = "design.json"

# Modes
# The functional constraints take the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["flow/kunene_rti.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/kunene_rti.shift.sdc"]
