# UNIT COMPARISON
# The reworked units of the compact engine against their release 1.4 units, side by side in the simulator. The 1.4
# units are renamed copies of rtl/, so that both designs can sit in one bench.
UNIT_COMPARE_DIR := build/unit_compare
UNIT_NAMES := cpr_rotate cpr_error cpr_demap
UNIT_COMPARE_CASE := tests/cases/unit_compare_follower_cost
UNIT_COMPARE_CYCLES ?= 5000000
UNIT_COMPARE_BAD_CYCLES ?= 200000
UNIT_COMPARE_SHARED := rtl/cpr_sine_rom.sv rtl/cpr_error_rom.sv rtl/cpr_clock_gate.sv sim/ICGx4_ASAP7_75t_R.v \
	tests/cpr_unit_compare_tb.sv

# $(call unit_base,FOLDER)
define unit_base
@mkdir -p $(1)
@for unit in $(UNIT_NAMES); do sed -E "s/\<$$unit\>/$${unit}_base/g" rtl/$$unit.sv > $(1)/$${unit}_base.sv; done
endef

# $(call unit_compare_run,FOLDER,COMPACT_FOLDER,CYCLES)
define unit_compare_run
$(call simulate,cpr_unit_compare_tb,$(foreach unit,$(UNIT_NAMES),$(1)/$(unit)_base.sv $(2)/$(unit).sv) \
	$(UNIT_COMPARE_SHARED),$(1)/sim.log,+cycles=$(3))
endef

.PHONY: unit-compare unit-compare-bad

unit-compare:
	@rm -rf $(UNIT_COMPARE_DIR)/good
	$(call unit_base,$(UNIT_COMPARE_DIR)/good)
	@$(call unit_compare_run,$(UNIT_COMPARE_DIR)/good,compact/rtl,$(UNIT_COMPARE_CYCLES)); status=$$?; \
	  sed -n '/^corners:/,$$p' $(UNIT_COMPARE_DIR)/good/sim.log | grep -v "^unit compare"; \
	  grep -h "^MISMATCH\|^unit compare" $(UNIT_COMPARE_DIR)/good/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^unit compare: PASS" $(UNIT_COMPARE_DIR)/good/sim.log; then \
	    echo "unit-compare: failed, log $(UNIT_COMPARE_DIR)/good/sim.log"; exit 1; \
	  fi

# The follower lanes of the copy read the lead's stage 2 cost steps in stage 2, which differs only for word 0 of a
# block whose configuration differs from the block before.
unit-compare-bad: $(UNIT_COMPARE_CASE)/compact.patch
	@rm -rf $(UNIT_COMPARE_DIR)/bad
	$(call unit_base,$(UNIT_COMPARE_DIR)/bad)
	@mkdir -p $(UNIT_COMPARE_DIR)/bad/compact
	@cp -r compact/rtl $(UNIT_COMPARE_DIR)/bad/compact/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(UNIT_COMPARE_DIR)/bad < $<
	@$(call unit_compare_run,$(UNIT_COMPARE_DIR)/bad,$(UNIT_COMPARE_DIR)/bad/compact/rtl,$(UNIT_COMPARE_BAD_CYCLES)); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^MISMATCH" $(UNIT_COMPARE_DIR)/bad/sim.log; then \
	    echo "unit-compare-bad: rejected: $$(grep -m 1 "^MISMATCH" $(UNIT_COMPARE_DIR)/bad/sim.log)"; \
	  else \
	    echo "unit-compare-bad: the changed follower passes the bench, log $(UNIT_COMPARE_DIR)/bad/sim.log"; exit 1; \
	  fi

