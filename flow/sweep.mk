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
sweep-ci: $(R12_SRC)/.applied check-bench-faults
	$(SWEEP) --grid ci --design design.json --out $(SWEEP_DIR)/ci_r11
	$(SWEEP) --grid ci --design $(R12_SRC)/design.json --out $(SWEEP_DIR)/ci_r12
	@echo "sweep-ci: the bad case must pass at the design's clocks"
	$(SWEEP) --grid design --fault $(SWEEP_FAULT) --out $(SWEEP_DIR)/ci_fault_design
	@echo "sweep-ci: the bad case must fail the reduced grid"
	$(SWEEP) --grid ci --fault $(SWEEP_FAULT) --out $(SWEEP_DIR)/ci_fault; test $$? -eq 1
	@echo "sweep-ci: both releases passed, and the bad case passed at the design's clocks and failed the grid"

.PHONY: sweep sweep-ci

# Bad cases of the testbench's checks
# The window cases move one crossing by a flop, to one side of its window. The
# other two break what the read response holds and how many node results the
# block takes with dispatch stopped. Each must fail the bench at a point where
# the clocks drift. The cases of the idle flag apply to release 1.2's sources
# only.
BENCH_FAULTS_R11 := window_core_reset_late window_fabric_reset_early window_count_enable_late \
	window_snapshot_early window_status_late read_response_early batch_node_limit_off
BENCH_FAULTS_R12 := window_idle_late window_hit_late
FAULT_POINT := --grid ci --core 0.909 --fabric 2.1 --phase 0.77

check-bench-faults: $(R12_SRC)/.applied
	@for fault in $(BENCH_FAULTS_R11) $(BENCH_FAULTS_R12); do \
	    design=design.json; \
	    case " $(BENCH_FAULTS_R12) " in *" $$fault "*) design=$(R12_SRC)/design.json;; esac; \
	    echo "check-bench-faults: $$fault must fail"; \
	    $(SWEEP) $(FAULT_POINT) --design $$design --fault tests/cases/$$fault/fault.patch \
	        --out $(SWEEP_DIR)/faults/$$fault > $(SWEEP_DIR)/fault_$$fault.log 2>&1; \
	    status=$$?; \
	    grep -E "ERROR" $(SWEEP_DIR)/fault_$$fault.log | head -1; \
	    if [ $$status -ne 1 ]; then echo "check-bench-faults: $$fault gave exit $$status, expected 1"; exit 1; fi; \
	done
	@echo "check-bench-faults: every bad case failed the bench"

.PHONY: check-bench-faults
