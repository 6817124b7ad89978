# Mutant proofs
# Included by tools.mk

ifeq ($(TOP),)
$(error tools/mutant_proof.mk needs the Makefile's settings: make -f Makefile -f tools/mutant_proof.mk mutant-104)
endif

# Surviving mutants of one test lane, each with its case folder
MUTANTS := 93 104
mutant_lane_93 := 1
mutant_axis_93 := axis_y
mutant_lane_104 := 0
mutant_axis_104 := axis_x

MUTANT_OUT ?= $(BUILD)/mutant_$*
MUTANT_CASE = tests/cases/mutant_$*
MUTANT_BUDGET ?= 1800
VIEW_BUDGET ?= 600

LIB_NLDM = $(PLATFORM_DIR)/lib/NLDM
MUTANT_LIBERTY = $(shell grep '^liberty_files:' tools/eqcheck.yaml | sed 's|@PLATFORM@|$(PLATFORM_DIR)|g')
MUTANT_CELL_LIBS = $(addprefix --lib $(LIB_NLDM)/asap7sc7p5t_,INVBUF_LVT_SS_nldm_220122.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	SEQ_LVT_SS_nldm_220123.lib)
REF_LIBS = --lib $(LIB_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	--lib $(LIB_NLDM)/fakeram7_64x256.lib --lib $(LIB_NLDM)/fakeregfile_128x64.lib

# Fill in a job: name, golden, candidate, top, budget
MUTANT_JOB = sed -e "s|@JOB@|$(1)|" -e "s|@GOLDEN@|$(2)|g" -e "s|@CANDIDATE@|$(3)|" -e "s|@TOP@|$(4)|g" \
	-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(5)|" tools/mutant_proof.yaml

# Prove the axis reads of the mutated lane equal to the design's
# The lane view compares only the frame control and the mutated axis register
# in the phases that read it for a started test. The register differs in
# frames that start no test, so the registers are left free, and the proof
# needs the invariant that busy[0] implies equal axis registers. The view's
# netlist is also proved against its own RTL, and the stuck-at-0 case must end
# in a counterexample. The view holds one test_lane with free inputs, so it
# stands for any lane of the block.
$(addprefix mutant-,$(MUTANTS)): mutant-%:
	@echo "$@: sources of the mutant and of the stuck-at-0 case, lane $(mutant_lane_$*), $(mutant_axis_$*)"
	scripts/mutant_lane --case $(MUTANT_CASE) --lane $(mutant_lane_$*) --out $(MUTANT_OUT)/mutant
	scripts/mutant_lane --case $(MUTANT_CASE) --lane $(mutant_lane_$*) --out $(MUTANT_OUT)/stuck_at_0 \
	    --mutation $(MUTANT_CASE)/stuck_at_0.sed
	mkdir -p $(MUTANT_OUT)/ref $(MUTANT_OUT)/net
	@echo "$@: references of the lane views"
	gatesyn ref --top axis_view $(REF_LIBS) --threads $(SYNTH_THREADS) -o $(MUTANT_OUT)/ref/view_design.v \
	    $$(cat $(MUTANT_OUT)/mutant/view_design.f)
	gatesyn ref --top axis_view $(REF_LIBS) --threads $(SYNTH_THREADS) -o $(MUTANT_OUT)/ref/view_mutant.v \
	    $$(cat $(MUTANT_OUT)/mutant/view_mutant.f)
	@echo "$@: netlists of the mutated lane views"
	gatesyn --top axis_view $(MUTANT_CELL_LIBS) --threads $(SYNTH_THREADS) --same-polarity \
	    -o $(MUTANT_OUT)/net/view_mutant.v $$(cat $(MUTANT_OUT)/mutant/view_mutant.f)
	gatesyn --top axis_view $(MUTANT_CELL_LIBS) --threads $(SYNTH_THREADS) --same-polarity \
	    -o $(MUTANT_OUT)/net/view_stuck_at_0.v $$(cat $(MUTANT_OUT)/stuck_at_0/view_mutant.f)
	@echo "$@: writing the jobs"
	for job in view_mutant view_synthesis view_stuck_at_0; do \
	    case $$job in \
	        view_mutant) golden=ref/view_design.v; candidate=net/view_mutant.v ;; \
	        view_synthesis) golden=ref/view_mutant.v; candidate=net/view_mutant.v ;; \
	        view_stuck_at_0) golden=ref/view_design.v; candidate=net/view_stuck_at_0.v ;; \
	    esac; \
	    { $(call MUTANT_JOB,$$job,$$golden,$$candidate,axis_view,$(VIEW_BUDGET)); \
	      echo "golden_x: free"; echo "clock: ['clk']"; echo "reset: {rst: 1}"; echo "reset_cycles: 2"; \
	      echo "$(MUTANT_LIBERTY)"; \
	    } > $(MUTANT_OUT)/$$job.yaml || exit 1; \
	done
	@echo "$@: the mutated lane's axis reads against the design's"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config view_mutant.yaml
	@echo "$@: the view's netlist against its own RTL"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config view_synthesis.yaml
	@echo "$@: the stuck-at-0 case must give a counterexample"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config view_stuck_at_0.yaml; test $$? -eq 1
	@echo "$@: passed, $(mutant_axis_$*) of the mutant equals the design's whenever a started test reads it"

# Run one of the proofs by number
mutant-proof:
	@test -n "$(filter $(MUTANT),$(MUTANTS))" || { echo "mutant-proof: MUTANT must be one of $(MUTANTS)"; exit 1; }
	$(MAKE) --no-print-directory mutant-$(MUTANT)

# Compare the mutated block with the design, sequentially from reset
# The mutated lane takes test_lane_mutant and the other lanes the design's. An
# x of the reference may take any value, as in the netlist proofs, because
# synthesis uses that freedom. The checker gave no answer on mutant 104's job
# (exit 2) within a budget of 30 minutes, so it is kept apart from the view.
$(addsuffix -block,$(addprefix mutant-,$(MUTANTS))): mutant-%-block:
	@test $(mutant_lane_$*) -lt $(LANES) || { echo "$@: lane $(mutant_lane_$*) is not built with LANES=$(LANES)"; exit 1; }
	@echo "$@: sources of the mutated block, lane $(mutant_lane_$*)"
	scripts/mutant_lane --case $(MUTANT_CASE) --lane $(mutant_lane_$*) --out $(MUTANT_OUT)/mutant
	mkdir -p $(MUTANT_OUT)/ref
	@echo "$@: reference of the design"
	gatesyn ref --top $(TOP) $(REF_LIBS) --threads $(SYNTH_THREADS) -o $(MUTANT_OUT)/ref/design.v \
	    $$(cat $(MUTANT_OUT)/mutant/design.f)
	@echo "$@: synthesis of the mutated block"
	DESIGN_TOP=$(TOP) SYNTH_DIR=$(MUTANT_OUT)/synth RTL_FILELIST=$(MUTANT_OUT)/mutant/mutant.f \
	SYNTH_UNITS="$(UNITS) test_lane_mutant" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FUNC=flow/kunene_rti.func.sdc \
	$(SYNTH) > $(MUTANT_OUT)/synth.log 2>&1
	@grep -h 'PROOF-001\|^synth:' $(MUTANT_OUT)/synth.log
	{ $(call MUTANT_JOB,block,ref/design.v,synth/$(TOP).v,$(TOP),$(MUTANT_BUDGET)); \
	  echo "golden_x: dont_care"; echo "clock: ['core_clk', 's_axi_aclk']"; echo "control_rule: off"; \
	  echo "reset: {core_rst_n: 0, s_axi_aresetn: 0}"; echo "reset_cycles: 32"; \
	  echo "$(MUTANT_LIBERTY)"; } > $(MUTANT_OUT)/block.yaml
	@echo "$@: the mutated block against the design, budget $(MUTANT_BUDGET) s"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config block.yaml
	@echo "$@: passed"

.PHONY: mutant-proof $(addprefix mutant-,$(MUTANTS)) $(addsuffix -block,$(addprefix mutant-,$(MUTANTS)))
