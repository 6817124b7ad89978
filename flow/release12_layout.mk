# Release 1.2 layout

R12 ?= $(BUILD)/r12
R12_SPARES_USED := $(R12)/finish/spares_used.tsv

# Stamp the metal fix by content
# The stamp rule of the layout stages covers it, with the release 1.1
# database as its input.
input_eco_layout := $(BUILD)/finish/$(TOP).odb
script_eco_layout := eco/status_flag.tcl $(wildcard eco/*.py) flow/$(TOP).shift.sdc

# Change the release 1.1 layout in metal
# The fix writes a scan chain table of its own only if its flops join the
# chains. Where it writes none, the chains are those of release 1.1.
$(R12)/finish/$(TOP).odb: $(BUILD)/stamps/eco_layout.sum
	@echo "eco-layout: eco/status_flag.tcl on $(input_eco_layout)"
	@mkdir -p $(@D) $(R12)/stitch
	rm -f $(R12)/stitch/chains.tsv $(R12_SPARES_USED)
	$(LAYOUT_ENV) $(PNR) eco/status_flag.tcl 2>&1 | tee $(@D)/eco_layout.log
	test -f $(R12_SPARES_USED)
	test -f $(R12)/stitch/chains.tsv || cp $(BUILD)/stitch/chains.tsv $(R12)/stitch/chains.tsv

$(addprefix $(R12)/finish/$(TOP).,def v spef gds) $(R12_SPARES_USED) $(R12)/stitch/chains.tsv: \
	$(R12)/finish/$(TOP).odb ;

eco-layout: $(R12)/finish/$(TOP).odb

# Copy the floorplan that the floorplan check compares with
$(R12)/scan/$(TOP).def: $(BUILD)/scan/$(TOP).odb
	@mkdir -p $(@D)
	cp $(BUILD)/scan/$(TOP).def $@

# Run release 1.1's rules on the changed layout
# The sub-make takes r12 as its build folder and holds the changed database
# as up to date, so it never rebuilds the flow there. The floorplan check
# reads the list of used spares from SPARES_USED.
R12_LAYOUT_MAKE = SPARES_USED=$(abspath $(R12_SPARES_USED)) $(MAKE) --no-print-directory \
	BUILD=$(R12) -o $(R12)/finish/$(TOP).odb
R12_LAYOUT := $(R12)/finish/$(TOP).odb $(R12)/scan/$(TOP).def $(R12)/stitch/chains.tsv

views-r12: $(R12_LAYOUT)
	$(R12_LAYOUT_MAKE) views

# Copy the committed part of the hand-off set into views/r12/
R12_VIEWS := $(patsubst $(HANDOFF)/%,$(R12)/handoff/%,$(COMMITTED_VIEWS))

update-views-r12: views-r12
	@mkdir -p views/r12
	cp $(R12_VIEWS) views/r12/
	@echo "update-views-r12: commit views/r12/ with the layout that built it"

own-r12: $(R12_LAYOUT)
	$(R12_LAYOUT_MAKE) signoff-own

# Check the spare cells against the list of used spares
# Each bad list must fail in the spare report and in the floorplan check's
# spare flop rule, each with its own verdict. The unused spares of the second
# list stand far from the register block and the dispatcher. Were the fix to
# take one after all, the list would name it twice and the case would stop
# with that verdict.
R12_SPARES := $(R12)/spares
R12_SPARE_REPORT = python3 scripts/spare_report.py --def $(R12)/finish/$(TOP).def $(SPARE_ARGS) \
	--rst $(R12_SPARES)/bad.rst --tsv $(R12_SPARES)/bad.tsv --spares-used
R12_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	--floorplan $(R12)/scan/$(TOP).def --placed $(R12)/finish/$(TOP).def --lanes $(LANES) --spares-used

runs-spares-r12: $(R12_LAYOUT)
	@mkdir -p $(R12_SPARES)
	@echo "runs-spares-r12: spare cells of the changed layout against $(R12_SPARES_USED)"
	python3 scripts/spare_report.py --def $(R12)/finish/$(TOP).def $(SPARE_ARGS) --spares-used $(R12_SPARES_USED) \
	    --rst $(R12_SPARES)/spares.rst --tsv $(R12_SPARES)/spares.tsv 2>&1 | tee $(R12_SPARES)/spares.log
	@echo "runs-spares-r12: a list that leaves out a used spare flop must fail"
	sed -f tests/cases/spare_used_left_out/leave_out_flop.sed $(R12_SPARES_USED) > $(R12_SPARES)/left_out.tsv
	! cmp -s $(R12_SPARES_USED) $(R12_SPARES)/left_out.tsv
	! $(R12_SPARE_REPORT) $(R12_SPARES)/left_out.tsv 2>&1 | tee $(R12_SPARES)/bad_left_out.log
	grep -q "FAIL unlisted spare .* off its tie net" $(R12_SPARES)/bad_left_out.log
	$(R12_FLOORPLAN) $(R12_SPARES)/left_out.tsv > $(R12_SPARES)/floorplan_left_out.log; test $$? -eq 1
	grep "^FAIL  spare flops .* 1 with an input not tied low" $(R12_SPARES)/floorplan_left_out.log
	@echo "runs-spares-r12: a list that names unused spares must fail"
	awk 1 $(R12_SPARES_USED) tests/cases/spare_used_unused/extra.tsv > $(R12_SPARES)/unused.tsv
	! $(R12_SPARE_REPORT) $(R12_SPARES)/unused.tsv 2>&1 | tee $(R12_SPARES)/bad_unused.log
	grep -q "FAIL listed spare spare_13_xor2_0 has every input still tied" $(R12_SPARES)/bad_unused.log
	$(R12_FLOORPLAN) $(R12_SPARES)/unused.tsv > $(R12_SPARES)/floorplan_unused.log; test $$? -eq 1
	grep "^FAIL  used spare flops .* 1 with D still tied" $(R12_SPARES)/floorplan_unused.log
	@echo "runs-spares-r12: a list that names no spare cell must fail"
	awk 1 $(R12_SPARES_USED) tests/cases/spare_used_unknown/extra.tsv > $(R12_SPARES)/unknown.tsv
	! $(R12_SPARE_REPORT) $(R12_SPARES)/unknown.tsv 2>&1 | tee $(R12_SPARES)/bad_unknown.log
	grep -q "FAIL no spare cell is named spare_54_nand2_0" $(R12_SPARES)/bad_unknown.log
	@echo "runs-spares-r12: every bad list failed"

signoff-own-r12: own-r12 runs-spares-r12

# Gather the figures of the run record
# The clock trees are timed on each release's sign-off parasitics, so this
# runs after make signoff.
R12_RECORD := $(R12)/record
TREE_TIMER = $(PNR)

runs-record-r12: $(R12_LAYOUT)
	@mkdir -p $(R12_RECORD)
	@echo "runs-record-r12: nets, wire, vias and spares of the change"
	python3 scripts/eco_figures.py --start $(BUILD)/finish/$(TOP).def --final $(R12)/finish/$(TOP).def \
	    --spares $(R12_SPARES_USED) --out $(R12_RECORD)/eco_figures.tsv 2>&1 | tee $(R12_RECORD)/eco_figures.log
	@echo "runs-record-r12: clock trees of both releases at SS and FF"
	for corner in SS FF; do \
	    TREE_CORNER=$$corner TREE_LAYOUT=$(BUILD)/finish/$(TOP).def \
	        TREE_SPEF=$(BUILD)/signoff/$(TOP)/parasitics/$$corner.spef TREE_OUT=$(R12_RECORD)/trees_r11_$$corner.tsv \
	        $(LAYOUT_ENV) $(TREE_TIMER) scripts/clock_trees.tcl > $(R12_RECORD)/trees_r11_$$corner.log 2>&1 || exit 1; \
	    TREE_CORNER=$$corner TREE_LAYOUT=$(R12)/finish/$(TOP).def \
	        TREE_SPEF=$(BUILD)/signoff/$(TOP)_r12/parasitics/$$corner.spef TREE_OUT=$(R12_RECORD)/trees_r12_$$corner.tsv \
	        $(LAYOUT_ENV) $(TREE_TIMER) scripts/clock_trees.tcl > $(R12_RECORD)/trees_r12_$$corner.log 2>&1 || exit 1; \
	done
	cat $(R12_RECORD)/trees_*.tsv

.PHONY: eco-layout views-r12 update-views-r12 own-r12 runs-spares-r12 signoff-own-r12 runs-record-r12
