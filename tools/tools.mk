# Team tools

# Thread counts
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 8

# Synthesis
SYNTH_EFFORT ?= medium
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)

# Place and route
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>&1 | head -1)

# Router commands of the layout scripts
# The layout scripts source this file for the few steps that take the
# router's own options.
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Equivalence
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real build folder and reads the netlists one level down.
EQUIV_BUDGET ?= 1800
EQUIV_DIR = $(realpath $(BUILD))
EQUIV_JOB = sed -e 's|@TOP@|$(TOP)|g' -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' \
	-e 's|@THREADS@|$(EQUIV_THREADS)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET)|g'

equiv: $(BUILD)/synth/$(TOP).v
	@echo "equiv: synthesized netlist against the RTL"
	$(EQUIV_JOB) -e 's|@NETLIST@|synth/$(TOP).v|' tools/eqcheck.yaml > $(EQUIV_DIR)/equiv_synth.yaml
	cd $(EQUIV_DIR) && eqcheck --config equiv_synth.yaml
	@echo "equiv: passed"

# Hold scan_en low for the placed netlist
# Its scan flops then load their functional inputs, as the RTL's registers do.
equiv-place: $(BUILD)/place/$(TOP).v $(BUILD)/synth/$(TOP).v
	@echo "equiv-place: placed netlist against the RTL"
	{ $(EQUIV_JOB) -e 's|@NETLIST@|place/$(TOP).v|' tools/eqcheck.yaml; echo "constants: {scan_en: 0}"; } \
	    > $(EQUIV_DIR)/equiv_place.yaml
	cd $(EQUIV_DIR) && eqcheck --config equiv_place.yaml
	@echo "equiv-place: passed"

.PHONY: equiv equiv-place

# Fail early where a team tool is missing
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: synthesis, layout, simulation and equivalence tools found"

.PHONY: tools-check

# Four-state simulation of the final netlist after reset
SIM_GATE = poppy sim -f {files} --top {top} --seed 1

# Cell models of the gate-level benches
# The scan shift simulation reads the command from the environment, with
# {libraries} for the Liberty files and {out} for the Verilog file.
export CELL_MODEL_WRITER = gatesyn -e 'read_liberty {libraries}' 'write_cell_models {out}'

# Compiler of the scan shift and clock gating benches
# The scripts read it from the environment and append Verilator's options.
export SIM_VERILATE = poppy verilate

# Proofs of mutant 104
include tools/mutant_proof.mk
