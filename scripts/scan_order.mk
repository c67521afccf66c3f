# SCAN ORDER
# Every link of the chain file must be a wire, or buffers and inverter pairs, from one flop's QN to the next one's SI
# in the netlist, and every scan flop must be on a chain. The scan shift simulation counts only the flops and
# inversions of each chain, so it passes a chain file whose order is wrong.
SCAN_ORDER_DIR ?= $(CHECKS_DIR)/scan_order

# Where the tree stage orders the chains by hold gap, it writes the clock figures it ordered by, and the check also
# holds the hold gap of every link between leaves at FF, and the links between the root's branches to twice those
# that the chain's branches need. A scan link keeps about 28 ps of hold at FF at a gap of zero on the routed compact
# layout, and hold repair pads it below 10 ps.
SCAN_CLOCKS ?=
SCAN_HOLD_GAP_LIMIT := 18
SCAN_CLOCK_OPTIONS = $(if $(SCAN_CLOCKS),--clocks $(SCAN_CLOCKS) --hold-gap-limit $(SCAN_HOLD_GAP_LIMIT))

.PHONY: scan-order scan-order-bad scan-order-gap-bad scan-order-branch-bad
scan-order: scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_CLOCKS)
	@python3 scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_CLOCK_OPTIONS)

# Flops 5 and 20 of chain 0 are exchanged in a copy of the chain file.
scan-order-bad: scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_ORDER_DIR)
	@awk 'NR == FNR { if ($$1 == 0 && $$2 == 5) first = $$3; if ($$1 == 0 && $$2 == 20) second = $$3; next } \
	  $$1 == 0 && $$2 == 5 { $$3 = second } $$1 == 0 && $$2 == 20 { $$3 = first } { print }' \
	  $(SCAN_CHAINS) $(SCAN_CHAINS) > $(SCAN_ORDER_DIR)/swapped.chains
	@if python3 scripts/check_scan_order.py $(SCAN_ORDER_DIR)/swapped.chains $(SCAN_NETLIST); then \
	  echo "scan order: the chain file with two flops exchanged passed"; exit 1; fi
	@echo "scan order: the check failed on the chain file with two flops exchanged, as it must"

# In a copy of the clock figures, the capture flop of the first link between leaves arrives 100 ps later at FF.
scan-order-gap-bad: scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_CLOCKS)
	@test -n "$(SCAN_CLOCKS)" || { echo "scan order: no clock figures to make the bad input from"; exit 1; }
	@mkdir -p $(SCAN_ORDER_DIR)
	@awk 'FNR == 1 { file++ } file == 1 && $$1 == "flop" { leaf[$$2] = $$3 } \
	  file == 2 && capture == "" { if (FNR > 1 && $$1 == chain && leaf[$$3] != leaf[last]) capture = $$3; else { chain = $$1; last = $$3 } } \
	  file == 3 { if ($$1 == "flop" && $$2 == capture) $$NF += 100; print }' \
	  $(SCAN_CLOCKS) $(SCAN_CHAINS) $(SCAN_CLOCKS) > $(SCAN_ORDER_DIR)/late_capture.clocks
	@if python3 scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST) --clocks $(SCAN_ORDER_DIR)/late_capture.clocks \
	  --hold-gap-limit $(SCAN_HOLD_GAP_LIMIT); then \
	  echo "scan order: the clock figures with a link between leaves 100 ps short at FF passed"; exit 1; fi
	@echo "scan order: the check failed on a link between leaves 100 ps short at FF, as it must"

# In a copy of the clock figures, the leaves hang from two branches of the root in turn, in the order of the chains.
scan-order-branch-bad: scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_CLOCKS)
	@test -n "$(SCAN_CLOCKS)" || { echo "scan order: no clock figures to make the bad input from"; exit 1; }
	@mkdir -p $(SCAN_ORDER_DIR)
	@awk 'FNR == 1 { file++ } file == 1 && $$1 == "flop" { leaf[$$2] = $$3 } \
	  file == 2 && !(leaf[$$3] in side) { side[leaf[$$3]] = seen++ % 2 } \
	  file == 3 { if ($$1 == "leaf" && NF > 3) sub(/^[^,]*/, "branch_" side[$$2], $$4); print }' \
	  $(SCAN_CLOCKS) $(SCAN_CHAINS) $(SCAN_CLOCKS) > $(SCAN_ORDER_DIR)/alternate_branches.clocks
	@if python3 scripts/check_scan_order.py $(SCAN_CHAINS) $(SCAN_NETLIST) --clocks $(SCAN_ORDER_DIR)/alternate_branches.clocks \
	  --hold-gap-limit $(SCAN_HOLD_GAP_LIMIT); then \
	  echo "scan order: the clock figures with leaves on two branches in turn passed"; exit 1; fi
	@echo "scan order: the check failed on leaves that hang from two branches in turn, as it must"
