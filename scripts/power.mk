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

# ONE WORKLOAD
# Both levels of release 1.9, the compact engine at 1062.5 MHz and at 1125 MHz, on the workload run of the locked bench,
# which gave the 1.3 sign-off's figure. The sign-off's power check refuses a run that fails, so both run a copy of the
# locked bench that expects the ID of register map revision 2 and is otherwise the same. The earlier releases' figures
# on this workload come from their release runs (run r39 for 1.3 to 1.8). A run is the power check alone, and starts
# only with POWER_WORKLOAD_FREE_GB of memory available, because an engine sign-off may be running beside it. Each entry
# is LABEL:FOLDER:CONFIGURATION:LIMITS.
POWER_WORKLOAD_DIR ?= build/power_workload
POWER_WORKLOAD_FREE_GB ?= 16
POWER_WORKLOAD_RUNS := 1.9_at_1062.5_MHz:compact:signoff/cpr_engine_power_compact.toml:signoff/cpr_engine_compact.limits.toml \
	1.9_at_1125_MHz:compact_1125:signoff/cpr_engine_power_compact_1125.toml:signoff/cpr_engine_compact_1125.limits.toml
POWER_WORKLOAD_TABLE := $(POWER_WORKLOAD_DIR)/power_workload.rst
POWER_WORKLOAD_BAD_CASE := tests/cases/power_workload_differs

# Neither level may spend more energy per symbol on the workload than the release it replaces for its chip took as its
# bound: the 1125 MHz level that of the 1.5 grade (18.61 pJ), the 1062.5 MHz level that of release 1.4 (18.528 pJ, run
# r39). Each entry is LABEL=PJ, with the label as in POWER_WORKLOAD_RUNS.
POWER_WORKLOAD_ENERGY_MAX := 1.9_at_1125_MHz=18.61 1.9_at_1062.5_MHz=18.528
# The copy's path is named in signoff/cpr_engine_power_eco.json, _1125.json, _compact.json and _compact_1125.json.
POWER_BENCH := build/power_bench/cpr_engine_tb.sv
POWER_BENCH_ID := s/^  localparam logic \[31:0\] ID_VALUE    = 32'h4350_5201;$$/  localparam logic [31:0] ID_VALUE    = 32'h4350_5202;/

$(POWER_BENCH): tb/cpr_engine_tb.sv
	@mkdir -p $(@D)
	@sed "$(POWER_BENCH_ID)" $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	  if [ "$$changed" -ne 1 ]; then rm -f $@; echo "power workload: $$changed lines of the bench copy differ, 1 expected"; exit 1; fi

power_workload_field = $(word $(2),$(subst :, ,$(1)))
power_workload_compare = $(foreach run,$(1),--compare "$(subst _, ,$(call power_workload_field,$(run),1))" \
	$(2)/$(call power_workload_field,$(run),2) $(call power_workload_field,$(run),4))
power_workload_bounds = $(foreach bound,$(1),--max-energy-pj "$(subst _, ,$(bound))")

.PHONY: power-workload power-workload-runs power-workload-table power-workload-bad power-workload-energy-bad
power-workload: power-workload-runs
	@$(MAKE) --no-print-directory power-workload-table

power-workload-runs: $(POWER_BENCH)
	@mkdir -p $(POWER_WORKLOAD_DIR)
	@$(foreach run,$(POWER_WORKLOAD_RUNS),\
	  free=$$(free -g | awk '/^Mem:/ { print $$7 }'); \
	  if [ "$$free" -lt $(POWER_WORKLOAD_FREE_GB) ]; then \
	    echo "power workload: $$free GB available, $(POWER_WORKLOAD_FREE_GB) needed to start $(call power_workload_field,$(run),3)"; \
	    exit 1; fi; \
	  signoff run $(call power_workload_field,$(run),3) --only power \
	    --out $(POWER_WORKLOAD_DIR)/$(call power_workload_field,$(run),2) -j $(THREADS) \
	    > $(POWER_WORKLOAD_DIR)/$(call power_workload_field,$(run),2).log 2>&1; status=$$?; \
	  grep -h "power\|^SIGNOFF" $(POWER_WORKLOAD_DIR)/$(call power_workload_field,$(run),2).log; \
	  [ $$status -eq 0 ] || { echo "power workload: the run of $(call power_workload_field,$(run),3) failed"; exit 1; };)

power-workload-table:
	python3 scripts/power_by_unit.py $(call power_workload_compare,$(POWER_WORKLOAD_RUNS),$(POWER_WORKLOAD_DIR)) \
	  $(call power_workload_bounds,$(POWER_WORKLOAD_ENERGY_MAX)) -o $(POWER_WORKLOAD_TABLE)
	@cat $(POWER_WORKLOAD_TABLE)

# The case's second run made other AXI reads, so the comparison must refuse it.
power-workload-bad:
	$(call metric_bad,power-workload,python3 scripts/power_by_unit.py \
	  --compare base $(POWER_WORKLOAD_BAD_CASE)/base $(POWER_LIMITS) \
	  --compare change $(POWER_WORKLOAD_BAD_CASE)/change $(POWER_LIMITS),$(POWER_WORKLOAD_DIR)/bad.log,$(POWER_WORKLOAD_BAD_CASE),^power by unit: FAIL .* not on one workload: 'AXI)

# The case's first run carries 1.147 pJ a symbol, so a bound of 1.14 pJ on it must fail.
power-workload-energy-bad:
	$(call metric_bad,power-workload-energy,python3 scripts/power_by_unit.py \
	  --compare base $(POWER_WORKLOAD_BAD_CASE)/base $(POWER_LIMITS) --max-energy-pj base=1.14,$(POWER_WORKLOAD_DIR)/energy_bad.log,$(POWER_WORKLOAD_BAD_CASE)/base,^power by unit: FAIL base: energy per symbol 1\.147 pJ is above the bound of 1\.14 pJ)
