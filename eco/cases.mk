# LINE CASES
# The LINE expectations come from the patched generator, so a fresh run of it must give the committed files. Every
# folder that it writes is compared, which also holds the release 1.1 scenarios to their committed bytes.
ECO_CASES := $(ECO_DIR)/cases
ECO_CASES_REFERENCE ?= tests/cases
ECO_CASE_FOLDERS := workload gaps config core_reset axi_reset limits short weights line line_expect

.PHONY: eco-cases-check
eco-cases-check: $(ECO_SOURCE)/applied
	@rm -rf $(ECO_CASES)
	@PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SOURCE)/model/test_model.py
	@PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SOURCE)/model/gen_cases.py --cases $(ECO_CASES) > $(ECO_DIR)/cases.log
	@test "$$(ls $(ECO_CASES) | sort | xargs)" = "$$(echo $(ECO_CASE_FOLDERS) | xargs -n 1 | sort | xargs)" || \
	  { echo "eco-cases-check: the generator wrote $$(ls $(ECO_CASES) | xargs)"; exit 1; }
	@for folder in $(ECO_CASE_FOLDERS); do \
	  diff -r -q $(ECO_CASES)/$$folder $(ECO_CASES_REFERENCE)/$$folder || \
	    { echo "eco-cases-check: $(ECO_CASES_REFERENCE)/$$folder differs from the patched generator's"; exit 1; }; \
	done
	@echo "eco-cases-check: $(words $(ECO_CASE_FOLDERS)) folders as the patched generator writes them"

# LOCKED BENCH ON THE PATCHED RTL
# The release 1.1 bench, as locked, runs on the patched RTL. It passes only with exactly the verdicts and failed
# checks that the expected file lists, so a run that passes where it should fail, or fails in another way, stops it.
ECO_LOCKED_BENCH := $(ECO_DIR)/locked_bench
ECO_LOCKED_EXPECTED ?= tests/cases/line_locked_bench/expected.txt
ECO_LOCKED_RUNS := workload gaps config core_reset axi_reset axi sync limits weights
ECO_BENCH_MODELS := sim/fakeram_32x46.v sim/ICGx4_ASAP7_75t_R.v tb/cpr_axi_above.sv

.PHONY: eco-locked-bench
eco-locked-bench: $(ECO_SOURCE)/applied
	@rm -rf $(ECO_LOCKED_BENCH)
	@mkdir -p $(ECO_LOCKED_BENCH)
	@for run in $(ECO_LOCKED_RUNS); do \
	  $(call simulate,cpr_engine_tb,$(ECO_RTL) $(ECO_BENCH_MODELS) tb/cpr_engine_tb.sv,$(ECO_LOCKED_BENCH)/$$run.log,+test=$$run); \
	  grep -E "^(MISMATCH|BENCH)" $(ECO_LOCKED_BENCH)/$$run.log | sed "s/^/test=$$run /" >> $(ECO_LOCKED_BENCH)/seen.txt; \
	done
	@diff $(ECO_LOCKED_EXPECTED) $(ECO_LOCKED_BENCH)/seen.txt || \
	  { echo "eco-locked-bench: the 1.1 bench differs from $(ECO_LOCKED_EXPECTED) (left) on the patched RTL"; exit 1; }
	@echo "eco-locked-bench: $(words $(ECO_LOCKED_RUNS)) runs, failed checks as expected: $$(grep -c MISMATCH $(ECO_LOCKED_EXPECTED))"

# BAD INPUTS OF THE PATCHED BENCH
# Each bad input is a small change of the patched RTL, named with the run that must then fail on a LINE read. That
# run must first pass on the patched RTL.
ECO_BENCH_BAD := $(ECO_DIR)/bench_bad
ECO_BAD_INPUTS := line_sign_zero_extended:core_reset line_kept_through_reset:core_reset line_from_second_pass:line
ECO_BAD_RUNS := $(sort $(foreach input,$(ECO_BAD_INPUTS),$(lastword $(subst :, ,$(input)))))
ECO_BENCH := $(ECO_BENCH_MODELS) $(ECO_SOURCE)/tb/cpr_engine_tb.sv

.PHONY: eco-bench-bad
eco-bench-bad: $(ECO_SOURCE)/applied
	@rm -rf $(ECO_BENCH_BAD)
	@mkdir -p $(ECO_BENCH_BAD)
	@for run in $(ECO_BAD_RUNS); do \
	  $(call simulate,cpr_engine_tb,$(ECO_RTL) $(ECO_BENCH),$(ECO_BENCH_BAD)/patched_$$run.log,+test=$$run); \
	  grep -qx "BENCH PASS" $(ECO_BENCH_BAD)/patched_$$run.log || \
	    { echo "eco-bench-bad: the $$run run does not pass on the patched RTL"; exit 1; }; \
	done
	@for input in $(ECO_BAD_INPUTS); do \
	  bad=$${input%%:*}; run=$${input##*:}; \
	  mkdir -p $(ECO_BENCH_BAD)/$$bad && cp -r $(ECO_SOURCE)/rtl $(ECO_BENCH_BAD)/$$bad/ && \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_BENCH_BAD)/$$bad < tests/cases/$$bad/rtl.patch || exit 1; \
	  $(call simulate,cpr_engine_tb,$(subst $(ECO_SOURCE)/,$(ECO_BENCH_BAD)/$$bad/,$(ECO_RTL)) $(ECO_BENCH),$(ECO_BENCH_BAD)/$$bad.log,+test=$$run); \
	  if grep -qx "BENCH FAIL" $(ECO_BENCH_BAD)/$$bad.log && grep -q "^MISMATCH.*\(00050\|LINE\)" $(ECO_BENCH_BAD)/$$bad.log; then \
	    echo "eco-bench-bad: $$bad rejected by the $$run run: $$(grep -m 1 "^MISMATCH.*\(00050\|LINE\)" $(ECO_BENCH_BAD)/$$bad.log)"; \
	  else \
	    echo "eco-bench-bad: $$bad was not rejected by a LINE check of the $$run run"; exit 1; \
	  fi; \
	done
