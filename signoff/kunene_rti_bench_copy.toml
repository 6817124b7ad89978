# Kunene-RTI function checks at 1,000 MHz on the testbench copy
# The locked testbench expects ID 0x4B520101, and the RTL reads the function
# revision 1.2. This configuration runs the same function checks on the copy
# that make bench-copy writes, in which only that constant is the RTL's, so
# that the bench, gate-level and mutant results stand while the locked
# bench's ID reads are pending. Run it with --only bench,coverage,mutants,gatesim
# after make bench-copy.
include = ["signoff/kunene_rti.limits.toml", "signoff/kunene_rti.common.toml"]
design = "build/bench/design.json"

# Modes
# The functional constraints take the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["flow/kunene_rti.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/kunene_rti.shift.sdc"]
