# Clock ratio sweep on the RTL

SWEEP_JOBS ?= 8
SWEEP_TIMEOUT ?= 120
SWEEP_DIR := $(BUILD)/sweep
SWEEP_FAULT := tests/cases/snapshot_ack_pulse/ack_pulse.patch
SWEEP = scripts/clock_sweep --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT)

# Sweep the full grid
sweep:
	$(SWEEP) --grid full --design design.json --out $(SWEEP_DIR)/full

# Sweep the reduced grid, then the bad case
# The bad case must pass at the design's clocks and fail the reduced grid
# with failing runs (exit 1), not with a sweep that could not run (exit 2).
sweep-ci: check-bench-faults
	$(SWEEP) --grid ci --design design.json --out $(SWEEP_DIR)/ci
	@echo "sweep-ci: the bad case must pass at the design's clocks"
	$(SWEEP) --grid design --fault $(SWEEP_FAULT) --out $(SWEEP_DIR)/ci_fault_design
	@echo "sweep-ci: the bad case must fail the reduced grid"
	$(SWEEP) --grid ci --fault $(SWEEP_FAULT) --out $(SWEEP_DIR)/ci_fault; test $$? -eq 1
	@echo "sweep-ci: the design passed, and the bad case passed at the design's clocks and failed the grid"

.PHONY: sweep sweep-ci

# Bad cases of the testbench's checks
# The window cases move one crossing by a flop, to one side of its window. Two
# others break what the read response holds and how many node results the
# block takes with dispatch stopped. Each must fail the bench at a point where
# the clocks drift, and print the error line of its own check. The table also
# holds two bad inputs of this check, a patch that changes no logic and a case
# with another case's error line, and the check must reject both.
BENCH_FAULTS := tests/cases/bench_faults.tsv
FAULT_DIR := $(SWEEP_DIR)/faults
FAULT_POINT := --grid ci --core 0.909 --fabric 2.1 --phase 0.77

check-bench-faults:
	@mkdir -p $(FAULT_DIR)
	@test -s $(BENCH_FAULTS) || { echo "check-bench-faults: FAIL $(BENCH_FAULTS) is missing or empty"; exit 1; }
	@rows=0; cases=0; bad_inputs=0; problems=(); \
	while IFS=$$'\t' read -r name patch error verdict; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    rows=$$((rows + 1)); \
	    if [ -z "$$verdict" ]; then problems+=("$$name has no verdict column"); continue; fi; \
	    log=$(FAULT_DIR)/$$name.log; \
	    rm -f $$log; \
	    echo "check-bench-faults: $$name, verdict $$verdict expected"; \
	    $(SWEEP) $(FAULT_POINT) --design design.json --fault "$$patch" --expect "$$error" \
	        --out $(FAULT_DIR)/$$name > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    if [ ! -s $$log ]; then \
	        problems+=("$$name wrote no log"); \
	        continue; \
	    fi; \
	    given=$$(grep -E "^clock_sweep: (PASS|FAIL) fault" $$log | tail -n 1); \
	    echo "  $${given:-no verdict, last line: $$(tail -n 1 $$log)}"; \
	    case "$$verdict" in \
	        PASS) want_status=0;; \
	        *) want_status=1;; \
	    esac; \
	    if [ $$status -ne $$want_status ] || [[ "$$given" != "clock_sweep: $$verdict"* ]]; then \
	        problems+=("$$name gave exit $$status and '$${given:-no verdict}', expected exit $$want_status and '$$verdict'"); \
	    elif [ "$$verdict" = PASS ]; then \
	        cases=$$((cases + 1)); \
	    else \
	        bad_inputs=$$((bad_inputs + 1)); \
	    fi; \
	done < $(BENCH_FAULTS); \
	for problem in "$${problems[@]}"; do echo "check-bench-faults: FAIL $$problem"; done; \
	if [ $${#problems[@]} -ne 0 ] || [ $$cases -eq 0 ]; then \
	    echo "check-bench-faults: FAIL $${#problems[@]} of $$rows rows of $(BENCH_FAULTS) gave the wrong verdict, $$cases bad cases caught"; \
	    exit 1; \
	fi; \
	echo "check-bench-faults: PASS $$cases bad cases failed the bench with their own error lines, and the check rejected $$bad_inputs bad inputs"

.PHONY: check-bench-faults
