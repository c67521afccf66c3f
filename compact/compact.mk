# THE COMPACT ENGINE
# The function of release 1.4 with the arbitration of release 1.9, from the sources that designs/cpr_engine_compact.json
# lists (rtl/ with the reworked units of compact/rtl/), synthesized by unit at 941 ps and laid out by the same flow
# scripts with compact/settings.tcl read after flow/settings.tcl. The die was sized from the netlist in release 1.6.
# COMPACT_RELEASE names the layout settings by the release that set them. 1.8, the default, lays out the 144 GBd level
# (cpr_engine_compact_1125) with compact/grade_1125.tcl, which reads compact/tapeout.tcl first. 1.7 lays out the
# 136 GBd level (cpr_engine_compact) with compact/tapeout.tcl, which reads compact/settings.tcl first. From this
# checkout both build release 1.9 (COMPACT_RELEASE_NAME). 1.6 lays out with compact/settings.tcl alone, for the bad
# inputs that read its layout. Every file of the build lies under its own folders.
COMPACT_RELEASE ?= 1.8
COMPACT_LEVEL := cpr_engine_compact
COMPACT_PAIR_LEVEL := cpr_pair_compact
COMPACT_SDC := constraints/cpr_engine_func.sdc
ifeq ($(COMPACT_RELEASE),1.6)
COMPACT_DIR := build/compact
COMPACT_PNR := build/pnr/cpr_engine_compact
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_PAIR_RESULTS ?= build/pair_compact
COMPACT_RELEASE_NAME := none
else ifeq ($(COMPACT_RELEASE),1.7)
COMPACT_DIR := build/compact17
COMPACT_PNR := build/pnr/cpr_engine_compact17
COMPACT_SETTINGS := compact/tapeout.tcl
COMPACT_SETTINGS_SOURCED := compact/settings.tcl
COMPACT_PAIR_RESULTS ?= build/pair_compact17
COMPACT_RELEASE_NAME := 1.9
else ifeq ($(COMPACT_RELEASE),1.8)
COMPACT_DIR := build/compact18
COMPACT_PNR := build/pnr/cpr_engine_compact_1125
COMPACT_SETTINGS := compact/grade_1125.tcl
COMPACT_SETTINGS_SOURCED := compact/tapeout.tcl compact/settings.tcl
COMPACT_PAIR_RESULTS ?= build/pair_compact_1125
COMPACT_RELEASE_NAME := 1.9
COMPACT_LEVEL := cpr_engine_compact_1125
COMPACT_PAIR_LEVEL := cpr_pair_compact_1125
COMPACT_SDC := constraints/cpr_engine_1125_func.sdc
COMPACT_PAIR_SDC_VARS := PAIR_SDC=constraints/cpr_pair_1125_func.sdc PAIR_FUNC_SDC=constraints/cpr_pair_1125_func.sdc
else
$(error COMPACT_RELEASE is 1.6, 1.7 or 1.8, not $(COMPACT_RELEASE))
endif
COMPACT_DESIGN := designs/cpr_engine_compact.json
COMPACT_RTL := $(call design_files,$(COMPACT_DESIGN))
COMPACT_SHIFT_SDC := constraints/cpr_engine_shift.sdc
# Synthesis reads the 1062.5 MHz constraints for both levels: the 144 GBd level lays out the netlist of the 136 GBd
# level, so that it takes its speed from the layout and keeps the starting utilization of 56.25%.
COMPACT_SYNTH_SDC := constraints/cpr_engine_func.sdc
ifeq ($(COMPACT_RELEASE),1.8)
COMPACT_SYNTH_DIR := build/compact17/synth
else
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
endif
COMPACT_SYNTH_NETLIST := $(COMPACT_SYNTH_DIR)/cpr_engine.v
COMPACT_NETLIST := $(COMPACT_SYNTH_NETLIST)

# SYNTHESIS BY UNIT
# High effort: 2.6% less area than medium on the compact RTL, with every register kept.
COMPACT_SYNTH_EFFORT := high

$(COMPACT_SYNTH_DIR)/inputs.sha256: $(COMPACT_RTL) $(COMPACT_SYNTH_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(ENGINE_UNITS) $(COMPACT_SYNTH_EFFORT))

$(COMPACT_SYNTH_NETLIST): SYNTH_EFFORT = $(COMPACT_SYNTH_EFFORT)

$(COMPACT_SYNTH_NETLIST): $(COMPACT_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cpr_engine,$(COMPACT_SYNTH_SDC),$(COMPACT_SYNTH_DIR),$(COMPACT_RTL),,$(ENGINE_UNITS),)
	@cat $(COMPACT_SYNTH_DIR)/flavours.tsv

.PHONY: compact-synth
compact-synth: $(COMPACT_SYNTH_NETLIST)

# LAYOUT
# The flow's own targets in a make of their own, pointed at the compact netlist, settings and folder.
COMPACT_LAYOUT_VARS = PNR_RESULTS=$(COMPACT_PNR) NETLIST=$(COMPACT_NETLIST) SDC=$(COMPACT_SDC) \
  FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) FLOW_SETTINGS_SOURCED="$(COMPACT_SETTINGS_SOURCED)"
COMPACT_FLOW = $(MAKE) --no-print-directory $(COMPACT_LAYOUT_VARS)

# The flow's eco stage is reached through compact-final: a make of "eco" would also run the 1.4 ECO of eco/eco.mk.
.PHONY: compact-floorplan compact-pdn compact-place compact-cts compact-route compact-final compact-gds compact-views
compact-floorplan compact-pdn compact-place compact-cts compact-route compact-final compact-gds \
compact-views: compact-%: compact-synth
	@$(COMPACT_FLOW) $*

# FLOORPLAN CHECK
# The check reads the compact settings after the flow's, so it holds the die to their utilization and aspect ranges.
# Three bad inputs must fail it: signal routing on M8, a utilization range that starts above the die's, and a die area
# limit below the die's.
COMPACT_FLOORPLAN_CHECK = FLOORPLAN_DEF=$(COMPACT_PNR)/1_floorplan.def PLACED_DEF=$(COMPACT_PNR)/3_place.def \
  $(PNR) scripts/check_floorplan.tcl
COMPACT_BAD_SETTINGS := tests/cases/floorplan_wrong_layer/settings.tcl tests/cases/floorplan_compact_sparse/settings.tcl \
  tests/cases/floorplan_compact_oversized/settings.tcl

.PHONY: compact-floorplan-check compact-floorplan-check-bad
compact-floorplan-check: compact-place
	@SETTINGS="$(FLOW_SETTINGS) $(COMPACT_SETTINGS)" $(COMPACT_FLOORPLAN_CHECK) > $(COMPACT_PNR)/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -h "^floorplan check" $(COMPACT_PNR)/logs/floorplan_check.log; exit $$status

compact-floorplan-check-bad: compact-place
	@for bad in $(COMPACT_BAD_SETTINGS); do \
	  log=$(COMPACT_PNR)/logs/floorplan_check_bad_$$(basename $$(dirname $$bad)).log; \
	  SETTINGS="$(FLOW_SETTINGS) $(COMPACT_SETTINGS) $$bad" $(COMPACT_FLOORPLAN_CHECK) > $$log 2>&1; status=$$?; \
	  grep -h "FAIL\|checks passed" $$log; \
	  if [ $$status -eq 0 ]; then echo "compact floorplan check passed the bad input $$bad"; exit 1; fi; \
	  echo "compact floorplan check failed on $$bad, as it must"; \
	done

# GAP
# A database of the compact layout timed under its release's constraints, its failing paths grouped by start and end
# unit (flow/scripts/gap.tcl, as for the 1.5 grade): setup at SS, hold at FF. GAP_STAGE names the database.
.PHONY: compact-gap
compact-gap:
	@$(MAKE) --no-print-directory grade-gap GAP_RESULTS=$(COMPACT_PNR) GRADE_SDC=$(COMPACT_SDC) \
	  GRADE_SETTINGS=$(COMPACT_SETTINGS)

# OWN CHECKS ON THE COMPACT LAYOUT
# The 1.3 targets in a make of their own, pointed at the compact netlist, database, constraints and folders.
COMPACT_CHECKS_DIR := $(COMPACT_DIR)/checks
COMPACT_METRICS_DIR := $(COMPACT_DIR)/metrics
COMPACT_SIGNOFF_DIR := build/signoff/$(COMPACT_LEVEL)
COMPACT_HANDOFF_DIR := build/handoff/$(COMPACT_LEVEL)
COMPACT_METRICS := clock-check vt-check views-check hold-paths
COMPACT_CHECK = $(MAKE) --no-print-directory $(COMPACT_LAYOUT_VARS) ENGINE_FINAL=$(COMPACT_PNR)/7_final \
  ENGINE_FUNC_SDC=$(COMPACT_SDC) METRICS_DIR=$(COMPACT_METRICS_DIR)

.PHONY: compact-fourstate compact-scan-shift compact-spare-check compact-metrics compact-handoff \
  $(addprefix compact-,$(COMPACT_METRICS))

# The four-state bench reads ID, so the compact engine runs the copy that expects revision 2, as the ECO does.
compact-fourstate: compact-final eco-source $(ECO_FOURSTATE_BENCH)
	@$(MAKE) --no-print-directory fourstate FOURSTATE_RTL="$(COMPACT_RTL)" FOURSTATE_NETLIST=$(COMPACT_PNR)/7_final.v \
	  FOURSTATE_BENCH=$(ECO_FOURSTATE_BENCH) FOURSTATE_DIR=$(COMPACT_CHECKS_DIR)/fourstate

# The chains are ordered again by clock leaf once the tree is built, so the checks read the tree stage's chains file.
COMPACT_CHAINS := $(COMPACT_PNR)/4_cts.chains

compact-scan-shift: compact-final
	@$(COMPACT_CHECK) scan-shift SCAN_CHAINS=$(COMPACT_CHAINS) SCAN_NETLIST=$(COMPACT_PNR)/7_final.v \
	  SCAN_DIR=$(COMPACT_CHECKS_DIR)/scan_shift

# Release 1.7 orders the chains by hold gap, so the check also reads the clock figures that the tree stage wrote.
ifeq ($(COMPACT_RELEASE),1.6)
COMPACT_SCAN_ORDER = scan-order scan-order-bad
else
COMPACT_SCAN_ORDER = scan-order scan-order-bad scan-order-gap-bad scan-order-branch-bad \
  SCAN_CLOCKS=$(COMPACT_PNR)/4_cts.clocks
endif

.PHONY: compact-scan-order
compact-scan-order: compact-final
	@$(COMPACT_CHECK) $(COMPACT_SCAN_ORDER) SCAN_CHAINS=$(COMPACT_CHAINS) SCAN_NETLIST=$(COMPACT_PNR)/7_final.v \
	  SCAN_ORDER_DIR=$(COMPACT_CHECKS_DIR)/scan_order

compact-spare-check: compact-final
	@$(COMPACT_CHECK) spare-check-final

$(addprefix compact-,$(COMPACT_METRICS)): compact-%: compact-views
	@$(COMPACT_CHECK) $*

compact-metrics: $(addprefix compact-,$(COMPACT_METRICS))

# The hand-off, with its SDC written from the compact layout and checked against the flow's.
compact-handoff: compact-gds compact-views
	@$(COMPACT_CHECK) handoff-files HANDOFF_RESULTS=$(COMPACT_PNR) HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) \
	  HANDOFF_CHECK_OUT=$(COMPACT_METRICS_DIR)/handoff HANDOFF_SDC_func=$(COMPACT_SDC) \
	  HANDOFF_LEVEL=$(COMPACT_LEVEL) HANDOFF_RELEASE=$(COMPACT_RELEASE_NAME)

# SYNTHESIS BY UNIT
# As for 1.3 (scripts/synth_units.mk), with the same kinds of change written against the compact text. Each copy keeps
# the sources at their own paths, so a case's patch names the files as they lie in the repository.
COMPACT_UNITS_DIR := $(COMPACT_DIR)/synth_units
COMPACT_UNITS_CASES := synth_units_axi_compact synth_units_port_compact synth_units_demap_llr_compact
COMPACT_UNITS_BAD_CASE := synth_units_two_units_compact

$(COMPACT_UNITS_DIR)/%/check.status: SYNTH_EFFORT = $(COMPACT_SYNTH_EFFORT)
compact-synth-units: SYNTH_EFFORT = $(COMPACT_SYNTH_EFFORT)

$(COMPACT_UNITS_DIR)/%/check.status: $(COMPACT_SYNTH_NETLIST) FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/source
	@cp --parents $(COMPACT_RTL) $(@D)/source/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(@D)/source < tests/cases/$*/rtl.patch
	$(call synthesize,cpr_engine,$(COMPACT_SYNTH_SDC),$(@D),$(addprefix $(@D)/source/,$(COMPACT_RTL)),,$(ENGINE_UNITS),$(COMPACT_SYNTH_DIR)/borders.txt)
	@python3 scripts/compare_units.py $(COMPACT_SYNTH_DIR)/cpr_engine_units.v $(@D)/cpr_engine_units.v --top cpr_engine \
	  $$(sed 's/^/--changed-unit /' tests/cases/$*/units) > $(@D)/check.log; echo $$? > $@

.PHONY: compact-synth-units compact-synth-units-bad
compact-synth-units: $(COMPACT_SYNTH_NETLIST)
	@rm -rf $(COMPACT_UNITS_DIR)/same
	$(call synthesize,cpr_engine,$(COMPACT_SYNTH_SDC),$(COMPACT_UNITS_DIR)/same,$(COMPACT_RTL),,$(ENGINE_UNITS),$(COMPACT_SYNTH_DIR)/borders.txt)
	@cmp $(COMPACT_UNITS_DIR)/same/cpr_engine.v $(COMPACT_SYNTH_NETLIST) \
	  || { echo "CHECK synth-units FAIL the compact RTL with its own port times gives another netlist"; exit 1; }
	@echo "synth-units: the compact RTL with its own port times gives the compact netlist byte for byte"
	@$(MAKE) --no-print-directory $(foreach case,$(COMPACT_UNITS_CASES),$(COMPACT_UNITS_DIR)/$(case)/check.status)
	@failed=0; for case in $(COMPACT_UNITS_CASES); do \
	  echo "synth-units: $$case, a change of $$(xargs < tests/cases/$$case/units)"; \
	  grep -v "byte for byte the base's$$" $(COMPACT_UNITS_DIR)/$$case/check.log; \
	  [ "$$(cat $(COMPACT_UNITS_DIR)/$$case/check.status)" = 0 ] || failed=1; \
	done; exit $$failed

compact-synth-units-bad: $(COMPACT_UNITS_DIR)/$(COMPACT_UNITS_BAD_CASE)/check.status
	@grep "CHECK\|cpr_ts" $(COMPACT_UNITS_DIR)/$(COMPACT_UNITS_BAD_CASE)/check.log
	@if [ "$$(cat $<)" != 0 ] && grep -q "^CHECK synth-units FAIL .*cpr_ts" $(COMPACT_UNITS_DIR)/$(COMPACT_UNITS_BAD_CASE)/check.log; then \
	  echo "compact-synth-units-bad: the check failed on the change of two units, as it must"; \
	else echo "compact-synth-units-bad: the change of two units was not caught"; exit 1; fi

# EQUIVALENCE WITH THE COMPACT RTL
# The synthesized netlist and the placed and final ones, each against the compact RTL with the synthesis' stages as
# hints.
COMPACT_EQ_DIR := $(COMPACT_DIR)/equivalence

# The stages write these netlists beside their databases; in a make pointed at the compact layout, the flow's rules name them.
ifneq ($(PNR_RESULTS),$(COMPACT_PNR))
$(COMPACT_PNR)/3_place.v $(COMPACT_PNR)/7_final.v: ;
endif

$(COMPACT_EQ_DIR)/%.sha256: $(COMPACT_PNR)/%.v $(COMPACT_RTL) $(EQUIVALENCE_INPUTS) FORCE
	$(call stamp,$(SYNTH_LIBS))

$(COMPACT_EQ_DIR)/synth.sha256: $(COMPACT_SYNTH_NETLIST) $(COMPACT_RTL) $(EQUIVALENCE_INPUTS) FORCE
	$(call stamp,$(SYNTH_LIBS))

$(COMPACT_EQ_DIR)/synth.passed: $(COMPACT_EQ_DIR)/synth.sha256
	$(call equivalence,cpr_engine,$(COMPACT_SYNTH_NETLIST),$(COMPACT_SYNTH_DIR)/stages,$(COMPACT_EQ_DIR)/synth,$(COMPACT_RTL))
	@cp $< $@

$(COMPACT_EQ_DIR)/%.passed: $(COMPACT_EQ_DIR)/%.sha256
	$(call equivalence,cpr_engine,$(COMPACT_PNR)/$*.v,$(COMPACT_SYNTH_DIR)/stages,$(COMPACT_EQ_DIR)/$*,$(COMPACT_RTL))
	@cp $< $@

.SECONDARY: $(COMPACT_EQ_DIR)/3_place.sha256 $(COMPACT_EQ_DIR)/7_final.sha256

.PHONY: compact-equivalence compact-equivalence-place
compact-equivalence: compact-final $(COMPACT_EQ_DIR)/synth.passed
	@$(MAKE) --no-print-directory $(COMPACT_EQ_DIR)/7_final.passed

compact-equivalence-place: compact-place $(COMPACT_EQ_DIR)/synth.passed
	@$(MAKE) --no-print-directory $(COMPACT_EQ_DIR)/3_place.passed

# VIEWS AGAINST THE OTHER LEVEL
# The 144 GBd level keeps the outline and pins of the 136 GBd level, and its LEF may differ only in the macro's name.
# The 136 GBd level's settings keep the outline and pins of the 1.6 settings, so its LEF must equal theirs byte for
# byte, and the 1.6 settings' pins must keep the 1.4 edges, order, layers and shape sizes. Every port arc must be timed
# in both, and the moves of the arcs are reported in arcs.tsv.
COMPACT_VIEWS_COMPARE_OUT ?= $(COMPACT_METRICS_DIR)/views_compare
COMPACT_16_PNR := build/pnr/cpr_engine_compact
COMPACT_17_PNR := build/pnr/cpr_engine_compact17
ifeq ($(COMPACT_RELEASE),1.8)
COMPACT_PREVIOUS := 1.7
COMPACT_PREVIOUS_PNR := $(COMPACT_17_PNR)
COMPACT_VIEWS_NAMES := VIEWS_REFERENCE_NAME=cpr_engine_compact VIEWS_RELEASE_NAME=cpr_engine_compact_1125
else
COMPACT_PREVIOUS := 1.6
COMPACT_PREVIOUS_PNR := $(COMPACT_16_PNR)
COMPACT_VIEWS_NAMES := VIEWS_REFERENCE_NAME=1.6 VIEWS_RELEASE_NAME=1.7
endif

# A LEF without its MACRO and END lines, which carry the macro's name
lef_body = grep -v '^MACRO \|^END [A-Za-z0-9_]*$$' $(1) | grep -v '^END LIBRARY'

.PHONY: compact-views-compare
ifeq ($(COMPACT_RELEASE),1.6)
compact-views-compare: eco-views compact-views
	@$(MAKE) --no-print-directory views-compare views-compare-bad VIEWS_REFERENCE=$(ECO_PNR)/views \
	  VIEWS_DIR=$(COMPACT_PNR)/views VIEWS_REFERENCE_NAME=1.4 VIEWS_RELEASE_NAME=1.6 VIEWS_NEW_OUTLINE=1 \
	  VIEWS_COMPARE_OUT=$(COMPACT_VIEWS_COMPARE_OUT)
else
compact-views-compare: compact-views
	@$(MAKE) --no-print-directory COMPACT_RELEASE=$(COMPACT_PREVIOUS) compact-views
	@$(MAKE) --no-print-directory views-compare views-compare-bad VIEWS_REFERENCE=$(COMPACT_PREVIOUS_PNR)/views \
	  VIEWS_DIR=$(COMPACT_PNR)/views $(COMPACT_VIEWS_NAMES) \
	  VIEWS_COMPARE_OUT=$(COMPACT_VIEWS_COMPARE_OUT)
	@mkdir -p $(COMPACT_VIEWS_COMPARE_OUT)/body
	@$(call lef_body,$(COMPACT_PREVIOUS_PNR)/views/cpr_engine.lef) > $(COMPACT_VIEWS_COMPARE_OUT)/body/reference.lef
	@$(call lef_body,$(COMPACT_PNR)/views/cpr_engine.lef) > $(COMPACT_VIEWS_COMPARE_OUT)/body/release.lef
	@$(call lef_body,$(COMPACT_VIEWS_COMPARE_OUT)/bad/cpr_engine.lef) > $(COMPACT_VIEWS_COMPARE_OUT)/body/bad.lef
	@test "$$(grep -c '^MACRO ' $(COMPACT_PNR)/views/cpr_engine.lef)" = 1 \
	  || { echo "CHECK lef-equal FAIL the LEF of $(COMPACT_LEVEL) holds no single MACRO"; exit 1; }
	@cmp -s $(COMPACT_VIEWS_COMPARE_OUT)/body/reference.lef $(COMPACT_VIEWS_COMPARE_OUT)/body/release.lef \
	  && echo "CHECK lef-equal PASS the LEF of $(COMPACT_LEVEL) equals cpr_engine_compact's byte for byte but for the macro's name ($$(grep '^MACRO ' $(COMPACT_PNR)/views/cpr_engine.lef))" \
	  || { echo "CHECK lef-equal FAIL the LEF of $(COMPACT_LEVEL) differs from cpr_engine_compact's"; exit 1; }
	@if cmp -s $(COMPACT_VIEWS_COMPARE_OUT)/body/reference.lef $(COMPACT_VIEWS_COMPARE_OUT)/body/bad.lef; then \
	  echo "CHECK lef-equal-bad FAIL a LEF with axi_clk moved was taken as equal"; exit 1; fi; \
	  echo "CHECK lef-equal-bad PASS lef-equal failed on axi_clk moved past axi_rst_n"
endif

# LANE 0'S CONFIGURATION
# The demappers of lanes 1 to 3 read lane 0's block configuration on full-cycle paths; their worst setup at SS and hold
# at FF on the final layout's extracted wires (scripts/lead_paths.tcl). The 1.4 layout, where every lane holds its
# own configuration, has no such path and must fail it.
COMPACT_LEAD_PATHS = SDC=$(COMPACT_SDC) FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) $(PNR) scripts/lead_paths.tcl

.PHONY: compact-lead-paths compact-lead-paths-bad
compact-lead-paths: compact-final
	@mkdir -p $(COMPACT_CHECKS_DIR)
	@for corner in SS FF; do \
	  RESULTS=$(COMPACT_PNR) CORNER=$$corner LEAD_SPEF=$(COMPACT_PNR)/7_final.spef $(COMPACT_LEAD_PATHS) \
	    > $(COMPACT_CHECKS_DIR)/lead_paths_$$corner.log 2>&1; status=$$?; \
	  grep -h "^lead paths" $(COMPACT_CHECKS_DIR)/lead_paths_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

compact-lead-paths-bad:
	@mkdir -p $(COMPACT_CHECKS_DIR)
	@RESULTS=$(ECO_PNR) CORNER=SS LEAD_SPEF=$(ECO_PNR)/7_final.spef $(COMPACT_LEAD_PATHS) \
	  > $(COMPACT_CHECKS_DIR)/lead_paths_bad.log 2>&1; status=$$?; \
	  grep -h "^lead paths: FAIL" $(COMPACT_CHECKS_DIR)/lead_paths_bad.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "compact-lead-paths-bad: the 1.4 layout passed"; exit 1; fi; \
	  echo "compact-lead-paths-bad: the 1.4 layout failed, as it must"

# THE COMPACT PAIR
# Two compact engines abutted, on the compact engine's views and GDS, by the pair's own flow with the pair's
# constraints of 1.4, whose clocks and budgets the compact levels keep.
COMPACT_PAIR_SYNTH_DIR := $(COMPACT_DIR)/pair_synth
COMPACT_PAIR_SIGNOFF_DIR := build/signoff/$(COMPACT_PAIR_LEVEL)

COMPACT_PAIR_VARS = PAIR_RESULTS=$(COMPACT_PAIR_RESULTS) PAIR_SYNTH_DIR=$(COMPACT_PAIR_SYNTH_DIR) $(COMPACT_PAIR_SDC_VARS) \
  ENGINE_RESULTS=$(COMPACT_PNR) ENGINE_DB=$(COMPACT_PNR)/4_cts.odb PAIR_ENGINE_FINAL=$(COMPACT_PNR)/7_final \
  IR_ENGINE_REPORT=$(COMPACT_SIGNOFF_DIR)/report.json IR_PAIR_REPORT=$(COMPACT_PAIR_SIGNOFF_DIR)/report.json \
  METRICS_DIR=$(COMPACT_METRICS_DIR)
COMPACT_PAIR = $(MAKE) --no-print-directory $(COMPACT_PAIR_VARS)

.PHONY: compact-pair-synth compact-pair-gds compact-pair-ir compact-pair-flat compact-flat-timing compact-ir-split \
  compact-power-by-unit
compact-pair-synth: eco-source
	@$(COMPACT_PAIR) synth-pair

compact-pair-gds compact-pair-ir compact-pair-flat: compact-pair-%: compact-pair-synth
	@$(COMPACT_PAIR) pair-$*

# The sign-off reads the bumps of the compact pair's own outline, as the flow's drop analysis places them.
COMPACT_PAIR_POWER := signoff/$(COMPACT_PAIR_LEVEL)_power.toml

.PHONY: compact-pair-power
compact-pair-power: compact-pair-ir
	@{ echo "# Generated by flow/pair/ir.tcl (make compact-pair-power) from the bump plan in flow/pair/settings.tcl, on the"; \
	  echo "# compact pair's outline; not edited by hand."; echo "[power]"; \
	  cat $(COMPACT_PAIR_RESULTS)/power_sources.toml; } > $(COMPACT_PAIR_POWER)
	@echo "compact-pair-power: $(COMPACT_PAIR_POWER) written, $$(grep -c M9 $(COMPACT_PAIR_POWER)) feed points"

compact-flat-timing compact-ir-split: compact-%:
	@$(COMPACT_PAIR) $*

compact-power-by-unit:
	@$(MAKE) --no-print-directory power-by-unit POWER_SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR) \
	  POWER_LIMITS=signoff/$(COMPACT_LEVEL).limits.toml

# SIGN-OFF
# The bench on the compact RTL, and the sign-off's early checks on the compact placement.
COMPACT_EARLY_DIR := build/signoff/early_$(COMPACT_LEVEL)

.PHONY: signoff-compact signoff-compact-pair bench-compact bench-compact-mutants bench-compact-pair compact-early
signoff-compact: eco-source compact-synth compact-gds compact-views
	$(SIGNOFF) signoff/$(COMPACT_LEVEL).toml

# The pair's level check needs the engine's run to have passed on the same GDS.
signoff-compact-pair: compact-pair-gds compact-pair-power
	$(SIGNOFF) signoff/$(COMPACT_PAIR_LEVEL).toml

bench-compact: eco-source
	$(SIGNOFF) signoff/$(COMPACT_LEVEL).toml --only lock,design,bench --out build/signoff/bench_$(COMPACT_LEVEL)

# The bench with coverage and mutants at both levels, for CI.
bench-compact-mutants: eco-source
	$(SIGNOFF) signoff/$(COMPACT_LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_$(COMPACT_LEVEL)

bench-compact-pair: eco-source
	$(SIGNOFF) signoff/$(COMPACT_PAIR_LEVEL).toml --only lock,design,bench,coverage --out build/signoff/bench_$(COMPACT_PAIR_LEVEL)

compact-early: compact-place
	$(SIGNOFF) signoff/$(COMPACT_LEVEL).toml --early $(COMPACT_PNR)/3_place.def --out $(COMPACT_EARLY_DIR)

# PICTURE
# The compact layout for the documents, from the final DEF as it stands, as for 1.3.
COMPACT_PICTURE := doc/$(COMPACT_LEVEL)_layout.png

.PHONY: compact-picture compact-pair-picture
compact-picture:
	python3 flow/scripts/picture.py engine $(COMPACT_PNR)/7_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) \
	  --width 760 -o $(COMPACT_PICTURE)

compact-pair-picture:
	python3 flow/scripts/picture.py pair $(COMPACT_PAIR_RESULTS)/6_final.def --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(COMPACT_PNR)/views/cpr_engine.lef) --width 600 -o doc/$(COMPACT_PAIR_LEVEL)_layout.png
