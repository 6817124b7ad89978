# Mutant 104 proofs
# Included by tools.mk

ifeq ($(TOP),)
$(error tools/mutant_proof.mk needs the Makefile's settings: make -f Makefile -f tools/mutant_proof.mk mutant-104)
endif

MUTANT_OUT ?= $(BUILD)/mutant_104
MUTANT_CASE := tests/cases/mutant_104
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
# The lane view compares only the frame control and axis_x in the phases that
# read it for a started test. The mutated register differs in frames that start
# no test, so the registers are left free, and the proof needs the invariant
# that busy[0] implies equal axis registers. The view's netlist is also proved
# against its own RTL, and the stuck-at-0 case must end in a counterexample.
mutant-104:
	@echo "mutant-104: sources of the mutant and of the stuck-at-0 case"
	scripts/mutant_104 --out $(MUTANT_OUT)/mutant
	scripts/mutant_104 --out $(MUTANT_OUT)/stuck_at_0 --mutation $(MUTANT_CASE)/stuck_at_0.sed
	mkdir -p $(MUTANT_OUT)/ref $(MUTANT_OUT)/net
	@echo "mutant-104: references of the lane views"
	gatesyn ref --top axis_view $(REF_LIBS) --threads $(SYNTH_THREADS) -o $(MUTANT_OUT)/ref/view_design.v \
	    $$(cat $(MUTANT_OUT)/mutant/view_design.f)
	gatesyn ref --top axis_view $(REF_LIBS) --threads $(SYNTH_THREADS) -o $(MUTANT_OUT)/ref/view_mutant.v \
	    $$(cat $(MUTANT_OUT)/mutant/view_mutant.f)
	@echo "mutant-104: netlists of the mutated lane views"
	gatesyn --top axis_view $(MUTANT_CELL_LIBS) --threads $(SYNTH_THREADS) --same-polarity \
	    -o $(MUTANT_OUT)/net/view_mutant.v $$(cat $(MUTANT_OUT)/mutant/view_mutant.f)
	gatesyn --top axis_view $(MUTANT_CELL_LIBS) --threads $(SYNTH_THREADS) --same-polarity \
	    -o $(MUTANT_OUT)/net/view_stuck_at_0.v $$(cat $(MUTANT_OUT)/stuck_at_0/view_mutant.f)
	@echo "mutant-104: writing the jobs"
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
	@echo "mutant-104: the mutated lane's axis reads against the design's"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config view_mutant.yaml
	@echo "mutant-104: the view's netlist against its own RTL"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config view_synthesis.yaml
	@echo "mutant-104: the stuck-at-0 case must give a counterexample"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config view_stuck_at_0.yaml; test $$? -eq 1
	@echo "mutant-104: passed, axis_x of the mutant equals the design's whenever a started test reads it"

# Compare the mutated block with the design, sequentially from reset
# Lane 0 takes the mutated lane and lane 1 the design's. An x of the reference
# may take any value, as in the netlist proofs, because synthesis uses that
# freedom. The checker gave no answer on this job (exit 2) within a budget of
# 30 minutes, so it is kept apart from mutant-104.
mutant-104-block:
	@echo "mutant-104-block: sources of the mutated block"
	scripts/mutant_104 --out $(MUTANT_OUT)/mutant
	mkdir -p $(MUTANT_OUT)/ref
	@echo "mutant-104-block: reference of the design"
	gatesyn ref --top $(TOP) $(REF_LIBS) --threads $(SYNTH_THREADS) -o $(MUTANT_OUT)/ref/design.v \
	    $$(cat $(MUTANT_OUT)/mutant/design.f)
	@echo "mutant-104-block: synthesis of the mutated block"
	DESIGN_TOP=$(TOP) SYNTH_DIR=$(MUTANT_OUT)/synth RTL_FILELIST=$(MUTANT_OUT)/mutant/mutant.f \
	SYNTH_UNITS="$(UNITS) test_lane_mutant" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FUNC=flow/kunene_rti.func.sdc \
	$(SYNTH) > $(MUTANT_OUT)/synth.log 2>&1
	@grep -h 'PROOF-001\|^synth:' $(MUTANT_OUT)/synth.log
	{ $(call MUTANT_JOB,block,ref/design.v,synth/$(TOP).v,$(TOP),$(MUTANT_BUDGET)); \
	  echo "golden_x: dont_care"; echo "clock: ['core_clk', 's_axi_aclk']"; echo "control_rule: off"; \
	  echo "reset: {core_rst_n: 0, s_axi_aresetn: 0}"; echo "reset_cycles: 32"; \
	  echo "$(MUTANT_LIBERTY)"; } > $(MUTANT_OUT)/block.yaml
	@echo "mutant-104-block: the mutated block against the design, budget $(MUTANT_BUDGET) s"
	cd $$(realpath $(MUTANT_OUT)) && eqcheck --config block.yaml
	@echo "mutant-104-block: passed"

.PHONY: mutant-104 mutant-104-block
