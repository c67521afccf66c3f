# SCAN ORDER
# Every link of the chain file must be a wire, or buffers and inverter pairs, from one flop's QN to the next one's SI
# in the netlist, and every scan flop must be on a chain. The scan shift simulation counts only the flops and
# inversions of each chain, so it passes a chain file whose order is wrong.
SCAN_ORDER_DIR ?= $(CHECKS_DIR)/scan_order

.PHONY: scan-order scan-order-bad
scan-order: scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST)
	@python3 scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST)

# Flops 5 and 20 of chain 0 are exchanged in a copy of the chain file.
scan-order-bad: scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_ORDER_DIR)
	@awk 'NR == FNR { if ($$1 == 0 && $$2 == 5) first = $$3; if ($$1 == 0 && $$2 == 20) second = $$3; next } \
	  $$1 == 0 && $$2 == 5 { $$3 = second } $$1 == 0 && $$2 == 20 { $$3 = first } { print }' \
	  $(SCAN_CHAINS) $(SCAN_CHAINS) > $(SCAN_ORDER_DIR)/swapped.chains
	@if python3 scripts/check_scan_order.py $(SCAN_ORDER_DIR)/swapped.chains $(SCAN_NETLIST); then \
	  echo "scan order: the chain file with two flops exchanged passed"; exit 1; fi
	@echo "scan order: the check failed on the chain file with two flops exchanged, as it must"
