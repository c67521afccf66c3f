# UNITS APART
# A one-line change of cpr_axi is applied to a copy of the RTL and synthesized with the base's times at the units'
# ports. Every other unit's netlist must be the base's byte for byte. The same copy without the change must give the
# base's netlist whole, which shows that the times at the ports reproduce the base.
SYNTH_UNITS_DIR := build/synth_units
SYNTH_UNITS_CASE ?= tests/cases/synth_units_axi
SYNTH_UNITS_CHANGED := cpr_axi
SYNTH_UNITS_BAD_CASE := tests/cases/synth_units_two_units

# $(call synth_units_change,CASE,FOLDER)
define synth_units_change
@rm -rf $(2)
@mkdir -p $(2)/source
@cp -r rtl $(2)/source/
@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(2)/source < $(1)/rtl.patch
$(call synthesize,cpr_engine,$(ENGINE_FUNC_SDC),$(2),$(addprefix $(2)/source/,$(ENGINE_RTL)),,$(ENGINE_UNITS),$(SYNTH_DIR)/borders.txt)
endef

.PHONY: synth-units-check synth-units-check-bad
synth-units-check: $(SYNTH_NETLIST)
	@rm -rf $(SYNTH_UNITS_DIR)/same
	$(call synthesize,cpr_engine,$(ENGINE_FUNC_SDC),$(SYNTH_UNITS_DIR)/same,$(ENGINE_RTL),,$(ENGINE_UNITS),$(SYNTH_DIR)/borders.txt)
	@cmp $(SYNTH_UNITS_DIR)/same/cpr_engine.v $(SYNTH_NETLIST) \
	  || { echo "CHECK synth-units FAIL the base RTL with its own port times gives another netlist"; exit 1; }
	@echo "synth-units: the base RTL with its own port times gives the base netlist byte for byte"
	$(call synth_units_change,$(SYNTH_UNITS_CASE),$(SYNTH_UNITS_DIR)/change)
	@set -o pipefail; python3 scripts/compare_units.py $(SYNTH_DIR)/cpr_engine_units.v $(SYNTH_UNITS_DIR)/change/cpr_engine_units.v \
	  --top cpr_engine $(addprefix --changed-unit ,$(SYNTH_UNITS_CHANGED)) | tee $(SYNTH_UNITS_DIR)/check.log

# A change of cpr_axi and cpr_ts, judged as a change of cpr_axi alone, must fail on cpr_ts.
synth-units-check-bad: $(SYNTH_NETLIST)
	$(call synth_units_change,$(SYNTH_UNITS_BAD_CASE),$(SYNTH_UNITS_DIR)/bad)
	@python3 scripts/compare_units.py $(SYNTH_DIR)/cpr_engine_units.v $(SYNTH_UNITS_DIR)/bad/cpr_engine_units.v \
	  --top cpr_engine $(addprefix --changed-unit ,$(SYNTH_UNITS_CHANGED)) > $(SYNTH_UNITS_DIR)/bad/check.log; \
	  status=$$?; grep "CHECK\|cpr_ts" $(SYNTH_UNITS_DIR)/bad/check.log; \
	  if [ $$status -ne 0 ] && grep -q "^CHECK synth-units FAIL .*cpr_ts" $(SYNTH_UNITS_DIR)/bad/check.log; then \
	    echo "synth-units-check-bad: the check failed on the change of two units, as it must"; \
	  else echo "synth-units-check-bad: the change of two units was not caught"; exit 1; fi
