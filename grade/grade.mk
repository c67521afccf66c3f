# THE 144 GBD SPEED GRADE (core_clk 1125 MHz, axi_clk 562.5 MHz)
# The function of release 1.4 (the patched sources of eco/source.mk), synthesized by unit against the grade's own
# constraints and laid out by the same flow scripts with the grade's settings read after flow/settings.tcl. The 1.3
# build and the 1.4 ECO are left as they are: every file of the grade lies under its own folders.
GRADE := 1125
GRADE_DIR ?= build/g$(GRADE)
GRADE_SDC := constraints/cpr_engine_$(GRADE)_func.sdc
GRADE_SHIFT_SDC := constraints/cpr_engine_shift.sdc
GRADE_SETTINGS := grade/settings_$(GRADE).tcl
GRADE_RTL ?= $(ECO_RTL)
GRADE_SYNTH_DIR ?= $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/cpr_engine.v
GRADE_NETLIST ?= $(GRADE_SYNTH_NETLIST)
GRADE_PNR ?= build/pnr/cpr_engine_$(GRADE)

# SYNTHESIS BY UNIT
$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_RTL) $(GRADE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(ENGINE_UNITS))

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cpr_engine,$(GRADE_SDC),$(GRADE_SYNTH_DIR),$(GRADE_RTL),,$(ENGINE_UNITS),)
	@cat $(GRADE_SYNTH_DIR)/flavours.tsv

# LAYOUT
# The flow's own targets in a make of their own, pointed at the grade's netlist, constraints, settings and folder.
GRADE_FLOW = $(MAKE) --no-print-directory PNR_RESULTS=$(GRADE_PNR) NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) \
  FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-final grade-gds grade-views
grade-synth: $(GRADE_SYNTH_NETLIST)

grade-floorplan grade-place grade-cts grade-route grade-final grade-gds grade-views: grade-%: eco-source
	@$(GRADE_FLOW) $*

# GAP
# A database timed under the grade's constraints, its failing paths grouped by start and end unit
# (flow/scripts/gap.tcl): setup at SS, hold at FF. GAP_RESULTS and GAP_STAGE name the database.
GAP_RESULTS ?= $(GRADE_PNR)
GAP_STAGE ?= 3_place
GAP_SPEF ?=
GAP_SLACK_MAX ?= 0
GAP_OUT ?= $(GAP_RESULTS)/reports/gap

.PHONY: grade-gap
grade-gap:
	@mkdir -p $(GAP_OUT)
	@for corner in SS FF; do \
	  RESULTS=$(GAP_RESULTS) SDC=$(GRADE_SDC) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) GAP_STAGE=$(GAP_STAGE) \
	    CORNER=$$corner GAP_SPEF=$(GAP_SPEF) GAP_SLACK_MAX=$(GAP_SLACK_MAX) GAP_OUT=$(GAP_OUT)/$(GAP_STAGE)_$$corner.tsv \
	    $(PNR) flow/scripts/gap.tcl > $(GAP_OUT)/$(GAP_STAGE)_$$corner.log 2>&1 \
	    || { tail -20 $(GAP_OUT)/$(GAP_STAGE)_$$corner.log; exit 1; }; \
	  grep -h "^gap:" $(GAP_OUT)/$(GAP_STAGE)_$$corner.log; \
	done

# OWN CHECKS ON THE GRADE'S LAYOUT
# The 1.3 targets in a make of their own, pointed at the grade's netlist, database, constraints and folders.
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks
GRADE_METRICS_DIR := $(GRADE_DIR)/metrics
GRADE_SIGNOFF_DIR := build/signoff/cpr_engine_$(GRADE)
GRADE_HANDOFF_DIR := build/handoff/cpr_engine_$(GRADE)
GRADE_METRICS := clock-check vt-check views-check hold-paths
GRADE_LAYOUT_VARS = PNR_RESULTS=$(GRADE_PNR) NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS)
GRADE_CHECK = $(MAKE) --no-print-directory $(GRADE_LAYOUT_VARS) ENGINE_FINAL=$(GRADE_PNR)/7_final \
  ENGINE_FUNC_SDC=$(GRADE_SDC) METRICS_DIR=$(GRADE_METRICS_DIR)

.PHONY: grade-fourstate grade-scan-shift grade-spare-check grade-metrics grade-power-by-unit grade-handoff \
  $(addprefix grade-,$(GRADE_METRICS))

# The four-state bench reads ID, so the grade runs the copy that expects revision 2, as the ECO does.
grade-fourstate: grade-final eco-source $(ECO_FOURSTATE_BENCH)
	@$(MAKE) --no-print-directory fourstate FOURSTATE_RTL="$(GRADE_RTL)" FOURSTATE_NETLIST=$(GRADE_PNR)/7_final.v \
	  FOURSTATE_BENCH=$(ECO_FOURSTATE_BENCH) FOURSTATE_DIR=$(GRADE_CHECKS_DIR)/fourstate

grade-scan-shift: grade-final
	@$(GRADE_CHECK) scan-shift SCAN_CHAINS=$(GRADE_PNR)/3_place.chains SCAN_NETLIST=$(GRADE_PNR)/7_final.v \
	  SCAN_DIR=$(GRADE_CHECKS_DIR)/scan_shift

grade-spare-check: grade-final
	@$(GRADE_CHECK) spare-check-final

$(addprefix grade-,$(GRADE_METRICS)): grade-%: grade-views
	@$(GRADE_CHECK) $*

grade-metrics: $(addprefix grade-,$(GRADE_METRICS))

grade-power-by-unit:
	@$(MAKE) --no-print-directory power-by-unit POWER_SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) \
	  POWER_LIMITS=signoff/cpr_engine_$(GRADE).limits.toml

# The grade's hand-off, with its SDC written from the grade's layout and checked against the flow's.
grade-handoff: grade-gds grade-views
	@$(GRADE_CHECK) handoff-files HANDOFF_RESULTS=$(GRADE_PNR) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
	  HANDOFF_CHECK_OUT=$(GRADE_METRICS_DIR)/handoff HANDOFF_SDC_func=$(GRADE_SDC) \
	  HANDOFF_LEVEL=cpr_engine_$(GRADE) HANDOFF_RELEASE=1.5

# SYNTHESIS BY UNIT
# As for 1.3 (scripts/synth_units.mk), on the patched sources: the grade's RTL with its own port times gives its
# netlist byte for byte, and a small change of one unit leaves every other unit's netlist as it was. The case that
# changes the port of cpr_frame does not apply to the patched cpr_frame, so it is left out here.
GRADE_UNITS_DIR := $(GRADE_DIR)/synth_units
GRADE_UNITS_CASES := synth_units_axi synth_units_demap_llr
GRADE_UNITS_BAD_CASE := synth_units_two_units

$(GRADE_UNITS_DIR)/%/check.status: $(GRADE_SYNTH_NETLIST) FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/source
	@cp -r $(ECO_SOURCE)/rtl $(@D)/source/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(@D)/source < tests/cases/$*/rtl.patch
	$(call synthesize,cpr_engine,$(GRADE_SDC),$(@D),$(addprefix $(@D)/source/,$(ENGINE_RTL)),,$(ENGINE_UNITS),$(GRADE_SYNTH_DIR)/borders.txt)
	@python3 scripts/compare_units.py $(GRADE_SYNTH_DIR)/cpr_engine_units.v $(@D)/cpr_engine_units.v --top cpr_engine \
	  $$(sed 's/^/--changed-unit /' tests/cases/$*/units) > $(@D)/check.log; echo $$? > $@

.PHONY: grade-synth-units grade-synth-units-bad
grade-synth-units: $(GRADE_SYNTH_NETLIST)
	@rm -rf $(GRADE_UNITS_DIR)/same
	$(call synthesize,cpr_engine,$(GRADE_SDC),$(GRADE_UNITS_DIR)/same,$(GRADE_RTL),,$(ENGINE_UNITS),$(GRADE_SYNTH_DIR)/borders.txt)
	@cmp $(GRADE_UNITS_DIR)/same/cpr_engine.v $(GRADE_SYNTH_NETLIST) \
	  || { echo "CHECK synth-units FAIL the grade's RTL with its own port times gives another netlist"; exit 1; }
	@echo "synth-units: the grade's RTL with its own port times gives the grade's netlist byte for byte"
	@$(MAKE) --no-print-directory $(foreach case,$(GRADE_UNITS_CASES),$(GRADE_UNITS_DIR)/$(case)/check.status)
	@failed=0; for case in $(GRADE_UNITS_CASES); do \
	  echo "synth-units: $$case, a change of $$(xargs < tests/cases/$$case/units)"; \
	  grep -v "byte for byte the base's$$" $(GRADE_UNITS_DIR)/$$case/check.log; \
	  [ "$$(cat $(GRADE_UNITS_DIR)/$$case/check.status)" = 0 ] || failed=1; \
	done; exit $$failed

grade-synth-units-bad: $(GRADE_UNITS_DIR)/$(GRADE_UNITS_BAD_CASE)/check.status
	@grep "CHECK\|cpr_ts" $(GRADE_UNITS_DIR)/$(GRADE_UNITS_BAD_CASE)/check.log
	@if [ "$$(cat $<)" != 0 ] && grep -q "^CHECK synth-units FAIL .*cpr_ts" $(GRADE_UNITS_DIR)/$(GRADE_UNITS_BAD_CASE)/check.log; then \
	  echo "grade-synth-units-bad: the check failed on the change of two units, as it must"; \
	else echo "grade-synth-units-bad: the change of two units was not caught"; exit 1; fi

# EQUIVALENCE WITH THE PATCHED RTL
# The synthesized netlist and the placed and final ones, each against the patched RTL with the synthesis' stages as
# hints, registers left unpaired where synthesis by unit keeps the lanes' copies.
GRADE_EQ_DIR := $(GRADE_DIR)/equivalence

# The stages write these netlists beside their databases; in a make pointed at the grade, the flow's rules name them.
ifneq ($(PNR_RESULTS),$(GRADE_PNR))
$(GRADE_PNR)/3_place.v $(GRADE_PNR)/7_final.v: ;
endif

$(GRADE_EQ_DIR)/%.sha256: $(GRADE_PNR)/%.v $(GRADE_RTL) $(EQUIVALENCE_INPUTS) FORCE
	$(call stamp,$(SYNTH_LIBS))

$(GRADE_EQ_DIR)/synth.sha256: $(GRADE_SYNTH_NETLIST) $(GRADE_RTL) $(EQUIVALENCE_INPUTS) FORCE
	$(call stamp,$(SYNTH_LIBS))

$(GRADE_EQ_DIR)/synth.passed: $(GRADE_EQ_DIR)/synth.sha256
	$(call equivalence,cpr_engine,$(GRADE_SYNTH_NETLIST),$(GRADE_SYNTH_DIR)/stages,$(GRADE_EQ_DIR)/synth,$(GRADE_RTL))
	@cp $< $@

$(GRADE_EQ_DIR)/%.passed: $(GRADE_EQ_DIR)/%.sha256
	$(call equivalence,cpr_engine,$(GRADE_PNR)/$*.v,$(GRADE_SYNTH_DIR)/stages,$(GRADE_EQ_DIR)/$*,$(GRADE_RTL))
	@cp $< $@

.SECONDARY: $(GRADE_EQ_DIR)/3_place.sha256 $(GRADE_EQ_DIR)/7_final.sha256

.PHONY: grade-equivalence grade-equivalence-place
grade-equivalence: grade-final $(GRADE_EQ_DIR)/synth.passed
	@$(MAKE) --no-print-directory $(GRADE_EQ_DIR)/7_final.passed

grade-equivalence-place: grade-place $(GRADE_EQ_DIR)/synth.passed
	@$(MAKE) --no-print-directory $(GRADE_EQ_DIR)/3_place.passed

# THE PAIR OF THE GRADE
# Two engines of the grade abutted, on the grade's views and GDS, by the pair's own flow with the grade's constraints.
GRADE_PAIR_SDC := constraints/cpr_pair_$(GRADE)_func.sdc
GRADE_PAIR_SYNTH_DIR := $(GRADE_DIR)/pair_synth
GRADE_PAIR_NETLIST := $(GRADE_PAIR_SYNTH_DIR)/cpr_pair.v
GRADE_PAIR_RESULTS ?= build/pair_$(GRADE)
GRADE_PAIR_SIGNOFF_DIR := build/signoff/cpr_pair_$(GRADE)

# The pair netlist comes from the pair's own synthesis target, pointed at the grade's folder and constraints.
GRADE_PAIR_VARS = PAIR_RESULTS=$(GRADE_PAIR_RESULTS) PAIR_SYNTH_DIR=$(GRADE_PAIR_SYNTH_DIR) PAIR_SDC=$(GRADE_PAIR_SDC) \
  PAIR_FUNC_SDC=$(GRADE_PAIR_SDC) ENGINE_RESULTS=$(GRADE_PNR) ENGINE_DB=$(GRADE_PNR)/4_cts.odb \
  PAIR_ENGINE_FINAL=$(GRADE_PNR)/7_final IR_ENGINE_REPORT=$(GRADE_SIGNOFF_DIR)/report.json \
  IR_PAIR_REPORT=$(GRADE_PAIR_SIGNOFF_DIR)/report.json METRICS_DIR=$(GRADE_METRICS_DIR)
GRADE_PAIR = $(MAKE) --no-print-directory $(GRADE_PAIR_VARS)

.PHONY: grade-pair-synth grade-pair-gds grade-pair-ir grade-pair-flat grade-flat-timing grade-ir-split
grade-pair-synth: eco-source
	@$(GRADE_PAIR) synth-pair

grade-pair-gds grade-pair-ir grade-pair-flat: grade-pair-%: grade-pair-synth
	@$(GRADE_PAIR) pair-$*

grade-flat-timing grade-ir-split: grade-%:
	@$(GRADE_PAIR) $*

# SIGN-OFF OF THE GRADE
# The pair's level check needs the engine's run to have passed on the same GDS.
.PHONY: signoff-grade signoff-grade-pair bench-grade early-grade
signoff-grade: eco-source grade-synth grade-gds grade-views
	$(SIGNOFF) signoff/cpr_engine_$(GRADE).toml

signoff-grade-pair: grade-pair-gds
	$(SIGNOFF) signoff/cpr_pair_$(GRADE).toml

# The patched bench at the grade's clock, and the sign-off's early checks on the grade's placement.
bench-grade: eco-source
	$(SIGNOFF) signoff/cpr_engine_$(GRADE).toml --only lock,design,bench --out build/signoff/bench_$(GRADE)

early-grade: grade-place
	$(SIGNOFF) signoff/cpr_engine_$(GRADE).toml --early $(GRADE_PNR)/3_place.def --out build/signoff/early_$(GRADE)

# PORTS AT THE 1062.5 MHZ BUDGETS
# The grade's final layout timed with the external delays of the 1062.5 MHz engine left as they were, for the case
# where the chip's paths outside the engine do not shrink with the period. A report, not a check.
GRADE_ABSOLUTE_SDC := $(GRADE_DIR)/absolute_ports.sdc

.PHONY: grade-ports-absolute
grade-ports-absolute: grade-final
	@mkdir -p $(GRADE_DIR)
	@sed -e 's/{355\.2 + /{376 + /g; s/-max 445\.0 /-max 471 /g; s/{310\.8 + /{329 + /; s/-max 310\.8 /-max 329 /' \
	  -e 's/{888\.9 + /{941 + /; s/-max 888\.9 /-max 941 /' $(GRADE_SDC) > $(GRADE_ABSOLUTE_SDC)
	@test "$$(diff $(GRADE_SDC) $(GRADE_ABSOLUTE_SDC) | grep -c '^>')" = 9 \
	  || { echo "grade: the budgets of $(GRADE_SDC) were not all found"; exit 1; }
	@$(MAKE) --no-print-directory grade-gap GAP_STAGE=7_final GAP_SPEF=$(GRADE_PNR)/7_final.spef \
	  GAP_OUT=$(GRADE_PNR)/reports/gap_absolute GRADE_SDC=$(GRADE_ABSOLUTE_SDC)

# PICTURES
# The grade's layout and its pair for the documents, from the final DEFs as they stand, as for 1.3.
.PHONY: grade-picture grade-pair-picture
grade-picture:
	python3 flow/scripts/picture.py engine $(GRADE_PNR)/7_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) \
	  --width 760 -o doc/cpr_engine_1125_layout.png

grade-pair-picture:
	python3 flow/scripts/picture.py pair $(GRADE_PAIR_RESULTS)/6_final.def --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(GRADE_PNR)/views/cpr_engine.lef) --width 600 -o doc/cpr_pair_1125_layout.png
