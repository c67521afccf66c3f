POWER_SIGNOFF_DIR ?= build/signoff/cpr_engine
POWER_LIMITS := signoff/cpr_engine.limits.toml
POWER_OUT ?= build/power/$(notdir $(patsubst %/,%,$(POWER_SIGNOFF_DIR)))
POWER_BAD_CASE := tests/cases/power_by_unit_short_row
POWER_BAD_LOG := build/power/short_row.log

# The register groups need the pin activity of the power run. A later sign-off empties its folder, so
# the groups are left out when the file is gone.
POWER_ACTIVITY ?= $(wildcard $(POWER_SIGNOFF_DIR)/activity/activity.tcl)

# $(call power_by_unit,SIGNOFF_DIR,ACTIVITY)
power_by_unit = python3 scripts/power_by_unit.py $(1) --limits $(POWER_LIMITS) $(if $(2),--registers $(2))

# POWER BY UNIT AND KIND
.PHONY: power-by-unit power-by-unit-bad

power-by-unit:
	@mkdir -p $(POWER_OUT)
	$(call power_by_unit,$(POWER_SIGNOFF_DIR),$(POWER_ACTIVITY)) -o $(POWER_OUT)/power_by_unit.rst
	@cat $(POWER_OUT)/power_by_unit.rst

power-by-unit-bad:
	$(call metric_bad,power-by-unit,$(call power_by_unit,$(POWER_BAD_CASE),),$(POWER_BAD_LOG),$(POWER_BAD_CASE),^power by unit: FAIL .*instances.tsv line 6: 4 fields)
	@grep -h "^power by unit: FAIL" $(POWER_BAD_LOG)
