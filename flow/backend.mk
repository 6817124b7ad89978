# Kunene-RTI layout after placement

FLOW_HOME ?= /opt/orfs/flow
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_128x64.sv
OWN := $(BUILD)/own

# Stage order
# Each stage opens the database of the one before and saves its own. The
# stamps of the front half cover these stages too.
BACKEND_STAGES := stitch cts route eco finish
input_stitch := $(BUILD)/place/$(TOP).odb
input_cts := $(BUILD)/stitch/$(TOP).odb
input_route := $(BUILD)/cts/$(TOP).odb
input_eco := $(BUILD)/route/$(TOP).odb
input_finish := $(BUILD)/eco/$(TOP).odb
input_views := $(BUILD)/finish/$(TOP).odb
script_stitch := flow/scan_stitch.tcl
script_cts := flow/cts.tcl
script_route := flow/route.tcl
script_eco := flow/eco.tcl
script_finish := flow/finish.tcl
script_views := flow/views.tcl

LAYOUT_ENV = LAYOUT_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME)

scan: $(BUILD)/stitch/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
finish: $(BUILD)/finish/$(TOP).odb

# Run a stage after placement
$(addprefix $(BUILD)/,$(addsuffix /$(TOP).odb,$(BACKEND_STAGES))): $(BUILD)/%/$(TOP).odb: $(BUILD)/stamps/%.sum
	@echo "$*: $(script_$*)"
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) $(script_$*) 2>&1 | tee $(BUILD)/$*/$*.log

# Write the abstract and the timing views
# Every timing view comes from a session of its own.
VIEW_LIBS := $(foreach corner,ss tt ff,$(BUILD)/views/$(TOP)_$(corner).lib)

$(BUILD)/views/$(TOP).lef: $(BUILD)/stamps/views.sum
	@echo "views: abstract"
	@mkdir -p $(@D)
	VIEW=lef $(LAYOUT_ENV) $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views/lef.log

$(VIEW_LIBS): $(BUILD)/views/$(TOP)_%.lib: $(BUILD)/stamps/views.sum
	@echo "views: $* corner"
	@mkdir -p $(@D)
	VIEW=$* $(LAYOUT_ENV) $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views/$*.log

# Collect the hand-off views
views: $(BUILD)/views/$(TOP).lef $(VIEW_LIBS)
	@mkdir -p $(BUILD)/handoff
	cp $(BUILD)/finish/$(TOP).gds $(BUILD)/finish/$(TOP).v $(BUILD)/finish/$(TOP).spef \
	    $(BUILD)/views/$(TOP).lef $(VIEW_LIBS) flow/$(TOP).func.sdc flow/$(TOP).shift.sdc $(BUILD)/handoff/
	@echo "views: hand-off set in $(BUILD)/handoff"

# Run the own post-layout checks
own-clock: $(BUILD)/finish/$(TOP).odb
	@echo "own-clock: insertion delay and SRAM clock lead"
	@mkdir -p $(OWN)
	$(LAYOUT_ENV) $(PNR) scripts/check_clock.tcl 2>&1 | tee $(OWN)/check_clock.log

own-floorplan: $(BUILD)/finish/$(TOP).odb
	@echo "own-floorplan: utilization, macros, pins, reserved tracks and scan chains of the routed layout"
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan $(BUILD)/scan/$(TOP).def --placed $(BUILD)/finish/$(TOP).def --lanes $(LANES)

own-vt: $(BUILD)/finish/$(TOP).odb
	@echo "own-vt: SLVT share"
	python3 scripts/check_vt.py $(BUILD)/finish/$(TOP).def

own-pins: $(BUILD)/finish/$(TOP).odb
	@echo "own-pins: stream pins and reserved M7 tracks"
	python3 scripts/check_pins_m7.py --def $(BUILD)/finish/$(TOP).def --tech-lef $(TECH_LEF) \
	    --settings flow/settings.tcl

own-scan: $(BUILD)/finish/$(TOP).odb
	@echo "own-scan: shift through every chain"
	scripts/scan_shift_sim --netlist $(BUILD)/finish/$(TOP).v --chains $(BUILD)/stitch/chains.tsv \
	    --platform $(PLATFORM_DIR) --models $(MACRO_MODELS) --out $(OWN)/scan_shift --jobs $(PNR_THREADS)

# The simulator command comes from the tools include as SIM_GATE, with
# {files} for the file list and {top} for the bench.
own-x-reset: $(BUILD)/finish/$(TOP).odb
	@echo "own-x-reset: control outputs after reset"
	@test -n '$(SIM_GATE)' || { echo "own-x-reset: FAIL SIM_GATE is not set"; exit 1; }
	scripts/check_x_reset --netlist $(BUILD)/finish/$(TOP).v --platform $(PLATFORM_DIR) \
	    --models $(MACRO_MODELS) --simulator '$(SIM_GATE)' --out $(OWN)/x_reset

# Show that each check fails on its bad input
own-bad-cases: $(BUILD)/finish/$(TOP).odb
	@mkdir -p $(OWN)/bad
	@echo "own-bad-cases: a clock source 400 ps late must fail"
	! CHECK_CLOCK_SDC=tests/cases/clock_late_source/late_source.sdc $(LAYOUT_ENV) \
	    $(PNR) scripts/check_clock.tcl > $(OWN)/bad/check_clock.log 2>&1
	@echo "own-bad-cases: two SLVT cells of three must fail"
	! python3 scripts/check_vt.py tests/cases/vt_over/cells.def
	@echo "own-bad-cases: a moved east pin and a wire on a reserved track must fail"
	sed -f tests/cases/pins_m7_bad/break_layout.sed $(BUILD)/finish/$(TOP).def > $(OWN)/bad/pins_m7.def
	! python3 scripts/check_pins_m7.py --def $(OWN)/bad/pins_m7.def --tech-lef $(TECH_LEF) \
	    --settings flow/settings.tcl
	@echo "own-bad-cases: a scan input taken off its chain in the routed layout must fail"
	sed -f tests/cases/scan_chain_cut_def/cut_chain.sed $(BUILD)/finish/$(TOP).def > $(OWN)/bad/chain_cut.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan $(BUILD)/scan/$(TOP).def --placed $(OWN)/bad/chain_cut.def --lanes $(LANES); \
	    test $$? -eq 1
	@echo "own-bad-cases: a cut chain must fail"
	! scripts/scan_shift_sim --netlist tests/cases/scan_chain_broken/netlist.v \
	    --chains tests/cases/scan_chain_broken/chains.tsv --platform $(PLATFORM_DIR) \
	    --out $(OWN)/bad/scan_shift --jobs $(PNR_THREADS)
	@echo "own-bad-cases: an output without reset must fail"
	@test -n '$(SIM_GATE)' || { echo "own-bad-cases: FAIL SIM_GATE is not set"; exit 1; }
	! scripts/check_x_reset --netlist tests/cases/x_reset_unknown/netlist.v --platform $(PLATFORM_DIR) \
	    --simulator '$(SIM_GATE)' --out $(OWN)/bad/x_reset
	@echo "own-bad-cases: every check failed on its bad input"

signoff-own: own-floorplan own-clock own-vt own-pins own-scan own-x-reset own-bad-cases

.PHONY: scan cts route eco finish views own-floorplan own-clock own-vt own-pins own-scan own-x-reset own-bad-cases \
	signoff-own
