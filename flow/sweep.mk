# Clock ratio sweep on the RTL

SWEEP_JOBS ?= 8
SWEEP_TIMEOUT ?= 120
SWEEP_DIR := $(BUILD)/sweep
SWEEP_FAULT := tests/cases/snapshot_ack_pulse/ack_pulse.patch
SWEEP = scripts/clock_sweep --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT)

# Sweep both releases on the full grid
# Release 1.2 runs even when release 1.1 fails, so that both tables are kept.
sweep: $(R12_SRC)/.applied
	status=0; \
	$(SWEEP) --grid full --design design.json --out $(SWEEP_DIR)/r11 || status=1; \
	$(SWEEP) --grid full --design $(R12_SRC)/design.json --out $(SWEEP_DIR)/r12 || status=1; \
	exit $$status

# Sweep both releases on the reduced grid, then the bad case
# The bad case must pass at the design's clocks and fail the reduced grid
# with failing runs (exit 1), not with a sweep that could not run (exit 2).
sweep-ci: $(R12_SRC)/.applied
	$(SWEEP) --grid ci --design design.json --out $(SWEEP_DIR)/ci_r11
	$(SWEEP) --grid ci --design $(R12_SRC)/design.json --out $(SWEEP_DIR)/ci_r12
	@echo "sweep-ci: the bad case must pass at the design's clocks"
	$(SWEEP) --grid design --fault $(SWEEP_FAULT) --out $(SWEEP_DIR)/ci_fault_design
	@echo "sweep-ci: the bad case must fail the reduced grid"
	$(SWEEP) --grid ci --fault $(SWEEP_FAULT) --out $(SWEEP_DIR)/ci_fault; test $$? -eq 1
	@echo "sweep-ci: both releases passed, and the bad case passed at the design's clocks and failed the grid"

.PHONY: sweep sweep-ci
