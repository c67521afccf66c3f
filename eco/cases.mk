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
