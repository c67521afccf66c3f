# BENCH CASES
# The cases come from the model's generator, so a fresh run of it must give the committed files, folder by folder.
CASES_DIR := build/cases
CASES_REFERENCE ?= tests/cases
CASE_FOLDERS := workload gaps config core_reset axi_reset limits short weights line line_expect

.PHONY: cases-check
cases-check:
	@rm -rf $(CASES_DIR)/generated
	@mkdir -p $(CASES_DIR)
	@PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py
	@PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --cases $(CASES_DIR)/generated > $(CASES_DIR)/generate.log
	@test "$$(ls $(CASES_DIR)/generated | sort | xargs)" = "$$(echo $(CASE_FOLDERS) | xargs -n 1 | sort | xargs)" || \
	  { echo "cases-check: the generator wrote $$(ls $(CASES_DIR)/generated | xargs)"; exit 1; }
	@for folder in $(CASE_FOLDERS); do \
	  diff -r -q $(CASES_DIR)/generated/$$folder $(CASES_REFERENCE)/$$folder || \
	    { echo "cases-check: $(CASES_REFERENCE)/$$folder differs from the generator's"; exit 1; }; \
	done
	@echo "cases-check: $(words $(CASE_FOLDERS)) folders as the generator writes them"

# BAD INPUTS OF THE BENCH
# Each bad input is a small change of the RTL, named with the run that must then fail on a LINE read. That run must
# first pass on the RTL as it stands.
BENCH_BAD_DIR := $(CASES_DIR)/bench_bad
BENCH_BAD_INPUTS := line_sign_zero_extended:core_reset line_kept_through_reset:core_reset line_from_second_pass:line
BENCH_BAD_RUNS := $(sort $(foreach input,$(BENCH_BAD_INPUTS),$(lastword $(subst :, ,$(input)))))
ENGINE_BENCH := sim/fakeram_32x46.v sim/ICGx4_ASAP7_75t_R.v tb/cpr_axi_above.sv tb/cpr_engine_tb.sv

.PHONY: bench-bad
bench-bad:
	@rm -rf $(BENCH_BAD_DIR)
	@mkdir -p $(BENCH_BAD_DIR)
	@for run in $(BENCH_BAD_RUNS); do \
	  $(call simulate,cpr_engine_tb,$(ENGINE_RTL) $(ENGINE_BENCH),$(BENCH_BAD_DIR)/good_$$run.log,+test=$$run); \
	  grep -qx "BENCH PASS" $(BENCH_BAD_DIR)/good_$$run.log || \
	    { echo "bench-bad: the $$run run does not pass on the RTL"; exit 1; }; \
	done
	@for input in $(BENCH_BAD_INPUTS); do \
	  bad=$${input%%:*}; run=$${input##*:}; \
	  mkdir -p $(BENCH_BAD_DIR)/$$bad && cp -r rtl $(BENCH_BAD_DIR)/$$bad/ && \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BENCH_BAD_DIR)/$$bad < tests/cases/$$bad/rtl.patch || exit 1; \
	  $(call simulate,cpr_engine_tb,$(addprefix $(BENCH_BAD_DIR)/$$bad/,$(ENGINE_RTL)) $(ENGINE_BENCH),$(BENCH_BAD_DIR)/$$bad.log,+test=$$run); \
	  if grep -qx "BENCH FAIL" $(BENCH_BAD_DIR)/$$bad.log && grep -q "^MISMATCH.*\(00050\|LINE\)" $(BENCH_BAD_DIR)/$$bad.log; then \
	    echo "bench-bad: $$bad rejected by the $$run run: $$(grep -m 1 "^MISMATCH.*\(00050\|LINE\)" $(BENCH_BAD_DIR)/$$bad.log)"; \
	  else \
	    echo "bench-bad: $$bad was not rejected by a LINE check of the $$run run"; exit 1; \
	  fi; \
	done
