CHECKS_DIR := build/checks
FLOW_HOME ?= /opt/orfs/flow
ENGINE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpr_engine.json"))["files"]))')
PNR_RESULTS ?= build/pnr/cpr_engine

# MODELS
RTL_MODELS := sim/fakeram_32x46.v sim/ICGx4_ASAP7_75t_R.v
MACRO_MODELS := sim/fakeram_32x46.v

# The kit has Verilog for its RVT cells alone. The LVT and SLVT cells share their function,
# so copies are made with the cell names renamed.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_COPIES := $(CHECKS_DIR)/cells
GATE_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) \
	$(CELL_MODEL_COPIES)/asap7sc7p5t_L.v $(CELL_MODEL_COPIES)/asap7sc7p5t_SL.v

$(CELL_MODEL_COPIES)/asap7sc7p5t_%.v:
	@mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# RESULTS
# The bench prints its own lines under the check's name, and a run passes on exit 0 with the pass line.
# $(call expect_pass,NAME,STATUS,LOG,PASS_PATTERN)
define expect_pass
grep -m 40 "^$(1):\|rror" $(3); \
if [ $(2) -ne 0 ] || ! grep -q "$(4)" $(3); then echo "$(1): FAILED, log $(3)"; exit 1; fi
endef

# $(call expect_failure,NAME,STATUS,LOG,FAILURE_PATTERN)
define expect_failure
grep -m 40 "^$(1):\|rror" $(3); \
if [ $(2) -ne 0 ] && grep -q "$(4)" $(3); then echo "$(1): the check failed on the bad input, as it must"; \
else echo "$(1): the bad input was not caught as expected, log $(3)"; exit 1; fi
endef

# FOUR-STATE CHECK
FOURSTATE_DIR := $(CHECKS_DIR)/fourstate
FOURSTATE_BENCH := tests/fourstate_tb.sv
FOURSTATE_NETLIST ?= build/cpr_engine/synth/cpr_engine.v
FOURSTATE_RTL ?= $(ENGINE_RTL)
FOURSTATE_BAD_ARGS = $(shell grep -v '^\#' tests/cases/fourstate_no_axi_reset/plusargs)

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-bad

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl: $(FOURSTATE_RTL) $(RTL_MODELS) $(FOURSTATE_BENCH)
	@mkdir -p $(FOURSTATE_DIR)
	@$(call simulate,fourstate_tb,$^,$(FOURSTATE_DIR)/rtl.log,); status=$$?; \
	$(call expect_pass,fourstate,$$status,$(FOURSTATE_DIR)/rtl.log,^fourstate: PASSED)
	@echo "fourstate: RTL passed"

fourstate-netlist: $(GATE_MODELS) $(MACRO_MODELS) $(FOURSTATE_NETLIST) $(FOURSTATE_BENCH)
	@mkdir -p $(FOURSTATE_DIR)
	@$(call simulate,fourstate_tb,$^,$(FOURSTATE_DIR)/netlist.log,$(SIM_GATE_OPTIONS)); status=$$?; \
	$(call expect_pass,fourstate,$$status,$(FOURSTATE_DIR)/netlist.log,^fourstate: PASSED)
	@echo "fourstate: $(FOURSTATE_NETLIST) passed"

# The AXI reset is never asserted, so the AXI outputs must stay unknown and be reported.
fourstate-bad: $(ENGINE_RTL) $(RTL_MODELS) $(FOURSTATE_BENCH)
	@mkdir -p $(FOURSTATE_DIR)
	@$(call simulate,fourstate_tb,$^,$(FOURSTATE_DIR)/bad.log,$(FOURSTATE_BAD_ARGS)); status=$$?; \
	$(call expect_failure,fourstate,$$status,$(FOURSTATE_DIR)/bad.log,^fourstate: [0-9]* checks$(comma) [1-9][0-9]* unknown)

# SCAN SHIFT
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_BENCH := tests/scan_shift_tb.sv
SCAN_NETLIST ?= $(PNR_RESULTS)/3_place.v
SCAN_CHAINS ?= $(PNR_RESULTS)/3_place.chains
SCAN_SWAP := tests/cases/scan_swap/swap.txt

# Placement writes the chain order beside its netlist.
$(SCAN_CHAINS): $(PNR_RESULTS)/3_place.odb ;

.PHONY: scan-shift scan-shift-bad

scan-shift: scripts/scan_shift.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(GATE_MODELS) $(MACRO_MODELS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_DIR)
	@tclsh scripts/scan_shift.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)
	@$(call simulate,scan_shift_tb,$(GATE_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH),$(SCAN_DIR)/sim.log,\
	$(SIM_GATE_OPTIONS) +chains=$(SCAN_DIR)/chains.hex); status=$$?; \
	$(call expect_pass,scan shift,$$status,$(SCAN_DIR)/sim.log,^scan shift: PASSED)
	@echo "scan shift: $(SCAN_NETLIST) passed"

# Two flops in different chains have their scan inputs exchanged in a copy of the netlist.
scan-shift-bad: scripts/scan_shift.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(GATE_MODELS) $(MACRO_MODELS) $(SCAN_BENCH) $(SCAN_SWAP)
	@mkdir -p $(SCAN_DIR)/bad
	@tclsh scripts/scan_shift.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/bad $(SCAN_SWAP)
	@$(call simulate,scan_shift_tb,$(GATE_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/bad/netlist.v $(SCAN_BENCH),\
	$(SCAN_DIR)/bad/sim.log,$(SIM_GATE_OPTIONS) +chains=$(SCAN_DIR)/bad/chains.hex); status=$$?; \
	$(call expect_failure,scan shift,$$status,$(SCAN_DIR)/bad/sim.log,^scan shift: chain [0-9]* fails)
