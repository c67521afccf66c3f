# SPARE REACH
# The check reads a placed DEF alone. CI runs it on the placement, and sign-off on the final layout, which
# is the base that a metal-only change starts from.
spare_reach = python3 scripts/spare_reach.py $(1) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) --settings $(FLOW_SETTINGS)

.PHONY: spare-check spare-check-final spare-check-bad

spare-check: $(PNR_RESULTS)/3_place.odb scripts/spare_reach.py
	@$(call spare_reach,$(PNR_RESULTS)/3_place.def)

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
