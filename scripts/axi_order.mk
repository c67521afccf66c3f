# AXI ARBITRATION ORDER
# The order of a waiting read and a waiting write at the AXI unit, with its reset pipeline, in directed cases and
# random traffic. The bench runs on the compact unit and on the unit of rtl/, each in a folder of its own.
AXI_ORDER_DIR := build/axi_order
AXI_ORDER_BENCH := tests/cpr_axi_order_tb.sv
AXI_ORDER_CASE := tests/cases/axi_order_old_rule
AXI_ORDER_UNITS := compact/rtl/cpr_axi.sv rtl/cpr_axi.sv
AXI_ORDER_CYCLES ?= 2000000

# $(call axi_order_run,UNIT,FOLDER)
define axi_order_run
$(call simulate,cpr_axi_order_tb,$(1) rtl/cpr_reset.sv $(AXI_ORDER_BENCH),$(2)/sim.log,+cycles=$(AXI_ORDER_CYCLES))
endef

.PHONY: axi-order axi-order-bad

axi-order: $(AXI_ORDER_BENCH) rtl/cpr_reset.sv $(AXI_ORDER_UNITS)
	@failed=""; \
	for unit in $(AXI_ORDER_UNITS); do \
	  folder=$(AXI_ORDER_DIR)/$${unit%%/*}; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  $(call axi_order_run,$$unit,$$folder); status=$$?; \
	  grep -h "^ORDER\|^CASE\|^STALL\|^RESET\|^RESPONSE\|^ACCEPT" $$folder/sim.log; \
	  echo "$$unit: $$(grep -h "^axi order:" $$folder/sim.log)"; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $$folder/sim.log | grep -q "^axi order: PASS"; then \
	    failed="$$failed $$folder/sim.log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "axi-order: failed, log$$failed"; exit 1; fi

# The earlier rule lets a read that waited go ahead of a write that became valid before it, which the bench must
# refuse on order.
axi-order-bad: $(AXI_ORDER_CASE)/compact.patch $(AXI_ORDER_BENCH) rtl/cpr_reset.sv
	@rm -rf $(AXI_ORDER_DIR)/bad
	@mkdir -p $(AXI_ORDER_DIR)/bad/compact
	@cp -r compact/rtl $(AXI_ORDER_DIR)/bad/compact/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(AXI_ORDER_DIR)/bad < $<
	@$(call axi_order_run,$(AXI_ORDER_DIR)/bad/compact/rtl/cpr_axi.sv,$(AXI_ORDER_DIR)/bad); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^axi order: FAIL, [1-9][0-9]* accepts out of order" $(AXI_ORDER_DIR)/bad/sim.log; then \
	    echo "axi-order-bad: rejected: $$(grep -m 1 "^axi order: FAIL" $(AXI_ORDER_DIR)/bad/sim.log)"; \
	  else \
	    echo "axi-order-bad: the earlier rule passes the bench, log $(AXI_ORDER_DIR)/bad/sim.log"; exit 1; \
	  fi
