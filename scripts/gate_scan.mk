# GATES IN SHIFT
# The clock gate bench's gate_scan run must pass on the RTL and fail on its gate_scan check once the gates ignore
# scan_en.
GATE_SCAN_DIR := build/gate_scan_bad
GATE_SCAN_CASE := tests/cases/gate_scan_ignored
GATE_BENCH := sim/fakeram_32x46.v sim/ICGx4_ASAP7_75t_R.v tb/cpr_axi_above.sv tests/cpr_gate_probe.sv \
	tests/cpr_gate_schedule.sv tests/cpr_gate_tb.sv

.PHONY: gate-scan-bad
gate-scan-bad:
	@rm -rf $(GATE_SCAN_DIR)
	@mkdir -p $(GATE_SCAN_DIR)
	@$(call simulate,cpr_gate_tb,$(ENGINE_RTL) $(GATE_BENCH),$(GATE_SCAN_DIR)/good.log,+test=gate_scan); \
	  if [ $$? -ne 0 ] || ! grep -qx "BENCH PASS" $(GATE_SCAN_DIR)/good.log; then \
	    echo "gate-scan-bad: the gate_scan run does not pass on the RTL, log $(GATE_SCAN_DIR)/good.log"; exit 1; \
	  fi
	@cp -r rtl $(GATE_SCAN_DIR)/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(GATE_SCAN_DIR) < $(GATE_SCAN_CASE)/rtl.patch
	@$(call simulate,cpr_gate_tb,$(addprefix $(GATE_SCAN_DIR)/,$(ENGINE_RTL)) $(GATE_BENCH),$(GATE_SCAN_DIR)/bad.log,\
	  +test=gate_scan); \
	  if grep -qx "BENCH FAIL" $(GATE_SCAN_DIR)/bad.log && grep -q "^MISMATCH gate_scan" $(GATE_SCAN_DIR)/bad.log; then \
	    echo "gate-scan-bad: rejected: $$(grep -m 1 "^MISMATCH gate_scan" $(GATE_SCAN_DIR)/bad.log)"; \
	  else \
	    echo "gate-scan-bad: gates that ignore scan_en pass the gate_scan check, log $(GATE_SCAN_DIR)/bad.log"; \
	    exit 1; \
	  fi
