# BENCH OF RELEASE 1.4
# The patched bench in the simulator, every run of the ECO's design on the patched RTL. The sign-off's bench check
# (bench-eco) runs the same runs in its own simulator.
ECO_BENCH_DIR ?= build/eco_h1
ECO_BENCH := sim/fakeram_32x46.v $(ECO_SOURCE)/tb/cpr_axi_above.sv $(ECO_SOURCE)/tb/cpr_engine_tb.sv
ECO_RTL_MODELS := sim/ICGx4_ASAP7_75t_R.v
eco_runs = $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=")[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
ECO_RUNS := $(call eco_runs,$(ECO_DESIGN))

# $(call eco_verdict,NAME,LOG) prints the verdict line and fails on any but BENCH PASS
eco_verdict = grep -q "^BENCH PASS$$" $(2) || { grep -m 5 "^MISMATCH\|rror" $(2); echo "$(1): no BENCH PASS, log $(2)"; exit 1; }

.PHONY: eco-bench-sim
eco-bench-sim: $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_BENCH_DIR)/bench
	@for run in $(ECO_RUNS); do \
	  $(call simulate,cpr_engine_tb,$(ECO_RTL) $(ECO_RTL_MODELS) $(ECO_BENCH),$(ECO_BENCH_DIR)/bench/$$run.log,+test=$$run); \
	  $(call eco_verdict,eco-bench-sim,$(ECO_BENCH_DIR)/bench/$$run.log); \
	  echo "eco-bench-sim: $$run $$(grep "^STRAY:" $(ECO_BENCH_DIR)/bench/$$run.log)"; \
	done
	@echo "eco-bench-sim: $(words $(ECO_RUNS)) runs passed"

# BAD INPUTS OF THE PATCHED BENCH
# Each must fail a named run with BENCH FAIL and a mismatch of the given kind, and that run must first pass on the
# patched RTL. A run that does not build or ends with no verdict counts as not rejected.
ECO_BAD_DIR := $(ECO_BENCH_DIR)/bench_bad
ECO_ID_MISMATCH := ^MISMATCH.*ID read: resp 0 data 43505201
ECO_STATUS_MISMATCH := ^MISMATCH.*\(STATUS read\|read of 00008 \)

# $(call eco_rejected,NAME,LOG,PATTERN)
define eco_rejected
if grep -q "^BENCH FAIL$$" $(2) && grep -q "$(3)" $(2); then \
  echo "$(1): rejected as it must, $$(grep -c "^MISMATCH" $(2)) mismatches, first: $$(grep -m 1 "$(3)" $(2))"; \
else \
  grep -m 5 "^MISMATCH\|^BENCH\|rror" $(2); echo "$(1): not rejected by a check of the kind '$(3)', log $(2)"; exit 1; \
fi
endef

# $(call eco_good_runs,RUNS)
eco_good_runs = mkdir -p $(ECO_BAD_DIR); for run in $(1); do \
	$(call simulate,cpr_engine_tb,$(ECO_RTL) $(ECO_RTL_MODELS) $(ECO_BENCH),$(ECO_BAD_DIR)/good_$$run.log,+test=$$run); \
	$(call eco_verdict,eco-bench-bad: the $$run run on the patched RTL,$(ECO_BAD_DIR)/good_$$run.log); done

# The 1.3 RTL, with the 1.3 ID and no STRAY
.PHONY: eco-bench-bad eco-bench-bad-rtl eco-bench-bad-netlist eco-bench-bad-mutants
eco-bench-bad: eco-bench-bad-rtl eco-bench-bad-netlist eco-bench-bad-mutants

eco-bench-bad-rtl: $(ECO_SOURCE)/applied $(ENGINE_RTL)
	@$(call eco_good_runs,stray)
	@$(call simulate,cpr_engine_tb,$(ENGINE_RTL) $(ECO_RTL_MODELS) $(ECO_BENCH),$(ECO_BAD_DIR)/base_rtl.log,+test=stray); \
	  $(call eco_rejected,eco-bench-bad-rtl (ID),$(ECO_BAD_DIR)/base_rtl.log,$(ECO_ID_MISMATCH)); \
	  $(call eco_rejected,eco-bench-bad-rtl (STRAY),$(ECO_BAD_DIR)/base_rtl.log,$(ECO_STATUS_MISMATCH))

# The final netlist of release 1.3 with the kit's cell models, as the gate-level checks simulate it
ECO_BASE_NETLIST ?= $(PNR_RESULTS)/7_final.v

eco-bench-bad-netlist: $(ECO_SOURCE)/applied $(GATE_MODELS) $(MACRO_MODELS)
	@test -f $(ECO_BASE_NETLIST) || { echo "eco-bench-bad-netlist: $(ECO_BASE_NETLIST) is missing"; exit 1; }
	@$(call eco_good_runs,stray)
	@$(call simulate,cpr_engine_tb,$(GATE_MODELS) $(ECO_BASE_NETLIST) $(ECO_BENCH),$(ECO_BAD_DIR)/base_netlist.log,\
	  $(SIM_GATE_OPTIONS) +test=stray); \
	  $(call eco_rejected,eco-bench-bad-netlist (ID),$(ECO_BAD_DIR)/base_netlist.log,$(ECO_ID_MISMATCH)); \
	  $(call eco_rejected,eco-bench-bad-netlist (STRAY),$(ECO_BAD_DIR)/base_netlist.log,$(ECO_STATUS_MISMATCH))

# Mutants of the patched RTL, each a patch in its own case folder, named with a run that must reject it. A mutant
# may be named with several runs.
ECO_BAD_MUTANTS := stray_clear_every_edge:stray stray_clear_without_strobe:stray stray_clear_forwarded:stray \
	stray_not_gated:stray_resets stray_in_block:workload stray_cleared_by_bank_two:workload stray_cleared_by_bank_two:gaps
ECO_BAD_RUNS := $(sort $(foreach input,$(ECO_BAD_MUTANTS),$(lastword $(subst :, ,$(input)))))

eco-bench-bad-mutants: $(ECO_SOURCE)/applied $(foreach input,$(ECO_BAD_MUTANTS),tests/cases/$(firstword $(subst :, ,$(input)))/rtl.patch)
	@$(call eco_good_runs,$(ECO_BAD_RUNS))
	@for input in $(ECO_BAD_MUTANTS); do \
	  bad=$${input%%:*}; run=$${input##*:}; \
	  rm -rf $(ECO_BAD_DIR)/$$bad && mkdir -p $(ECO_BAD_DIR)/$$bad && cp -r $(ECO_SOURCE)/rtl $(ECO_BAD_DIR)/$$bad/ && \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_BAD_DIR)/$$bad < tests/cases/$$bad/rtl.patch || exit 1; \
	  $(call simulate,cpr_engine_tb,$(subst $(ECO_SOURCE)/,$(ECO_BAD_DIR)/$$bad/,$(ECO_RTL)) $(ECO_RTL_MODELS) $(ECO_BENCH),\
	    $(ECO_BAD_DIR)/$$bad.$$run.log,+test=$$run); \
	  $(call eco_rejected,eco-bench-bad-mutants $$bad ($$run run),$(ECO_BAD_DIR)/$$bad.$$run.log,$(ECO_STATUS_MISMATCH)); \
	done

# PATCHED BENCH ON A NETLIST OF RELEASE 1.4
# Every run of the patched bench on the ECO's netlist with the kit's cell models, as eco-bench-bad-netlist runs the
# 1.3 netlist. The verdict of each run is printed, and the target fails when any run ends without BENCH PASS.
ECO_GATE_NETLIST ?= build/eco/pnr/7_final.v
ECO_GATE_OUT ?= $(ECO_BENCH_DIR)/bench_gate

.PHONY: eco-bench-gate
eco-bench-gate: $(ECO_SOURCE)/applied $(GATE_MODELS) $(MACRO_MODELS)
	@test -f $(ECO_GATE_NETLIST) || { echo "eco-bench-gate: $(ECO_GATE_NETLIST) is missing"; exit 1; }
	@rm -rf $(ECO_GATE_OUT)
	@mkdir -p $(ECO_GATE_OUT)
	@failed=0; for run in $(ECO_RUNS); do \
	  $(call simulate,cpr_engine_tb,$(GATE_MODELS) $(ECO_GATE_NETLIST) $(ECO_BENCH),$(ECO_GATE_OUT)/$$run.log,\
	    $(SIM_GATE_OPTIONS) +test=$$run); \
	  if grep -q "^BENCH PASS$$" $(ECO_GATE_OUT)/$$run.log; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "eco-bench-gate: $$run $$verdict, $$(grep -c "^MISMATCH" $(ECO_GATE_OUT)/$$run.log) mismatches, $$(grep "^STRAY:" $(ECO_GATE_OUT)/$$run.log)"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-bench-gate: $$failed of $(words $(ECO_RUNS)) runs failed on $(ECO_GATE_NETLIST), logs in $(ECO_GATE_OUT)"; exit 1; fi
	@echo "eco-bench-gate: $(words $(ECO_RUNS)) runs passed on $(ECO_GATE_NETLIST)"

# LOCKED BENCH ON A NETLIST OF RELEASE 1.4
# The 1.3 bench, as locked, on the ECO's final netlist. It must fail on the checks that the change touches (the ID and
# STATUS reads after stray words) and on no other: the verdicts and failed checks of every run must be exactly those
# of the expected file. eco-locked-bench-rtl runs it on the patched RTL, which must give the same file.
ECO_LOCKED_NETLIST ?= build/eco/pnr/7_final.v
ECO_LOCKED_EXPECTED ?= tests/cases/stray_locked_bench/expected.txt
ECO_LOCKED_RUNS := $(call eco_runs,designs/cpr_engine.json)
ECO_LOCKED_BENCH := tb/cpr_axi_above.sv tb/cpr_engine_tb.sv
ECO_LOCKED_DUT ?= $(GATE_MODELS) $(ECO_LOCKED_NETLIST)
ECO_LOCKED_OPTIONS ?= $(SIM_GATE_OPTIONS)
ECO_LOCKED_OUT ?= $(ECO_BENCH_DIR)/locked_bench
ECO_LOCKED_NAME ?= $(ECO_LOCKED_NETLIST)

.PHONY: eco-locked-bench eco-locked-bench-rtl
eco-locked-bench: $(ECO_LOCKED_BENCH) $(MACRO_MODELS) $(GATE_MODELS)
	@for file in $(ECO_LOCKED_DUT); do test -f $$file || { echo "eco-locked-bench: $$file is missing"; exit 1; }; done
	@rm -rf $(ECO_LOCKED_OUT)
	@mkdir -p $(ECO_LOCKED_OUT)
	@for run in $(ECO_LOCKED_RUNS); do \
	  $(call simulate,cpr_engine_tb,$(ECO_LOCKED_DUT) $(MACRO_MODELS) $(ECO_LOCKED_BENCH),$(ECO_LOCKED_OUT)/$$run.log,\
	    $(ECO_LOCKED_OPTIONS) +test=$$run); \
	  grep -q "^BENCH \(PASS\|FAIL\)$$" $(ECO_LOCKED_OUT)/$$run.log || echo "no verdict" >> $(ECO_LOCKED_OUT)/$$run.log; \
	  grep "^MISMATCH\|^BENCH\|^no verdict" $(ECO_LOCKED_OUT)/$$run.log | sed "s/^/test=$$run /" >> $(ECO_LOCKED_OUT)/seen.txt; \
	done
	@grep "MISMATCH" $(ECO_LOCKED_OUT)/seen.txt | sed 's/ MISMATCH core cycle [0-9]* ([^)]*)://; s/axi cycle [0-9]*/axi cycle N/' \
	  | sort | uniq -c | sed 's/^ */eco-locked-bench: /'
	@grep -v "^#" $(ECO_LOCKED_EXPECTED) > $(ECO_LOCKED_OUT)/expected.txt
	@diff $(ECO_LOCKED_OUT)/expected.txt $(ECO_LOCKED_OUT)/seen.txt || \
	  { echo "eco-locked-bench: the 1.3 bench differs from $(ECO_LOCKED_EXPECTED) (left) on $(ECO_LOCKED_NAME)"; exit 1; }
	@echo "eco-locked-bench: the 1.3 bench fails $$(grep -c "BENCH FAIL" $(ECO_LOCKED_OUT)/seen.txt) of $(words $(ECO_LOCKED_RUNS)) runs on $$(grep -c MISMATCH $(ECO_LOCKED_OUT)/seen.txt) checks on $(ECO_LOCKED_NAME), exactly as expected"

eco-locked-bench-rtl: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-locked-bench \
	  ECO_LOCKED_DUT="$(ECO_RTL) $(ECO_RTL_MODELS)" ECO_LOCKED_OPTIONS= ECO_LOCKED_OUT=$(ECO_BENCH_DIR)/locked_bench_rtl \
	  ECO_LOCKED_NAME="the patched RTL"

# CI has no final layout, so its netlist bad input is the placed 1.3 netlist, which holds the same logic.
.PHONY: eco-bench-bad-placed
eco-bench-bad-placed: $(PNR_RESULTS)/3_place.odb
	@$(MAKE) --no-print-directory eco-bench-bad-netlist ECO_BASE_NETLIST=$(PNR_RESULTS)/3_place.v
