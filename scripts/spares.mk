# SPARE REACH
# The check reads a placed DEF alone. CI runs it on the placement, and sign-off on the final layout, which
# is the base that a metal-only change starts from.
spare_reach = python3 scripts/spare_reach.py $(1) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) --settings $(FLOW_SETTINGS)

.PHONY: spare-check spare-check-final spare-check-bad

# The base placement of this checkout lists the units that may fall short, each with its reason, and the check then
# passes only if exactly those fall short.
SPARE_LISTED ?= tests/cases/spare_base_listed/units.txt

spare-check: $(PNR_RESULTS)/3_place.odb scripts/spare_reach.py $(SPARE_LISTED)
	@mkdir -p $(SPARE_LOG_DIR)
	@$(call spare_reach,$(PNR_RESULTS)/3_place.def) > $(SPARE_LOG_DIR)/spare_check.log 2>&1; status=$$?; \
	  grep -h "FAIL\|^CHECK" $(SPARE_LOG_DIR)/spare_check.log; \
	  short=$$(sed -n 's/^CHECK spare-reach FAIL .*short of reach (\(.*\))$$/\1/p' $(SPARE_LOG_DIR)/spare_check.log \
	    | tr ',' ' ' | xargs -n 1 | sort | xargs); \
	  listed=$$(grep -v '^#' $(SPARE_LISTED) | awk 'NF { print $$1 }' | sort | xargs); \
	  if [ $$status -eq 0 ] && [ -z "$$listed" ]; then exit 0; fi; \
	  if [ $$status -ne 0 ] && [ -n "$$short" ] && [ "$$short" = "$$listed" ]; then \
	    echo "spare reach: short as listed in $(SPARE_LISTED): $$listed"; exit 0; fi; \
	  echo "spare reach: short of reach [$$short], listed [$$listed] in $(SPARE_LISTED), log $(SPARE_LOG_DIR)/spare_check.log"; \
	  exit 1

spare-check-final: $(PNR_RESULTS)/7_final.odb scripts/spare_reach.py
	@$(call spare_reach,$(PNR_RESULTS)/7_final.def)

# BAD INPUTS
# Each case leaves some spares out, and the unit named must then fail short of the kind named.
define spare_bad
	@$(call spare_reach,$(PNR_RESULTS)/3_place.def) --absent tests/cases/$(1)/absent.txt \
	  > $(SPARE_LOG_DIR)/$(1).log 2>&1; status=$$?; \
	  line=$$(grep -F "spare reach: $(2) (" $(SPARE_LOG_DIR)/$(1).log); echo "$$line"; \
	  if [ $$status -ne 0 ] && echo "$$line" | grep -q "FAIL, short of .*$(3)"; then \
	    echo "spare reach: $(1) fails $(2) short of $(3), as it must"; \
	  else echo "spare reach: $(1) was not caught as expected, log $(SPARE_LOG_DIR)/$(1).log"; exit 1; fi
endef

SPARE_LOG_DIR ?= $(PNR_RESULTS)/logs
SPARE_BAD_CASES := spare_fit_absent spare_or2_absent spare_axi_register_absent

spare-check-bad: $(PNR_RESULTS)/3_place.odb scripts/spare_reach.py $(SPARE_BAD_CASES:%=tests/cases/%/absent.txt)
	@mkdir -p $(SPARE_LOG_DIR)
	$(call spare_bad,spare_fit_absent,u_fit,register on core_clk)
	$(call spare_bad,spare_or2_absent,u_axi,OR2)
	$(call spare_bad,spare_axi_register_absent,u_axi,register on axi_clk)
