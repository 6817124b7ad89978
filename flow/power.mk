# Power split of a sign-off run

POWER_RUN ?= $(BUILD)/signoff/$(TOP)_1100
POWER_NAME = $(notdir $(patsubst %/,%,$(POWER_RUN)))
POWER_GRADE = $(if $(filter %_1100,$(POWER_NAME)),1100,1000)
POWER_DIR := $(BUILD)/power
POWER_CASE := tests/cases/power_split_bad
POWER_BEFORE ?=
POWER_CLOCK_CASE := tests/cases/power_clock_bad

# Split one run's power by group, unit and macro
# Each run takes the fixed macro power of its own grade's limits.
power-split:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_split.py $(POWER_RUN) --limits signoff/$(POWER_NAME).limits.toml \
	    --rst $(POWER_DIR)/split_$(POWER_GRADE).rst

# Run the split on a truncated run
# The case keeps a few lines of the instance table, so its sum misses the
# report's total, and the script must stop on that rule with exit 1.
check-power-split:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_split.py $(POWER_CASE) --limits signoff/$(TOP)_1100.limits.toml \
	    > $(POWER_DIR)/split_bad.log 2>&1; status=$$?; cat $(POWER_DIR)/split_bad.log; test $$status -eq 1
	grep -q "^power_split: FAIL instance power .* report.json gives" $(POWER_DIR)/split_bad.log
	@echo "check-power-split: the truncated run failed on its sum"

# Compare the clock group of two runs by cell kind
# POWER_BEFORE names the earlier run, and each run reads its own parasitics.
power-clock:
	@test -n "$(POWER_BEFORE)" || { echo "power-clock: set POWER_BEFORE to the earlier run folder"; exit 1; }
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_split.py $(POWER_RUN) --clock-before $(POWER_BEFORE) \
	    --rst $(POWER_DIR)/clock_$(POWER_GRADE).rst

# Run the comparison on a clock group with a repair buffer in it
# A cell that fits no kind must stop the comparison with exit 1, before
# the missing activity and parasitics of the case are looked for. The case
# keeps each clock list as clocks.txt, which a run folder names clocks.log.
check-power-clock:
	@rm -rf $(POWER_DIR)/clock_case && mkdir -p $(POWER_DIR)
	cp -r $(POWER_CLOCK_CASE) $(POWER_DIR)/clock_case
	for side in before after; do mv $(POWER_DIR)/clock_case/$$side/power/clocks.txt $(POWER_DIR)/clock_case/$$side/power/clocks.log; done
	python3 scripts/power_split.py $(POWER_DIR)/clock_case/after --clock-before $(POWER_DIR)/clock_case/before \
	    > $(POWER_DIR)/clock_bad.log 2>&1; status=$$?; cat $(POWER_DIR)/clock_bad.log; test $$status -eq 1
	grep -q "^power_split: FAIL .*: clock cell rebuffer1421 (BUFx4_ASAP7_75t_L) fits no kind$$" $(POWER_DIR)/clock_bad.log
	@echo "check-power-clock: the repair buffer in the clock group failed the comparison"

.PHONY: power-split check-power-split power-clock check-power-clock
