SHELL := /bin/bash
.DEFAULT_GOAL := synth

THREADS ?= 4

include tools/tools.mk
include tools/joint_inputs.mk

# DESIGN
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ENGINE_RTL := $(call design_files,designs/cpr_engine.json)
PAIR_RTL := $(call design_files,designs/cpr_pair.json)
ENGINE_FUNC_SDC := constraints/cpr_engine_func.sdc
PAIR_FUNC_SDC := constraints/cpr_pair_func.sdc

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib

# The first library sets the units and the SRAM view is in ns, so RVT leads and the SRAM comes last.
SYNTH_LIBS := $(call ss_libs,RVT) $(call ss_libs,LVT) $(call ss_libs,SLVT) $(LIB_DIR)/fakeram_32x46.lib

# DFFHQx4 has no scan twin, and scan flops are swapped in by the flow.
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* SDF* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash changes, so a stage reruns
# on new content and never on a date alone. Inputs are the stamp's prerequisites.
define stamp
@mkdir -p $(@D)
@sum=$$( { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
# The units are the modules that the engine's top instantiates. Each is synthesized with its ports kept.
ENGINE_UNITS := cpr_accum cpr_axi cpr_bank_read cpr_clock_gate cpr_demap cpr_error cpr_fit cpr_frame cpr_line \
	cpr_llr_out cpr_pilot cpr_reset cpr_rotate cpr_sched cpr_sram_32x46 cpr_ts

SYNTH_DIR := build/cpr_engine/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cpr_engine.v
PAIR_SYNTH_DIR := build/cpr_pair/synth
PAIR_NETLIST := $(PAIR_SYNTH_DIR)/cpr_pair.v

$(SYNTH_DIR)/inputs.sha256: $(ENGINE_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(ENGINE_UNITS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,cpr_engine,$(ENGINE_FUNC_SDC),$(SYNTH_DIR),$(ENGINE_RTL),,$(ENGINE_UNITS),)
	@cat $(SYNTH_DIR)/flavours.tsv

# The engine is a hardened block at the pair, so the pair's netlist holds it as an instance.
$(PAIR_SYNTH_DIR)/inputs.sha256: $(PAIR_RTL) $(PAIR_FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(PAIR_NETLIST): $(PAIR_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cpr_pair,$(PAIR_FUNC_SDC),$(PAIR_SYNTH_DIR),$(PAIR_RTL),cpr_engine)

.PHONY: synth synth-pair
synth: $(SYNTH_NETLIST)
synth-pair: $(PAIR_NETLIST)

# LAYOUT
NETLIST := $(SYNTH_NETLIST)
SDC := $(ENGINE_FUNC_SDC)
include flow/flow.mk

PLACED_DEF ?= $(PNR_RESULTS)/3_place.def
PLACED_NETLIST ?= $(PNR_RESULTS)/3_place.v

# The placement step writes its DEF and netlist beside the database.
$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_RESULTS)/3_place.odb ;

# RELEASED ENGINE
# Release 1.4 is a metal-only ECO of the 1.3 layout (eco/). The flow above still builds the 1.3 base that the ECO
# starts from. The pair is built on the ECO's views and GDS, and its flat timing and drop split read the ECO's layout.
ECO_PNR := build/eco/pnr
ENGINE_RESULTS := $(ECO_PNR)
ENGINE_DB := $(PNR_RESULTS)/4_cts.odb
PAIR_ENGINE_FINAL := $(ECO_PNR)/7_final
IR_ENGINE_REPORT := build/signoff/cpr_engine_eco/report.json

include flow/pair/pair.mk

# OWN CHECKS
include scripts/checks.mk
include scripts/metrics.mk
include scripts/proofs.mk
include scripts/power.mk
include scripts/cases.mk
include scripts/gate_scan.mk
include scripts/spares.mk
include scripts/synth_units.mk
include scripts/views_compare.mk
include scripts/area.mk
include scripts/scan_order.mk
include scripts/unit_compare.mk
include scripts/axi_order.mk
include scripts/unit_gaps.mk

# RELEASE 1.4 ECO
include eco/source.mk
include eco/eco.mk
include eco/cases.mk
include eco/taps.mk
include eco/report.mk

# THE 144 GBD SPEED GRADE
include grade/grade.mk

# RELEASE 1.6, THE COMPACT ENGINE
include compact/compact.mk
include scripts/joint_inputs.mk
include scripts/released.mk

# EQUIVALENCE
EQ_DIR := build/cpr_engine/equivalence

$(EQ_DIR)/synth.sha256: $(SYNTH_NETLIST) $(ENGINE_RTL) $(EQUIVALENCE_INPUTS) FORCE
	$(call stamp,$(SYNTH_LIBS))

$(EQ_DIR)/synth.passed: $(EQ_DIR)/synth.sha256
	$(call equivalence,cpr_engine,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR)/synth,$(ENGINE_RTL))
	@cp $< $@

$(EQ_DIR)/place.sha256: $(PLACED_NETLIST) $(ENGINE_RTL) $(EQUIVALENCE_INPUTS) FORCE
	$(call stamp,$(SYNTH_LIBS))

$(EQ_DIR)/place.passed: $(EQ_DIR)/place.sha256 $(SYNTH_NETLIST)
	$(call equivalence,cpr_engine,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR)/place,$(ENGINE_RTL))
	@cp $< $@

.PHONY: equivalence equivalence-synth equivalence-place
equivalence: equivalence-synth equivalence-place
equivalence-synth: $(EQ_DIR)/synth.passed
equivalence-place: $(EQ_DIR)/place.passed

# HAND-OFF
# The views for chip integration, under the names the chip team uses. The pin order is the LEF's.
# The SDC of each mode and corner is written from the layout with its port delays resolved, since the chip team
# lacks the sign-off's mean-arrival procedure, and is checked against the flow's before it stays.
HANDOFF_DIR := build/handoff/cpr_engine
include scripts/handoff.mk

# Release 1.9's views are the compact engine's at 1125 MHz (compact-handoff) and at 1062.5 MHz, written into the
# compact engine's folder (level-136-compact-handoff). The views of releases 1.3 to 1.8 come from make
# handoff-released, from the release commit of 1.8 (scripts/released.mk). Each goes into a folder of its own, and its
# manifest names the release.
.PHONY: handoff handoff-released handoff-base handoff-files
handoff: compact-handoff level-136-compact-handoff

handoff-base: gds views
	@$(MAKE) --no-print-directory handoff-files HANDOFF_LEVEL=cpr_engine HANDOFF_RELEASE=1.3

handoff-files:
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/MANIFEST
	cp $(HANDOFF_RESULTS)/7_final.gds $(HANDOFF_DIR)/cpr_engine.gds
	cp $(HANDOFF_RESULTS)/7_final.v $(HANDOFF_DIR)/cpr_engine.v
	cp $(HANDOFF_RESULTS)/7_final.spef $(HANDOFF_DIR)/cpr_engine.spef
	cp $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_RESULTS)/views/cpr_engine_$(corner).lib) \
	  $(HANDOFF_RESULTS)/views/cpr_engine.lef $(HANDOFF_DIR)/
	$(handoff_sdc)
	python3 scripts/pin_order.py $(HANDOFF_RESULTS)/7_final.def $(HANDOFF_DIR)/cpr_engine_pins.csv
	$(handoff_manifest)

# LAYOUT PICTURE
# The picture in the documents and the table of cells by unit read the final DEF as it stands. It is no
# prerequisite, so neither target can start the layout flow, and both scripts stop on a missing file.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_32x46.lef
CELLS_BY_UNIT := $(PNR_RESULTS)/reports/cells_by_unit.rst

.PHONY: layout-picture cells-by-unit
layout-picture:
	python3 flow/scripts/picture.py engine $(PNR_RESULTS)/7_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) \
	  --width 760 -o doc/cpr_engine_layout.png

cells-by-unit:
	@mkdir -p $(dir $(CELLS_BY_UNIT))
	python3 scripts/cells_by_unit.py $(PNR_RESULTS)/7_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) \
	  -o $(CELLS_BY_UNIT)

# STEP LISTS
# $(call run_steps,TARGETS,NAME) runs every target even after a failure, so one run shows all that is broken, and
# ends on a count line.
define run_steps
passed=0; failed=0; failures=""; \
for step in $(1); do \
	echo "=== $$step"; start=$$SECONDS; \
	if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	echo "=== $$step $$result in $$((SECONDS - start)) s"; \
done; \
[ -z "$$failures" ] || echo "failed steps:$$failures"; \
echo "$(2): $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# SIGN-OFF
# The sign-off's own jobs; make signoff runs two sign-offs side by side and gives each fewer.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)

.PHONY: bench bench-mutants bench-pair early early-engine early-pair signoff signoff-engine signoff-pair
bench:
	$(SIGNOFF) signoff/cpr_engine.toml --only lock,design,bench --out build/signoff/bench

bench-mutants:
	$(SIGNOFF) signoff/cpr_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-pair: eco-source
	$(SIGNOFF) signoff/cpr_pair.toml --only lock,design,bench,coverage --out build/signoff/bench_pair

early: early-engine early-pair

early-engine: $(PLACED_DEF)
	$(SIGNOFF) signoff/cpr_engine.toml --early $(PLACED_DEF)

early-pair: $(PAIR_NETLIST)
	$(SIGNOFF) signoff/cpr_pair.toml --early $(PAIR_NETLIST)

signoff-engine: gds views
	$(SIGNOFF) signoff/cpr_engine.toml

# The pair's level check needs the engine's run to have passed on the same GDS.
signoff-pair: pair-gds
	$(SIGNOFF) signoff/cpr_pair.toml

# RECORD
# The sign-off command rewrites runs/signoff.csv with its three figure columns alone, so a run that records goes
# through this target. The rows that the run measured get this release and the checkout's commit, and every other row
# keeps its own. A checkout with changes to its tracked files has no commit to name, unless RECORD_COMMIT names one.
RELEASE := 1.9
RECORD_CONFIG ?=
RECORD_ONLY ?=
RECORD_COMMIT ?=
RECORD_DIR := build/record
record_name = $(basename $(notdir $(RECORD_CONFIG)))
record_out = $(if $(RECORD_ONLY),$(RECORD_DIR)/$(record_name),build/signoff/$(record_name))

.PHONY: record record-bad
record:
	@test -n "$(RECORD_CONFIG)" || { echo "record: name the configuration, RECORD_CONFIG=signoff/NAME.toml"; exit 1; }
	@test -n "$(RECORD_COMMIT)" || test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs/signoff.csv')" \
	  || { echo "record: the checkout has changes, so no commit holds what the run measures"; exit 1; }
	@mkdir -p $(RECORD_DIR)
	@cp runs/signoff.csv $(RECORD_DIR)/before.csv
	@commit=$${RECORD_COMMIT:-$$(git rev-parse --short=7 HEAD)}; \
	  $(SIGNOFF) $(RECORD_CONFIG) --record $(if $(RECORD_ONLY),--only $(RECORD_ONLY)) --out $(record_out); status=$$?; \
	  python3 scripts/record_columns.py $(RECORD_DIR)/before.csv runs/signoff.csv --name $(record_name) \
	    --report $(record_out)/report.json --release $(RELEASE) --commit $$commit \
	  || { cp $(RECORD_DIR)/before.csv runs/signoff.csv; echo "record: runs/signoff.csv is left as it was"; exit 1; }; \
	  exit $$status

# A record that the sign-off command rewrote alone has no release or commit, and must be refused.
record-bad:
	@mkdir -p $(RECORD_DIR)/bad
	@cut -d, -f1-3 runs/signoff.csv > $(RECORD_DIR)/bad/before.csv
	@cp $(RECORD_DIR)/bad/before.csv $(RECORD_DIR)/bad/signoff.csv
	@echo '{"name": "cpr_engine", "figures": {"synth_cells": 99138}}' > $(RECORD_DIR)/bad/report.json
	@python3 scripts/record_columns.py $(RECORD_DIR)/bad/before.csv $(RECORD_DIR)/bad/signoff.csv --name cpr_engine \
	  --report $(RECORD_DIR)/bad/report.json --release $(RELEASE) --commit 0000000 > $(RECORD_DIR)/bad/check.log; \
	  status=$$?; cat $(RECORD_DIR)/bad/check.log; \
	  if [ $$status -ne 0 ] && grep -q "^record: FAIL .*has no release and commit" $(RECORD_DIR)/bad/check.log; then \
	    echo "record-bad: the record without release and commit was refused, as it must"; \
	  else echo "record-bad: the record without release and commit was taken"; exit 1; fi

# The final layout's netlist, with its hold buffers and spare cells, is simulated as well as the placed one.
.PHONY: fourstate-final scan-shift-final
fourstate-final: $(PNR_RESULTS)/7_final.odb
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(PNR_RESULTS)/7_final.v \
	  FOURSTATE_DIR=$(CHECKS_DIR)/fourstate_final

scan-shift-final: $(PNR_RESULTS)/7_final.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PNR_RESULTS)/7_final.v SCAN_DIR=$(CHECKS_DIR)/scan_shift_final

# The 136 GBd level of the compact engine runs the compact targets with COMPACT_RELEASE=1.7, its layout settings
# (level-136-TARGET).
LEVEL_136_STEPS := signoff-compact signoff-compact-pair compact-floorplan-check compact-equivalence compact-fourstate \
	compact-scan-shift compact-scan-order compact-spare-check compact-metrics compact-lead-paths compact-flat-timing \
	compact-flat-joint compact-joint-names compact-ir-split compact-power-by-unit compact-handoff

level-136-%:
	@$(MAKE) --no-print-directory COMPACT_RELEASE=1.7 $*

# Release 1.9: the compact engine at 1125 MHz and at 1062.5 MHz, each with its pair, and every own check on their
# layouts, the pairs' flat timing in both modes and with joint inputs among them. The two levels' steps run side by
# side, each list in order with its log in build/signoff_steps, and their sign-offs on SIGNOFF_SIDE_JOBS jobs each, which
# two engine sign-offs fit in 47 GB with. The released builds, 1.3 to 1.8, are then rebuilt from the release commit of
# 1.8 and compared with the sums of their release runs (released-check), and their LEFs with 1.9's; their sign-offs
# run there in signoff-released.
SIGNOFF_1125_STEPS := signoff-compact signoff-compact-pair compact-floorplan-check compact-synth-units \
	compact-equivalence compact-fourstate compact-scan-shift compact-scan-order compact-spare-check compact-metrics \
	compact-lead-paths compact-views-compare compact-flat-timing compact-flat-joint compact-flat-joint-bad \
	compact-joint-names compact-joint-names-bad compact-ir-split compact-power-by-unit compact-handoff unit-compare \
	unit-proofs unit-gaps
SIGNOFF_136_STEPS := $(addprefix level-136-,$(LEVEL_136_STEPS))
SIGNOFF_LAST_STEPS := released-check released-lef-check
SIGNOFF_SIDE_JOBS := 6
SIGNOFF_STEPS_DIR := build/signoff_steps

.PHONY: signoff-1125-steps signoff-136-steps signoff-last-steps
signoff-1125-steps:
	@$(call run_steps,$(SIGNOFF_1125_STEPS),signoff at 1125 MHz)

signoff-136-steps:
	@$(call run_steps,$(SIGNOFF_136_STEPS),signoff at 1062.5 MHz)

signoff-last-steps:
	@$(call run_steps,$(SIGNOFF_LAST_STEPS),signoff of the released builds)

# The 1062.5 MHz level's layout is built before the lists start, since the 1125 MHz list's views comparison reads it.
signoff:
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(MAKE) --no-print-directory compact-synth level-136-compact-gds level-136-compact-views
	@$(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) signoff-1125-steps > $(SIGNOFF_STEPS_DIR)/1125.log 2>&1 & \
	  $(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) signoff-136-steps > $(SIGNOFF_STEPS_DIR)/136.log 2>&1; \
	  wait; \
	  $(MAKE) --no-print-directory signoff-last-steps > $(SIGNOFF_STEPS_DIR)/released.log 2>&1; \
	  cat $(SIGNOFF_STEPS_DIR)/1125.log $(SIGNOFF_STEPS_DIR)/136.log $(SIGNOFF_STEPS_DIR)/released.log; \
	  passed=0; failed=0; \
	  for log in 1125 136 released; do \
	    line=$$(tail -n 3 $(SIGNOFF_STEPS_DIR)/$$log.log | grep -E ": [0-9]+ passed, [0-9]+ failed$$") \
	      || { echo "signoff: the step list of $$log ended without its count"; failed=$$((failed + 1)); continue; }; \
	    passed=$$((passed + $$(echo "$$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/'))); \
	    failed=$$((failed + $$(echo "$$line" | sed -E 's/.* ([0-9]+) failed$$/\1/'))); \
	  done; \
	  grep -h "^failed steps:" $(SIGNOFF_STEPS_DIR)/*.log; \
	  echo "signoff: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# CONTINUOUS INTEGRATION
# The compact engine at 1125 MHz: its bench with coverage and mutants at both levels, synthesis by unit with its bad
# input, placement with the floorplan check, the placed netlist's proof, the sign-off's early checks, and the reworked
# units against their 1.4 text (bench and proofs, with their bad inputs). Of the flows of the earlier levels, which
# build this checkout's RTL, the quick syntheses, placements and bad inputs stay. The released builds themselves are
# rebuilt from the release commit of 1.8 (make released-check) and signed off there (make signoff-released).
CI_STEPS := bench-compact-mutants bench-compact-pair compact-synth compact-synth-units compact-synth-units-bad \
	compact-place compact-floorplan-check compact-floorplan-check-bad compact-equivalence-place compact-early \
	unit-compare unit-compare-bad unit-proofs unit-proofs-bad unit-gaps unit-gaps-bad axi-order axi-order-bad \
	cases-check bench-bad gate-scan-bad synth synth-units-check synth-units-check-bad synth-pair place floorplan-check \
	floorplan-check-bad spare-check spare-check-bad fourstate fourstate-bad scan-shift scan-shift-bad power-by-unit-bad \
	record-bad handoff-manifest-bad eco-bench-sim eco-bench-bad-rtl eco-bench-bad-placed eco-bench-bad-mutants eco-locked-bench-rtl eco-synth \
	eco-synth-units eco-synth-units-bad eco-place eco-taps-bad grade-synth grade-synth-units-bad power-workload-bad power-workload-energy-bad \
	released-check-bad

.PHONY: ci
ci:
	@$(call run_steps,$(CI_STEPS),ci)
