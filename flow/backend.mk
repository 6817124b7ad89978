# Kunene-RTI layout after placement

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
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
hooks_route := $(LAYOUT_HOOKS)
hooks_eco := $(LAYOUT_HOOKS)

LAYOUT_ENV = LAYOUT_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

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

# Grades
# Both grades sign off the one layout, each with a configuration of its own
# whose functional mode sets CORE_PERIOD_PS. The checks take each grade's
# period from there. The 1,000 MHz grade keeps the plain file names.
GRADES := 1100 1000
grade_config_1100 := signoff/$(TOP)_1100.toml
grade_config_1000 := signoff/$(TOP).toml
grade_stem_1100 := $(TOP)_1100
grade_stem_1000 := $(TOP)
grade_title_1100 := 1,100 MHz
grade_title_1000 := 1,000 MHz
CONFIG_PERIOD := python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
    print(*[mode.get("vars", {}).get("CORE_PERIOD_PS", "") for mode in config["mode"] if mode["name"] == "func"])'
grade_period_1100 := $(shell $(CONFIG_PERIOD) $(grade_config_1100))
grade_period_1000 := $(shell $(CONFIG_PERIOD) $(grade_config_1000))
GRADE_PERIODS := $(foreach grade,$(GRADES),$(grade_stem_$(grade)):$(grade_period_$(grade)))

# Stop a recipe where a configuration gives no period
CHECK_GRADES = @for grade in $(GRADE_PERIODS); do \
	    [[ $$grade =~ ^[a-z0-9_]+:[0-9.]+$$ ]] || { echo "$@: FAIL no core period for $${grade%%:*}"; exit 1; }; \
	done

# Write the abstract and the timing views
# Every timing view comes from a session of its own. One set of views serves
# both grades, timed at the 1,100 MHz grade's period.
VIEW_LIBS := $(foreach corner,ss tt ff,$(BUILD)/views/$(TOP)_$(corner).lib)
VIEW_PERIOD := $(grade_period_1100)

$(BUILD)/views/$(TOP).lef: $(BUILD)/stamps/views.sum
	@echo "views: abstract"
	@mkdir -p $(@D)
	VIEW=lef $(LAYOUT_ENV) $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views/lef.log

$(VIEW_LIBS): $(BUILD)/views/$(TOP)_%.lib: $(BUILD)/stamps/views.sum
	$(CHECK_GRADES)
	@echo "views: $* corner at $(VIEW_PERIOD) ps"
	@mkdir -p $(@D)
	VIEW=$* CORE_PERIOD_PS=$(VIEW_PERIOD) $(LAYOUT_ENV) $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views/$*.log

# Write the hand-off constraints
# The port budgets count from the clock arrival inside the block, which the
# flow resolves at each corner, so every grade, mode and corner gets a file of
# its own, each from a session of its own. The shift constraints read no core
# period, so one set serves both grades.
HANDOFF := $(BUILD)/handoff
handoff_func_sdcs = $(foreach corner,ss tt ff,$(HANDOFF)/$(grade_stem_$(1)).func.$(corner).sdc)
HANDOFF_SHIFT_SDCS := $(foreach corner,ss tt ff,$(HANDOFF)/$(TOP).shift.$(corner).sdc)
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(call handoff_func_sdcs,$(grade))) $(HANDOFF_SHIFT_SDCS)
input_handoff := $(BUILD)/finish/$(TOP).odb
script_handoff := flow/handoff_sdc.tcl flow/$(TOP).shift.sdc $(grade_config_1100) $(grade_config_1000)
HANDOFF_SESSION = HANDOFF_CORNER=$* $(LAYOUT_ENV) $(PNR) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD)/views/handoff.$(@F:.sdc=.log)

$(call handoff_func_sdcs,1100): $(HANDOFF)/$(grade_stem_1100).func.%.sdc: $(BUILD)/stamps/handoff.sum
	$(CHECK_GRADES)
	@echo "views: hand-off constraints func.$* of the $(grade_title_1100) grade"
	@mkdir -p $(@D) $(BUILD)/views
	HANDOFF_MODE=func HANDOFF_STEM=$(grade_stem_1100) HANDOFF_GRADE='$(grade_title_1100)' \
	    CORE_PERIOD_PS=$(grade_period_1100) $(HANDOFF_SESSION)

$(call handoff_func_sdcs,1000): $(HANDOFF)/$(grade_stem_1000).func.%.sdc: $(BUILD)/stamps/handoff.sum
	$(CHECK_GRADES)
	@echo "views: hand-off constraints func.$* of the $(grade_title_1000) grade"
	@mkdir -p $(@D) $(BUILD)/views
	HANDOFF_MODE=func HANDOFF_STEM=$(grade_stem_1000) HANDOFF_GRADE='$(grade_title_1000)' \
	    CORE_PERIOD_PS=$(grade_period_1000) $(HANDOFF_SESSION)

$(HANDOFF_SHIFT_SDCS): $(HANDOFF)/$(TOP).shift.%.sdc: $(BUILD)/stamps/handoff.sum
	@echo "views: hand-off constraints shift.$* of both grades"
	@mkdir -p $(@D) $(BUILD)/views
	HANDOFF_MODE=shift HANDOFF_STEM=$(TOP) $(HANDOFF_SESSION)

# Collect the hand-off views
# The abstract and the timing views get a first line that names their
# target in place of the router's, so that the committed copies under views/
# equal a fresh build.
VIEW_HEADER := Generated by make views (flow/views.tcl) from the routed layout. Do not edit.
LIB_HEADER := Generated by make views (flow/views.tcl) from the routed layout, timed with core_clk at \
    $(VIEW_PERIOD) ps, which serves both grades. Do not edit.
COMMITTED_VIEWS := $(HANDOFF)/$(TOP).lef $(foreach corner,ss tt ff,$(HANDOFF)/$(TOP)_$(corner).lib) $(HANDOFF_SDCS)

$(HANDOFF)/$(TOP).lef: $(BUILD)/views/$(TOP).lef
	@mkdir -p $(@D)
	{ echo "# $(VIEW_HEADER)"; sed '1{/^# generated-by/d}' $<; } > $@

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/views/$(TOP)_%.lib
	@mkdir -p $(@D)
	{ echo "/* $(LIB_HEADER) */"; sed '1{/^\/\* generated-by/d}' $<; } > $@

views: $(COMMITTED_VIEWS)
	cp $(BUILD)/finish/$(TOP).gds $(BUILD)/finish/$(TOP).v $(BUILD)/finish/$(TOP).spef $(HANDOFF)/
	@echo "views: hand-off set in $(HANDOFF)"

# Copy the committed part of the hand-off set into views/
update-views: views
	@mkdir -p views
	cp $(COMMITTED_VIEWS) views/
	@echo "update-views: commit views/ with the layout that built it"

# Run the own post-layout checks
own-clock: $(BUILD)/finish/$(TOP).odb
	@echo "own-clock: insertion delay, macro clock lead and slew, register file port skew"
	@mkdir -p $(OWN)
	$(LAYOUT_ENV) $(PNR) scripts/check_clock.tcl 2>&1 | tee $(OWN)/check_clock.log

own-floorplan: $(BUILD)/finish/$(TOP).odb
	@echo "own-floorplan: utilization, macros, pins, stream stages, reserved tracks and scan chains of the routed layout"
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan $(BUILD)/scan/$(TOP).def --placed $(BUILD)/finish/$(TOP).def --lanes $(LANES)

own-vt: $(BUILD)/finish/$(TOP).odb
	@echo "own-vt: SLVT share"
	python3 scripts/check_vt.py $(BUILD)/finish/$(TOP).def

own-pins: $(BUILD)/finish/$(TOP).odb
	@echo "own-pins: stream pins, north and south pin places and reserved M7 tracks"
	python3 scripts/check_pins_m7.py --def $(BUILD)/finish/$(TOP).def --tech-lef $(TECH_LEF) \
	    --settings flow/settings.tcl --edge-pins flow/edge_pins.tsv

own-scan: $(BUILD)/finish/$(TOP).odb
	@echo "own-scan: shift through every chain"
	scripts/scan_shift_sim --netlist $(BUILD)/finish/$(TOP).v --chains $(BUILD)/stitch/chains.tsv \
	    --platform $(PLATFORM_DIR) --models $(MACRO_MODELS) --out $(OWN)/scan_shift --jobs $(PNR_THREADS)

# Check the abstract against the routed layout
ABSTRACT_LAYOUT = --def $(BUILD)/finish/$(TOP).def --tech-lef $(TECH_LEF) --settings flow/settings.tcl

own-abstract: $(BUILD)/views/$(TOP).lef $(BUILD)/finish/$(TOP).odb
	@echo "own-abstract: pins, outline, supplies and reserved M7 tracks of the abstract"
	python3 scripts/check_abstract.py --lef $(BUILD)/views/$(TOP).lef $(ABSTRACT_LAYOUT)

# Compare the Liberty views with the extracted block
# The one set of views must match the block at the period of each grade.
own-liberty: $(BUILD)/finish/$(TOP).odb $(VIEW_LIBS)
	$(CHECK_GRADES)
	status=0; \
	for grade in $(GRADE_PERIODS); do \
	    echo "own-liberty: SS, TT and FF views against the extracted block, $${grade%%:*} at $${grade#*:} ps"; \
	    python3 scripts/check_liberty.py --router '$(PNR)' --build $(BUILD) --period $${grade#*:} \
	        --out $(OWN)/liberty/$${grade%%:*} || status=1; \
	done; \
	exit $$status

# Compare the port slacks under the hand-off and the flow constraints
own-handoff-sdc: views
	@echo "own-handoff-sdc: port slacks of the hand-off constraints against the flow's"
	@mkdir -p $(OWN)
	$(CHECK_GRADES)
	CHECK_GRADES='$(GRADE_PERIODS)' CHECK_TIMER='$(PNR)' $(LAYOUT_ENV) $(PNR) scripts/check_handoff_sdc.tcl 2>&1 \
	    | tee $(OWN)/check_handoff_sdc.log

# Check the stream output load against the stream inputs of the views
# Each grade's configuration adds its loads and its modes' constraints, read
# with the mode's variables.
STREAM_LOAD_SOURCES = --sdc $(HANDOFF_SDCS) --config $(grade_config_1100) --config $(grade_config_1000)

own-stream-load: $(VIEW_LIBS) views
	@echo "own-stream-load: stream output load against the stream input capacitance of the views"
	python3 scripts/check_stream_load.py $(STREAM_LOAD_SOURCES) $(VIEW_LIBS)

# Time the stream seam between two abutted copies
own-seam: $(VIEW_LIBS)
	$(CHECK_GRADES)
	@echo "own-seam: stream crossing between abutted copies on the timing views at each grade, and the clock skew it tolerates"
	tclsh scripts/seam_timing.tcl --build $(BUILD) --out $(OWN)/seam --timer '$(PNR)' --grades '$(GRADE_PERIODS)'

# Build a row of four copies from the hand-off views and check its seams
ROW_ARGS = --lef $(HANDOFF)/$(TOP).lef --settings flow/settings.tcl --platform $(PLATFORM_DIR) --copies 4 --jobs 4

own-row: views
	@echo "own-row: four abutted copies, their pins, grid, reserved M7 tracks and DRC at the seams"
	python3 scripts/build_row.py --gds $(HANDOFF)/$(TOP).gds --lef $(HANDOFF)/$(TOP).lef \
	    --tech-lef $(TECH_LEF) --copies 4 --out $(OWN)/row
	python3 scripts/check_row.py --def $(OWN)/row/$(TOP)_row.def --gds $(OWN)/row/$(TOP)_row.gds \
	    $(ROW_ARGS) --out $(OWN)/row/seams

# Time a row of four copies flat
# Each copy takes its clocks through a cluster branch of its own, so the
# copies share no clock path below the row's clock ports. The block and row
# sessions run four at a time on two threads each.
ROW_THREADS := 2
ROW_TIMER = $(subst -threads $(PNR_THREADS),-threads $(ROW_THREADS),$(PNR))
ROW_TIMING_ARGS = --build $(BUILD) --seam $(OWN)/seam/seam_timing.tsv --platform $(PLATFORM_DIR) \
    --timer '$(ROW_TIMER)' --grades '$(GRADE_PERIODS)' --jobs 4

own-row-timing: $(BUILD)/finish/$(TOP).odb own-seam
	$(CHECK_GRADES)
	@echo "own-row-timing: four copies timed flat on cluster clock branches, inside each copy and at the seams"
	tclsh scripts/row_timing.tcl $(ROW_TIMING_ARGS) --out $(OWN)/row_timing

# Draw the units and list the worst paths
# The router's timer reads some arcs up to 10 ps away from the open timer
# that sign-off uses, which reorders the lists, so OpenROAD times them from
# the routed DEF and the flow's SPEF.
PICTURE := $(BUILD)/picture
PYTHON_EXE ?= python3
WORST_ENV = WORST_LAYOUT=$(BUILD)/finish/$(TOP).def WORST_SPEF=$(BUILD)/finish/$(TOP).spef

runs-picture: $(BUILD)/finish/$(TOP).odb
	@mkdir -p $(PICTURE)
	@echo "runs-picture: cells by unit"
	$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD)/finish/$(TOP).def --lef-dir $(PLATFORM_DIR)/lef \
	    --out $(PICTURE)/units.png 2>&1 | tee $(PICTURE)/units.log
	@echo "runs-picture: ten worst setup paths at SS"
	WORST_CORNER=SS WORST_CHECK=setup WORST_COUNT=10 WORST_OUT=$(PICTURE)/setup_SS.tsv $(WORST_ENV) \
	    $(LAYOUT_ENV) openroad -threads $(PNR_THREADS) -no_splash -exit scripts/worst_paths.tcl 2>&1 | tee $(PICTURE)/setup_SS.log
	@echo "runs-picture: five worst hold paths at FF"
	WORST_CORNER=FF WORST_CHECK=hold WORST_COUNT=5 WORST_OUT=$(PICTURE)/hold_FF.tsv $(WORST_ENV) \
	    $(LAYOUT_ENV) openroad -threads $(PNR_THREADS) -no_splash -exit scripts/worst_paths.tcl 2>&1 | tee $(PICTURE)/hold_FF.log
	@echo "runs-picture: the enables of the ten macro clock gates, setup at SS"
	WORST_CORNER=SS WORST_CHECK=setup WORST_COUNT=10 WORST_OUT=$(PICTURE)/gate_enables_SS.tsv \
	    WORST_TO='*_bank*_gate.u_icg/ENA' $(WORST_ENV) \
	    $(LAYOUT_ENV) openroad -threads $(PNR_THREADS) -no_splash -exit scripts/worst_paths.tcl 2>&1 | tee $(PICTURE)/gate_enables_SS.log

# Measure the SRAM read buses and the hit bank ports
# The activity comes from the sign-off run of the build. Macro pin names
# hold from layout to layout, so another build's activity file serves too.
BUSES := $(BUILD)/buses
BUS_ACTIVITY ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl

runs-buses: $(BUILD)/finish/$(TOP).odb
	@mkdir -p $(BUSES)
	@echo "runs-buses: read buses and hit bank ports of the routed layout"
	BUS_DATABASE=$(BUILD)/finish/$(TOP).odb BUS_STAGE=routed \
	    BUS_SPEF_SS=$(BUILD)/finish/$(TOP).spef BUS_SPEF_TT=$(BUILD)/finish/$(TOP).spef \
	    BUS_ACTIVITY=$(BUS_ACTIVITY) BUS_OUT=$(BUSES)/routed.tsv \
	    $(LAYOUT_ENV) $(PNR) scripts/bus_figures.tcl 2>&1 | tee $(BUSES)/routed.log

# Place the build again with the lanes held to the centre
# A trial only: it writes its own folder and leaves the build as it was.
runs-trial-lanes: $(BUILD)/place/$(TOP).odb
	scripts/trial_lane_guide $(BUILD) $(BUILD)/trial_lanes '$(PNR)' $(BUS_ACTIVITY)

# Measure each unit's registers to the spare clusters
SPARES := $(BUILD)/spares
SPARE_ARGS = --lef-dir $(PLATFORM_DIR)/lef

runs-spares: $(BUILD)/finish/$(TOP).odb
	@mkdir -p $(SPARES)
	@echo "runs-spares: registers to the nearest spare cluster"
	python3 scripts/spare_report.py --def $(BUILD)/finish/$(TOP).def $(SPARE_ARGS) \
	    --rst $(SPARES)/spares.rst --tsv $(SPARES)/spares.tsv 2>&1 | tee $(SPARES)/spares.log
	@echo "runs-spares: a cluster without cells must fail"
	! python3 scripts/spare_report.py --def tests/cases/spare_missing/clusters.def $(SPARE_ARGS) \
	    --rst $(SPARES)/bad.rst --tsv $(SPARES)/bad.tsv 2>&1 | tee $(SPARES)/bad_cluster.log
	grep -q "FAIL cluster 02 has no cells" $(SPARES)/bad_cluster.log
	@echo "runs-spares: the layout with its spares renamed must fail"
	sed -f tests/cases/spare_missing/rename_spares.sed $(BUILD)/finish/$(TOP).def > $(SPARES)/renamed.def
	! python3 scripts/spare_report.py --def $(SPARES)/renamed.def $(SPARE_ARGS) \
	    --rst $(SPARES)/bad.rst --tsv $(SPARES)/bad.tsv 2>&1 | tee $(SPARES)/bad_renamed.log
	grep -q "FAIL no spare cells" $(SPARES)/bad_renamed.log

# Sort the hold cells by class with area, power and worst hold
# OpenROAD times the sessions on sign-off's parasitics and power, so this
# runs after make signoff.
HOLD_JOBS ?= 3

runs-hold: $(BUILD)/finish/$(TOP).odb
	@mkdir -p $(BUILD)/hold
	HOLD_JOBS=$(HOLD_JOBS) HOLD_TIMER='openroad -threads 2 -no_splash -exit' $(LAYOUT_ENV) \
	    $(PNR) scripts/hold_cells.tcl 2>&1 | tee $(BUILD)/hold/hold_cells.log

# Measure the port buffers of the delay-cell inputs with the hold cells
# PORT_BUFFER_BASE can name the build folder of another release, which is
# then measured on the same inputs. This runs after make signoff.
PORT_BUFFERS := $(BUILD)/port_buffers
PORT_BUFFER_BASE ?=
PORT_BUFFER_ARGS = --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef
PORT_BUFFER_LAYOUT = $(BUILD)/finish/$(TOP).def $(BUILD)/signoff/$(TOP)/power/instances.tsv

runs-port-buffers: $(BUILD)/finish/$(TOP).odb
	@mkdir -p $(PORT_BUFFERS)
	@echo "runs-port-buffers: port buffers, hold cells and the cells behind them"
	python3 scripts/port_buffers.py $(PORT_BUFFER_ARGS) \
	    $(if $(PORT_BUFFER_BASE),--layout base $(PORT_BUFFER_BASE)/finish/$(TOP).def \
	    $(PORT_BUFFER_BASE)/signoff/$(TOP)/power/instances.tsv) \
	    --layout build $(PORT_BUFFER_LAYOUT) --out $(PORT_BUFFERS)/port_buffers.rpt 2>&1 \
	    | tee $(PORT_BUFFERS)/port_buffers.log
	@echo "runs-port-buffers: a layout with one input taken off its port buffer must fail"
	sed -f tests/cases/port_buffer_cut/cut_buffer.sed $(BUILD)/finish/$(TOP).def > $(PORT_BUFFERS)/cut.def
	! python3 scripts/port_buffers.py $(PORT_BUFFER_ARGS) --layout build $(PORT_BUFFER_LAYOUT) \
	    --layout cut $(PORT_BUFFERS)/cut.def $(BUILD)/signoff/$(TOP)/power/instances.tsv \
	    --out $(PORT_BUFFERS)/bad.rpt 2>&1 | tee $(PORT_BUFFERS)/bad_cut.log
	grep -q "FAIL cut: tri_in_data\[5\] drives 0 cells" $(PORT_BUFFERS)/bad_cut.log
	rm -f $(PORT_BUFFERS)/cut.def

.PHONY: runs-port-buffers

# The simulator command comes from the tools include as SIM_GATE, with
# {files} for the file list and {top} for the bench.
own-x-reset: $(BUILD)/finish/$(TOP).odb
	@echo "own-x-reset: control outputs after reset"
	@test -n '$(SIM_GATE)' || { echo "own-x-reset: FAIL SIM_GATE is not set"; exit 1; }
	scripts/check_x_reset --netlist $(BUILD)/finish/$(TOP).v --platform $(PLATFORM_DIR) \
	    --models $(MACRO_MODELS) --simulator '$(SIM_GATE)' --out $(OWN)/x_reset

# Show that each check fails on its bad input
own-bad-cases: $(BUILD)/finish/$(TOP).odb $(BUILD)/views/$(TOP).lef $(VIEW_LIBS) views own-seam
	@mkdir -p $(OWN)/bad
	$(CHECK_GRADES)
	@echo "own-bad-cases: a clock source 400 ps late must fail"
	! CHECK_CLOCK_SDC=tests/cases/clock_late_source/late_source.sdc $(LAYOUT_ENV) \
	    $(PNR) scripts/check_clock.tcl > $(OWN)/bad/check_clock.log 2>&1
	grep -q "^check_clock: FAIL insertion delay over the limit" $(OWN)/bad/check_clock.log
	@echo "own-bad-cases: a macro clock gate of 150 ps must fail the lead"
	! CHECK_CLOCK_SDC=tests/cases/clock_gate_late/gate_late.sdc $(LAYOUT_ENV) \
	    $(PNR) scripts/check_clock.tcl > $(OWN)/bad/check_clock_gate_late.log 2>&1
	grep -q "^check_clock: FAIL lead at u_ray_store.u_ray_bank0.u_macro/clk$$" $(OWN)/bad/check_clock_gate_late.log
	@echo "own-bad-cases: a 100 ps transition at a macro clock pin must fail the slew"
	! CHECK_CLOCK_SDC=tests/cases/clock_pin_slow_slew/pin_slew.sdc $(LAYOUT_ENV) \
	    $(PNR) scripts/check_clock.tcl > $(OWN)/bad/check_clock_slew.log 2>&1
	grep -q "^check_clock: FAIL slew at u_tri_staging.u_tri_bank1.u_macro/clk$$" $(OWN)/bad/check_clock_slew.log
	@echo "own-bad-cases: a register file write gate 10 ps late must fail the port skew"
	! CHECK_CLOCK_SDC=tests/cases/clock_file_skew/write_gate_late.sdc $(LAYOUT_ENV) \
	    $(PNR) scripts/check_clock.tcl > $(OWN)/bad/check_clock_skew.log 2>&1
	grep -q "^check_clock: FAIL skew between the ports of u_hit_update.u_hit_bank0.u_macro$$" \
	    $(OWN)/bad/check_clock_skew.log
	@echo "own-bad-cases: two SLVT cells of three must fail"
	! python3 scripts/check_vt.py tests/cases/vt_over/cells.def
	@echo "own-bad-cases: a moved east pin and a wire on a reserved track must fail"
	sed -f tests/cases/pins_m7_bad/break_layout.sed $(BUILD)/finish/$(TOP).def > $(OWN)/bad/pins_m7.def
	! python3 scripts/check_pins_m7.py --def $(OWN)/bad/pins_m7.def --tech-lef $(TECH_LEF) \
	    --settings flow/settings.tcl --edge-pins flow/edge_pins.tsv
	@echo "own-bad-cases: a south pin moved 60 um west must fail"
	sed -f tests/cases/edge_pin_moved/move_pin.sed $(BUILD)/finish/$(TOP).def > $(OWN)/bad/edge_pin.def
	! python3 scripts/check_pins_m7.py --def $(OWN)/bad/edge_pin.def --tech-lef $(TECH_LEF) \
	    --settings flow/settings.tcl --edge-pins flow/edge_pins.tsv > $(OWN)/bad/edge_pin.log
	grep -q "^check_pins_m7: FAIL launch_valid at " $(OWN)/bad/edge_pin.log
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
	@echo "own-bad-cases: an abstract with a moved east pin must fail"
	sed -f tests/cases/abstract_bad/moved_pin.sed $(BUILD)/views/$(TOP).lef > $(OWN)/bad/moved_pin.lef
	! python3 scripts/check_abstract.py --lef $(OWN)/bad/moved_pin.lef $(ABSTRACT_LAYOUT) | tee $(OWN)/bad/moved_pin.log
	grep -q "^check_abstract: pins: FAIL" $(OWN)/bad/moved_pin.log
	@echo "own-bad-cases: an abstract with an obstruction on a reserved M7 track must fail"
	sed -f tests/cases/abstract_bad/reserved_track.sed $(BUILD)/views/$(TOP).lef > $(OWN)/bad/reserved_track.lef
	! python3 scripts/check_abstract.py --lef $(OWN)/bad/reserved_track.lef $(ABSTRACT_LAYOUT) | tee $(OWN)/bad/reserved_track.log
	grep -q "^check_abstract: reserved tracks: FAIL" $(OWN)/bad/reserved_track.log
	@echo "own-bad-cases: a view with one setup arc moved by 15 ps must fail"
	python3 tests/cases/liberty_arc_moved/move_arc.py $(BUILD)/views/$(TOP)_ss.lib $(OWN)/bad/liberty_moved_ss.lib
	! python3 scripts/check_liberty.py --router '$(PNR)' --build $(BUILD) --corners ss --period $(VIEW_PERIOD) \
	    --view ss=$(OWN)/bad/liberty_moved_ss.lib --out $(OWN)/bad/liberty | tee $(OWN)/bad/check_liberty.log
	grep -q "FAIL ss constraints: launch_valid setup_" $(OWN)/bad/check_liberty.log
	@echo "own-bad-cases: a hand-off constraint of each grade with one input delay changed must fail"
	@mkdir -p $(OWN)/bad/handoff_sdc
	for stem in $(grade_stem_1100) $(grade_stem_1000); do \
	    sed -f tests/cases/handoff_sdc_changed/drop_arrival.sed $(HANDOFF)/$$stem.func.ss.sdc \
	        > $(OWN)/bad/handoff_sdc/$$stem.func.ss.sdc || exit 1; \
	    ! cmp -s $(HANDOFF)/$$stem.func.ss.sdc $(OWN)/bad/handoff_sdc/$$stem.func.ss.sdc || exit 1; \
	done
	CHECK_MODES=func CHECK_CORNERS=ss CHECK_GRADES='$(GRADE_PERIODS)' HANDOFF_SDC_DIR=$(OWN)/bad/handoff_sdc \
	    CHECK_OUT=$(OWN)/bad/handoff_sdc CHECK_TIMER='$(PNR)' $(LAYOUT_ENV) $(PNR) scripts/check_handoff_sdc.tcl \
	    > $(OWN)/bad/check_handoff_sdc.log 2>&1; \
	    test $$? -eq 2
	grep -q "^check_handoff_sdc: FAIL $(grade_stem_1100).func.ss .* setup differs by" $(OWN)/bad/check_handoff_sdc.log
	grep -q "^check_handoff_sdc: FAIL $(grade_stem_1000).func.ss .* setup differs by" $(OWN)/bad/check_handoff_sdc.log
	@echo "own-bad-cases: a hand-off constraint that reads the core period from the environment must fail"
	@mkdir -p $(OWN)/bad/handoff_sdc_period
	sed -f tests/cases/handoff_sdc_changed/read_period.sed $(HANDOFF)/$(grade_stem_1100).func.ss.sdc \
	    > $(OWN)/bad/handoff_sdc_period/$(grade_stem_1100).func.ss.sdc
	! cmp -s $(HANDOFF)/$(grade_stem_1100).func.ss.sdc $(OWN)/bad/handoff_sdc_period/$(grade_stem_1100).func.ss.sdc
	! CHECK_MODES=func CHECK_CORNERS=ss CHECK_GRADES='$(grade_stem_1100):$(grade_period_1100)' \
	    HANDOFF_SDC_DIR=$(OWN)/bad/handoff_sdc_period CHECK_OUT=$(OWN)/bad/handoff_sdc_period CHECK_TIMER='$(PNR)' \
	    $(LAYOUT_ENV) $(PNR) scripts/check_handoff_sdc.tcl > $(OWN)/bad/check_handoff_sdc_period.log 2>&1
	grep -q "does not stand alone" $(OWN)/bad/check_handoff_sdc_period.log
	@echo "own-bad-cases: a row with one copy a site out of place must fail"
	python3 scripts/build_row.py --gds $(HANDOFF)/$(TOP).gds --lef $(HANDOFF)/$(TOP).lef \
	    --tech-lef $(TECH_LEF) $$(grep -v '^#' tests/cases/row_shifted/build_row.args) --out $(OWN)/bad/row
	! python3 scripts/check_row.py --def $(OWN)/bad/row/$(TOP)_row.def --gds $(OWN)/bad/row/$(TOP)_row.gds \
	    $(ROW_ARGS) --out $(OWN)/bad/row/seams | tee $(OWN)/bad/row.log
	grep -q "stream pin pairs miss" $(OWN)/bad/row.log
	@echo "own-bad-cases: a stream stage register and a port buffer moved off their strips must fail"
	sed -f tests/cases/stream_stage_moved/move_stage.sed $(BUILD)/finish/$(TOP).def > $(OWN)/bad/stage_moved.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan $(BUILD)/scan/$(TOP).def --placed $(OWN)/bad/stage_moved.def --lanes $(LANES) \
	    > $(OWN)/bad/stage_moved.log; test $$? -eq 1
	grep "^FAIL  stream stage east .* 1 off: tri_out_q\[5\] " $(OWN)/bad/stage_moved.log
	grep "^FAIL  port buffers west .* 1 off: input345 of tri_in_data\[100\] " $(OWN)/bad/stage_moved.log
	@echo "own-bad-cases: a node stream output 750 ps late must fail setup at the seam"
	tclsh tests/cases/seam_late_output/late_output.tcl $(BUILD)/views/$(TOP)_ss.lib $(OWN)/bad/seam_late_ss.lib
	tclsh scripts/seam_timing.tcl --build $(BUILD) --corners ss --view ss=$(OWN)/bad/seam_late_ss.lib \
	    --out $(OWN)/bad/seam --timer '$(PNR)' --grades '$(GRADE_PERIODS)' > $(OWN)/bad/seam.log 2>&1; test $$? -eq 1
	grep "^seam_timing: FAIL $(grade_period_1100) ps SS node setup -" $(OWN)/bad/seam.log
	grep "^seam_timing: FAIL $(grade_period_1100) ps SS node output side takes" $(OWN)/bad/seam.log
	grep "^seam_timing: FAIL $(grade_period_1000) ps SS node setup -" $(OWN)/bad/seam.log
	@echo "own-bad-cases: a view with one stream input 1 fF above the stream output load must fail"
	python3 tests/cases/stream_load_over/raise_stream_pin.py --sdc flow/$(TOP).func.sdc --pin 'tri_in_data[200]' \
	    --below $(OWN)/bad/stream_load_below_ss.lib --over $(OWN)/bad/stream_load_over_ss.lib $(BUILD)/views/$(TOP)_ss.lib
	python3 scripts/check_stream_load.py $(STREAM_LOAD_SOURCES) $(OWN)/bad/stream_load_below_ss.lib
	python3 scripts/check_stream_load.py $(STREAM_LOAD_SOURCES) $(OWN)/bad/stream_load_over_ss.lib \
	    | tee $(OWN)/bad/stream_load_over.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "1 of 418 stream inputs above" $(OWN)/bad/stream_load_over.log
	@echo "own-bad-cases: a shift constraint that loads tri_out_valid apart must fail"
	cat flow/$(TOP).shift.sdc tests/cases/stream_load_over/heavy_valid.sdc > $(OWN)/bad/stream_load_shift.sdc
	python3 scripts/check_stream_load.py --sdc $(OWN)/bad/stream_load_shift.sdc \
	    --config $(grade_config_1100) $(OWN)/bad/stream_load_below_ss.lib | tee $(OWN)/bad/stream_load_disagree.log; \
	    test $${PIPESTATUS[0]} -eq 1
	grep -q "sources disagree: tri_out_valid" $(OWN)/bad/stream_load_disagree.log
	@echo "own-bad-cases: a copy whose clock branch comes 4 ps late must fail the row timing"
	tclsh scripts/row_timing.tcl $(ROW_TIMING_ARGS) --corners FF --arguments tests/cases/row_branch_late/row_timing.args \
	    --out $(OWN)/bad/row_timing > $(OWN)/bad/row_timing.log 2>&1; test $$? -eq 1
	grep "^row_timing: FAIL func $(grade_period_1100) FF core_clk branch of copy 2 arrives +[0-9.]* ps late off the model" \
	    $(OWN)/bad/row_timing.log
	grep "^row_timing: FAIL $(grade_stem_1100) FF triangle hold: seam copy 1 to 2 is [0-9.]* ps under" $(OWN)/bad/row_timing.log
	@echo "own-bad-cases: every check failed on its bad input"

signoff-own: own-floorplan own-clock own-vt own-pins own-scan own-x-reset own-abstract own-liberty \
	own-handoff-sdc own-stream-load own-seam own-row own-row-timing own-bad-cases

.PHONY: scan cts route eco finish views update-views runs-picture runs-buses runs-trial-lanes runs-spares runs-hold own-abstract own-liberty own-handoff-sdc own-stream-load own-seam own-row own-row-timing own-floorplan own-clock own-vt own-pins own-scan own-x-reset own-bad-cases \
	signoff-own
