# UNITS APART
# Each case is a small change of the RTL with the units it is made in. A copy with the change is synthesized with the
# base's times at the units' ports, and every other unit's netlist must be the base's byte for byte. The base RTL with
# its own port times must first give the base netlist whole, which shows that the times reproduce the base.
SYNTH_UNITS_DIR := build/synth_units
SYNTH_UNITS_CASES := synth_units_axi synth_units_port synth_units_demap_llr
SYNTH_UNITS_BAD_CASE := synth_units_two_units

# A case's comparison writes its log and exit status, and the targets below judge them.
$(SYNTH_UNITS_DIR)/%/check.status: $(SYNTH_NETLIST) FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/source
	@cp -r rtl $(@D)/source/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(@D)/source < tests/cases/$*/rtl.patch
	$(call synthesize,cpr_engine,$(ENGINE_FUNC_SDC),$(@D),$(addprefix $(@D)/source/,$(ENGINE_RTL)),,$(ENGINE_UNITS),$(SYNTH_DIR)/borders.txt)
	@python3 scripts/compare_units.py $(SYNTH_DIR)/cpr_engine_units.v $(@D)/cpr_engine_units.v --top cpr_engine \
	  $$(sed 's/^/--changed-unit /' tests/cases/$*/units) > $(@D)/check.log; echo $$? > $@

.PHONY: synth-units-check synth-units-check-bad
synth-units-check: $(SYNTH_NETLIST)
	@rm -rf $(SYNTH_UNITS_DIR)/same
	$(call synthesize,cpr_engine,$(ENGINE_FUNC_SDC),$(SYNTH_UNITS_DIR)/same,$(ENGINE_RTL),,$(ENGINE_UNITS),$(SYNTH_DIR)/borders.txt)
	@cmp $(SYNTH_UNITS_DIR)/same/cpr_engine.v $(SYNTH_NETLIST) \
	  || { echo "CHECK synth-units FAIL the base RTL with its own port times gives another netlist"; exit 1; }
	@echo "synth-units: the base RTL with its own port times gives the base netlist byte for byte"
	@$(MAKE) --no-print-directory $(foreach case,$(SYNTH_UNITS_CASES),$(SYNTH_UNITS_DIR)/$(case)/check.status)
	@failed=0; for case in $(SYNTH_UNITS_CASES); do \
	  echo "synth-units: $$case, a change of $$(xargs < tests/cases/$$case/units)"; \
	  grep -v "byte for byte the base's$$" $(SYNTH_UNITS_DIR)/$$case/check.log; \
	  [ "$$(cat $(SYNTH_UNITS_DIR)/$$case/check.status)" = 0 ] || failed=1; \
	done; exit $$failed

# A change of cpr_axi and cpr_ts, judged as a change of cpr_axi alone, must fail on cpr_ts.
synth-units-check-bad: $(SYNTH_UNITS_DIR)/$(SYNTH_UNITS_BAD_CASE)/check.status
	@grep "CHECK\|cpr_ts" $(SYNTH_UNITS_DIR)/$(SYNTH_UNITS_BAD_CASE)/check.log
	@if [ "$$(cat $<)" != 0 ] && grep -q "^CHECK synth-units FAIL .*cpr_ts" $(SYNTH_UNITS_DIR)/$(SYNTH_UNITS_BAD_CASE)/check.log; then \
	  echo "synth-units-check-bad: the check failed on the change of two units, as it must"; \
	else echo "synth-units-check-bad: the change of two units was not caught"; exit 1; fi
