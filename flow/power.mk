# Power split of a sign-off run

POWER_RUN ?= $(BUILD)/signoff/$(TOP)_1100
POWER_NAME = $(notdir $(patsubst %/,%,$(POWER_RUN)))
POWER_GRADE = $(if $(filter %_1100,$(POWER_NAME)),1100,1000)
POWER_DIR := $(BUILD)/power
POWER_CASE := tests/cases/power_split_bad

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

.PHONY: power-split check-power-split
