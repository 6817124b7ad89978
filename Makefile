# Kunene-RTI build

TOP := kunene_rti
LANES ?= 2
BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
UNITS ?= stream_pipe node_queue tri_staging ray_store compactor dispatcher \
	test_lane recip_unit hit_update retire drain axi_regs

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

include tools/tools.mk

# Core period of the layout
# The layout is synthesized, placed and repaired at the 1,100 MHz grade's
# period, the tighter of the two; the 1,000 MHz grade signs off the same
# layout. The functional constraints read the period from the environment.
FLOW_PERIOD_PS ?= 909
export CORE_PERIOD_PS := $(FLOW_PERIOD_PS)

export BUILD_DIR := $(abspath $(BUILD))
export PLATFORM_DIR LANES

RTL_LIST ?= rtl/files.f
RTL_FILES := $(filter-out +% -%,$(shell grep -v -E '^\s*(//|\#|$$)' $(RTL_LIST) 2>/dev/null))
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/port_buffers.tcl flow/extract.tcl flow/kunene_rti.func.sdc $(SIGNOFF_DIR)/sdc.tcl

# Stage order
# Each layout stage opens the database of the one before and saves its own.
STAGES := floorplan pins pdn reserve scan place
input_floorplan := $(BUILD)/synth/$(TOP).v
input_pins := $(BUILD)/floorplan/$(TOP).odb
input_pdn := $(BUILD)/pins/$(TOP).odb
input_reserve := $(BUILD)/pdn/$(TOP).odb
input_scan := $(BUILD)/reserve/$(TOP).odb
input_place := $(BUILD)/scan/$(TOP).odb
script_floorplan := flow/floorplan.tcl
script_pins := flow/pins.tcl
table_pins := flow/edge_pins.tsv
script_pdn := flow/pdn.tcl
script_reserve := flow/m7_reserve.tcl
script_scan := flow/scan_swap.tcl
script_place := flow/place.tcl

all: place

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/scan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

# Stamp each stage by the content of its inputs
# A stamp is rewritten only when the sum of its inputs changes, so a stage
# reruns when a script, a setting or the stage before it changes, not when a
# file is merely touched.
$(BUILD)/stamps/synth.sum: tools/synth.tcl tools/tools.mk $(RTL_LIST) $(RTL_FILES) \
	flow/kunene_rti.func.sdc $(SIGNOFF_DIR)/sdc.tcl FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION) LANES=$(LANES) UNITS=$(UNITS) EFFORT=$(SYNTH_EFFORT) PERIOD=$(CORE_PERIOD_PS)"; \
	   sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/%.sum: $$(input_$$*) $$(script_$$*) $$(table_$$*) $$(hooks_$$*) $(LAYOUT_COMMON) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR_VERSION) LANES=$(LANES) PERIOD=$(CORE_PERIOD_PS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesize
$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth.sum
	@echo "synth: LANES=$(LANES)"
	@mkdir -p $(@D)
	DESIGN_TOP=$(TOP) SYNTH_DIR=$(BUILD_DIR)/synth RTL_FILELIST=$(RTL_LIST) \
	SYNTH_UNITS="$(UNITS)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FUNC=flow/kunene_rti.func.sdc \
	$(SYNTH) 2>&1 | tee $(BUILD)/synth/synth.log
	@cat $(BUILD)/synth/units.rpt

# Run a layout stage
$(addprefix $(BUILD)/,$(addsuffix /$(TOP).odb,$(STAGES))): $(BUILD)/%/$(TOP).odb: $(BUILD)/stamps/%.sum
	@echo "$*: $(script_$*)"
	@mkdir -p $(@D)
	$(PNR) $(script_$*) 2>&1 | tee $(BUILD)/$*/$*.log

# Stages from the scan chains to the hand-off views
include flow/backend.mk
include flow/sweep.mk
include flow/power.mk

# Check the floorplan and the scan targets
# The check must also fail, with its own verdict, on a floorplan that breaks
# each rule.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan $(BUILD)/scan/$(TOP).def --placed $(BUILD)/place/$(TOP).def --lanes $(LANES)
	@echo "check-floorplan: the bad case must fail"
	python3 scripts/check_floorplan.py --settings $(BAD_CASE)/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan $(BAD_CASE)/bad.def --placed $(BAD_CASE)/bad.def --lanes 2; test $$? -eq 1
	@echo "check-floorplan: passed"

# Estimate congestion by a global route
congestion: $(BUILD)/place/$(TOP).odb
	$(PNR) flow/route_estimate.tcl 2>&1 | tee $(BUILD)/place/route_estimate.log

# Check constraints, supplies and macros of the placed design
check-place: $(BUILD)/place/$(TOP).odb
	$(PNR) flow/check_place.tcl 2>&1 | tee $(BUILD)/place/check_place.log

$(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb ;

# Flow through placement with its checks
ci-flow: place check-place check-floorplan equiv-place

# Run the clock gating bench, then each bad case
# A bad case must fail every run with its own error line first (exit 1), not
# in any other way.
GATING := $(BUILD)/gating

check-gating:
	scripts/gating_bench --out $(GATING)/rtl --jobs $(PNR_THREADS)
	scripts/gating_bench --out $(GATING)/enable_on --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_enable_on/enable_on.sed --fault-file rtl/test_lane.sv \
	    --expect 'u_lane[0-9]\.u_clock_gate: gated clock rose in cycle [0-9]+ with no load outstanding'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/sram_open --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_sram_open/sram_open.sed --fault-file rtl/sram_64x256.sv \
	    --expect '_bank[0-9]\.u_clock_gate: gated clock rose in cycle [0-9]+ with \S+\.clk not enabled'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/sram_write_missed --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_sram_write_missed/sram_write_missed.sed --fault-file rtl/sram_64x256.sv \
	    --expect '_bank[0-9]\.u_clock_gate: missed an access in cycle [0-9]+, \S+\.clk enabled'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/read_gate_write --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_read_gate_write/read_gate_write.sed --fault-file rtl/regfile_128x64.sv \
	    --expect 'u_hit_bank[01]\.u_read_gate: missed an access in cycle [0-9]+, \S+\.rclk enabled'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/write_gate_read --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_write_gate_read/write_gate_read.sed --fault-file rtl/regfile_128x64.sv \
	    --expect 'u_hit_bank[01]\.u_write_gate: gated clock rose in cycle [0-9]+ with \S+\.wclk not enabled'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/sram_bypass --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_sram_bypass/sram_bypass.sed --fault-file rtl/sram_64x256.sv \
	    --expect '_bank[0-9]\.u_clock_gate: \S+\.clk rose in cycle [0-9]+ and the gate output did not'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/ray_ce_on --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_ray_ce_on/ray_ce_on.sed --fault-file rtl/ray_store.sv \
	    --expect 'u_ray_bank[0-3]\.u_clock_gate: gated clock rose in cycle [0-9]+ with no load outstanding'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/staging_ce_on --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_staging_ce_on/staging_ce_on.sed --fault-file rtl/tri_staging.sv \
	    --expect 'u_tri_bank[01]\.u_clock_gate: staging read in cycle [0-9]+ with no load outstanding'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/staging_read_writes --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_staging_read_writes/staging_read_writes.sed --fault-file rtl/tri_staging.sv \
	    --expect 'u_tri_bank[01]\.u_clock_gate: [0-9]+ staging writes by cycle [0-9]+ against [0-9]+ triangle beats'; \
	    test $$? -eq 1
	scripts/gating_bench --out $(GATING)/gate_renamed --jobs $(PNR_THREADS) \
	    --fault tests/cases/gating_gate_renamed/gate_renamed.sed --fault-file rtl/regfile_128x64.sv \
	    --expect '^clock gate u_hit_update\.u_hit_bank0\.u_write_gate found 0 times'; \
	    test $$? -eq 1
	@echo "check-gating: the bench passed and all ten bad cases failed with their own lines"

# Check the FP32 pipes on their own against the model
# Each bad case must end in mismatches (exit 1), not in any other failure.
FP_UNITS := $(BUILD)/fp_units

check-fp-units:
	scripts/fp_unit_bench --out $(FP_UNITS)/rtl --jobs $(PNR_THREADS)
	scripts/fp_unit_bench --out $(FP_UNITS)/shift_clamp_off --jobs $(PNR_THREADS) \
	    --fault tests/cases/fp_shift_clamp_off/clamp_off.sed; test $$? -eq 1
	scripts/fp_unit_bench --out $(FP_UNITS)/mul_sticky_short --jobs $(PNR_THREADS) \
	    --fault tests/cases/fp_mul_sticky_short/sticky_short.sed; test $$? -eq 1
	@echo "check-fp-units: the pipes passed and both bad cases gave mismatches"

# Check the node queue, the compactor, the dispatcher and the ray store on their own
# Each bad case must end in errors (exit 1), not in any other failure. A case
# with --expect must also show the error line of its own check.
CONTROL_UNITS := $(BUILD)/control_units

check-control-units:
	scripts/control_unit_bench --out $(CONTROL_UNITS)/rtl --jobs $(PNR_THREADS)
	scripts/control_unit_bench --out $(CONTROL_UNITS)/nq_count_bit2 --jobs $(PNR_THREADS) \
	    --fault tests/cases/nq_count_bit2/count_bit2.sed; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/nq_pop_empty --jobs $(PNR_THREADS) \
	    --fault tests/cases/nq_pop_empty/pop_empty.sed; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/compact_inactive_warp --jobs $(PNR_THREADS) \
	    --fault tests/cases/compact_inactive_warp/inactive_warp.sed \
	    --expect 'node result [0-9]+ of warp [0-7] taken with the warp not active'; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/dispatch_step_full --jobs $(PNR_THREADS) \
	    --fault tests/cases/dispatch_step_full/step_full.sed; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/dispatch_stepped_off --jobs $(PNR_THREADS) \
	    --fault tests/cases/dispatch_stepped_off/stepped_off.sed; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/dispatch_zero_count --jobs $(PNR_THREADS) \
	    --fault tests/cases/dispatch_zero_count/zero_count.sed \
	    --expect 'test of ray [0-9a-f]+ from slot [0-9]+ issued, expected ray'; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/launch_behind_held --jobs $(PNR_THREADS) \
	    --fault tests/cases/launch_behind_held/behind_held.sed \
	    --expect 'launch of warp [0-7] lane [0-9]+ taken at edge [0-9]+ behind a held launch'; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/launch_loading_term_off --jobs $(PNR_THREADS) \
	    --fault tests/cases/launch_loading_term_off/loading_term_off.sed \
	    --expect 'launch of warp [0-7] lane [0-9]+ taken at edge [0-9]+ behind a held launch'; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/launch_drain_unheld --jobs $(PNR_THREADS) \
	    --fault tests/cases/launch_drain_unheld/drain_unheld.sed \
	    --expect 'launch_ready high after edge [0-9]+ with a launch of warp [0-7] lane [0-9]+ held'; test $$? -eq 1
	scripts/control_unit_bench --out $(CONTROL_UNITS)/launch_drain_end_missed --jobs $(PNR_THREADS) \
	    --fault tests/cases/launch_drain_end_missed/drain_end_missed.sed \
	    --expect 'launch_ready 0 after edge [0-9]+, expected 1'; test $$? -eq 1
	@echo "check-control-units: the units passed and all ten bad cases gave errors"

# Check the sustained rate at one, two and three lanes
# Each lane count runs on a copy of the top with another LANES default. The
# bad case gives the retire table 16 entries at every lane count and must fail
# on the sparse figure of three lanes alone (exit 1).
LANES_DIR := $(BUILD)/lanes
LANES_JOBS ?= 4
LANES_CASE := tests/cases/lanes_tag_short/tag_short.sed
LANE_CHECK = scripts/lane_check --design design.json --jobs $(LANES_JOBS)

check-lanes:
	$(LANE_CHECK) --out $(LANES_DIR)/rtl
	@echo "check-lanes: the bad case must fail on the sparse figure of three lanes"
	@mkdir -p $(LANES_DIR)
	$(LANE_CHECK) --out $(LANES_DIR)/tag_short --fault $(LANES_CASE) 2>&1 | tee $(LANES_DIR)/tag_short.log; \
	    test $${PIPESTATUS[0]} -eq 1
	test "$$(grep -c '^lane_check: FAIL LANES=' $(LANES_DIR)/tag_short.log)" -eq 1
	grep -q -E '^lane_check: FAIL LANES=3 sparse_cycles_per_test [0-9.]+ above 3\.40$$' $(LANES_DIR)/tag_short.log
	@echo "check-lanes: passed, and the bad case failed on the sparse figure of three lanes"

# Check the register block's crossings to the core on their own
# The bad case must end in a culling mode that CTRL never held (exit 1).
CROSSING_UNITS := $(BUILD)/crossing_units

check-crossing-units:
	scripts/crossing_unit_bench --out $(CROSSING_UNITS)/rtl --jobs $(PNR_THREADS)
	scripts/crossing_unit_bench --out $(CROSSING_UNITS)/cull_mode_unfiltered --jobs $(PNR_THREADS) \
	    --fault tests/cases/cull_mode_unfiltered/unfiltered.sed \
	    --expect 'cull_mode [0-3] at core edge [0-9]+ after the change from [0-3] to [0-3] .*, neither the old nor the new value'; \
	    test $$? -eq 1
	@echo "check-crossing-units: the crossings passed and the bad case gave errors"

# Hold the two grades' design descriptions to the core period alone
# The bad case changes one bench run of the 1,100 MHz description and must
# fail with its own line.
GRADES := $(BUILD)/grades
GRADE_CASE := tests/cases/grade_plusargs_differ

check-grades:
	@mkdir -p $(GRADES)
	python3 scripts/check_grades.py design.json design_1100.json
	@echo "check-grades: a description whose bench runs differ must fail"
	sed -f $(GRADE_CASE)/plusargs.sed design_1100.json > $(GRADES)/plusargs_differ.json
	! cmp -s design_1100.json $(GRADES)/plusargs_differ.json
	python3 scripts/check_grades.py design.json $(GRADES)/plusargs_differ.json > $(GRADES)/plusargs_differ.log 2>&1; \
	    status=$$?; cat $(GRADES)/plusargs_differ.log; test $$status -eq 1
	grep -q "^check_grades: FAIL bench.plusargs\[[0-9]*\] differs" $(GRADES)/plusargs_differ.log
	@echo "check-grades: passed, and the bad case failed"

# Checks of every landing
# The README names this target as the test command.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	SIGNOFF_CHECKS=$(SIGNOFF_CHECKS) scripts/ci.sh

# Whole sign-off from the layout
# The layout and its own checks come first, then the sign-off at 1,100 MHz
# and at 1,000 MHz, each in its own folder. The second runs even when the
# first fails, so that both reports are kept. SIGNOFF_ARGS can add --record
# or --release.
SIGNOFF_ARGS ?=
SIGNOFF_LAYOUT := finish views signoff-own
GRADE_CONFIGS := $(TOP)_1100 $(TOP)

signoff: $(SIGNOFF_LAYOUT) sweep sweep-ci mutant-draws check-lanes
	status=0; \
	signoff run signoff/$(TOP)_1100.toml --out $(BUILD)/signoff/$(TOP)_1100 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Sign off one grade alone
signoff-1100: $(SIGNOFF_LAYOUT)
	signoff run signoff/$(TOP)_1100.toml --out $(BUILD)/signoff/$(TOP)_1100 $(SIGNOFF_ARGS)

signoff-1000: $(SIGNOFF_LAYOUT)
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_ARGS)

# Draw the mutants of both grades with other seeds
# The sign-off runs the default draw. These draws must meet the same bars.
MUTANT_SEEDS ?= 2 3
MUTANT_JOBS ?= 8

mutant-draws:
	status=0; \
	for seed in $(MUTANT_SEEDS); do \
	    for config in $(GRADE_CONFIGS); do \
	        echo "mutant-draws: $$config, seed $$seed"; \
	        signoff run signoff/$$config.toml --only mutants --seed $$seed -j $(MUTANT_JOBS) \
	            --out $(BUILD)/signoff/mutants_$${config}_seed$$seed | grep -E "survivor|^(PASS|FAIL) |^SIGNOFF"; \
	        test $${PIPESTATUS[0]} -eq 0 || status=1; \
	    done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: all synth floorplan place check-place check-floorplan check-gating check-fp-units check-control-units check-crossing-units check-lanes check-grades congestion ci-flow ci \
	signoff signoff-1100 signoff-1000 mutant-draws clean FORCE
