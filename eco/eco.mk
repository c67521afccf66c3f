# LINE REGISTER ECO
# Release 1.2 is the 1.1 layout with the LINE register added by an ECO. The 1.1 sources are not edited. The patches
# below are applied to a copy under build/eco/source, and the ECO stage edits a copy of the 1.1 final database.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch eco/pair_bench.patch)
ECO_COPIED := rtl model tb
ECO_DESIGN := designs/cpr_engine_eco.json

# PATCHED COPY
# The copy is remade whenever a patch or a copied file changes, and a patch that does not apply cleanly stops make.
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

$(ECO_DIR)/source.sha256: $(ECO_COPIED_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_COPIED))

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@cp $< $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# The pair's design names the patched files, so they are made by applying the patches.
$(ECO_SOURCE)/rtl/%.sv $(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/applied ;

# SYNTHESIS OF THE PATCHED RTL
# The sign-off compares the ECO's netlist with this one register by register, and the ECO's netlist descends from the
# 1.1 synthesis. The 1.1 RTL is therefore synthesized again to write how its operators were built, which must give the
# 1.1 netlist byte for byte, and the patched RTL is built with those operators. It is not placed: the ECO edits the
# 1.1 layout by its own steps.
include tools/synth_like.mk

ECO_BASE_SYNTH_DIR := $(ECO_DIR)/synth_base
ECO_CHOICES := $(ECO_BASE_SYNTH_DIR)/choices.txt
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/cpr_engine.v
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(ENGINE_RTL))

$(ECO_BASE_SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/inputs.sha256 tools/synth_like.tcl FORCE
	$(call stamp,)

$(ECO_CHOICES): $(ECO_BASE_SYNTH_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	$(call synthesize_like,cpr_engine,$(ENGINE_FUNC_SDC),$(ECO_BASE_SYNTH_DIR),$(ENGINE_RTL),$@,)
	@cmp -s $(ECO_BASE_SYNTH_DIR)/cpr_engine.v $(SYNTH_NETLIST) \
	  || { echo "synthesis: the 1.1 RTL no longer gives the 1.1 netlist"; rm -f $@; exit 1; }
	@echo "synthesis: the 1.1 RTL gives the 1.1 netlist byte for byte"

# Keyed on the patched RTL alone, so a change of the bench's patch does not synthesize again.
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_RTL) $(ECO_CHOICES) $(ENGINE_FUNC_SDC) tools/synth_like.tcl FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synthesize_like,cpr_engine,$(ENGINE_FUNC_SDC),$(ECO_SYNTH_DIR),$(ECO_RTL),,$(ECO_CHOICES))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ECO STAGE
# The stage reads the 1.1 final database, its parasitics and its scan chains, and is keyed on the 1.1 final stamp,
# which holds the sums of every stage before it. The 1.1 database is an order-only prerequisite, so a rebuild
# with the same content does not run the ECO again.
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := $(PNR_RESULTS)/7_final
ECO_ENV = RESULTS=$(ECO_PNR) SDC=$(SDC) ECO_START=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).spef \
  ECO_START_CHAINS=$(PNR_RESULTS)/3_place.chains

$(ECO_PNR)/6_eco.stamp: $(PNR_RESULTS)/7_final.stamp FORCE
	@mkdir -p $(ECO_PNR)
	$(call write_stamp,$< $(SDC) $(FLOW_COMMON) eco/line_eco.tcl)

$(ECO_PNR)/7_final.stamp: $(ECO_PNR)/6_eco.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/final.tcl flow/scripts/gds.py)

# $(call eco_stage,SCRIPT,LOG)
define eco_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool make include defines it"; exit 1; }
	@mkdir -p $(ECO_PNR)/logs
	@echo "eco: $(1)"
	@$(ECO_ENV) $(PNR) $(1) > $(ECO_PNR)/logs/$(2).log 2>&1 \
	  || { rm -f $(ECO_PNR)/$(2).odb; tail -40 $(ECO_PNR)/logs/$(2).log; \
	       echo "eco: $(1) failed, log $(ECO_PNR)/logs/$(2).log"; exit 1; }
	@grep -h "^eco:\|^timing:\|^final:\|^clock:" $(ECO_PNR)/logs/$(2).log || true
endef

$(ECO_PNR)/6_eco.odb: $(ECO_PNR)/6_eco.stamp | $(PNR_RESULTS)/7_final.odb
	$(call eco_stage,eco/line_eco.tcl,6_eco)

$(ECO_PNR)/7_final.odb: $(ECO_PNR)/7_final.stamp $(ECO_PNR)/6_eco.odb
	$(call eco_stage,flow/scripts/final.tcl,7_final)

$(ECO_PNR)/7_final.gds: $(ECO_PNR)/7_final.odb
	@$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_PNR)/7_final.def -rd out=$@ \
	  -r flow/scripts/gds.py > $(ECO_PNR)/logs/7_final_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_PNR)/logs/7_final_gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_PNR)/logs/7_final_gds.log

# VIEWS
# Written by the 1.1 scripts from the ECO's database, each corner's timing model in a session of its own.
ECO_VIEWS_DIR := $(ECO_PNR)/views
ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/cpr_engine_$(corner).lib) $(ECO_VIEWS_DIR)/cpr_engine.lef

$(ECO_VIEWS_DIR)/cpr_engine_%.lib: $(ECO_PNR)/7_final.odb $(SDC) flow/scripts/views.tcl $(FLOW_COMMON)
	@RESULTS=$(ECO_PNR) NETLIST=$(NETLIST) SDC=$(SDC) CORNER=$* $(PNR) flow/scripts/views.tcl \
	  > $(ECO_PNR)/logs/views_$*.log 2>&1 || { rm -f $@; tail -20 $(ECO_PNR)/logs/views_$*.log; exit 1; }
	@grep -h "^views:" $(ECO_PNR)/logs/views_$*.log

$(ECO_VIEWS_DIR)/cpr_engine.lef: $(ECO_PNR)/7_final.odb flow/scripts/abstract.tcl $(FLOW_COMMON)
	@RESULTS=$(ECO_PNR) NETLIST=$(NETLIST) SDC=$(SDC) $(PNR) flow/scripts/abstract.tcl \
	  > $(ECO_PNR)/logs/abstract.log 2>&1 || { rm -f $@; tail -20 $(ECO_PNR)/logs/abstract.log; exit 1; }
	@grep -h "^views:" $(ECO_PNR)/logs/abstract.log

.PHONY: eco eco-final eco-gds eco-views
eco: $(ECO_PNR)/6_eco.odb
eco-final: $(ECO_PNR)/7_final.odb
eco-gds: $(ECO_PNR)/7_final.gds
eco-views: $(ECO_VIEWS)

# SIGN-OFF OF THE ECO
.PHONY: signoff-eco bench-eco
signoff-eco: eco-source eco-synth eco-gds eco-views
	$(SIGNOFF) signoff/cpr_engine_eco.toml

# The patches apply and the patched bench passes on the patched RTL.
bench-eco: eco-source
	$(SIGNOFF) signoff/cpr_engine_eco.toml --only lock,design,bench --out build/signoff/bench_eco

# OWN CHECKS ON THE ECO'S DATABASE
# The 1.1 targets, pointed at the patched RTL, the ECO's netlist and its chain file. The metrics and the power by unit
# read the released database already (RELEASE_RESULTS in the Makefile).
.PHONY: eco-fourstate eco-scan-shift eco-picture
eco-fourstate: eco-source $(ECO_PNR)/7_final.odb
	@$(MAKE) --no-print-directory fourstate ENGINE_RTL="$(ECO_RTL)" FOURSTATE_NETLIST=$(ECO_PNR)/7_final.v \
	  FOURSTATE_DIR=$(CHECKS_DIR)/fourstate_eco

eco-scan-shift: $(ECO_PNR)/7_final.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_CHAINS=$(ECO_PNR)/6_eco.chains SCAN_NETLIST=$(ECO_PNR)/7_final.v \
	  SCAN_DIR=$(CHECKS_DIR)/scan_shift_eco

# The layout picture of the ECO marks the cells that it added.
eco-picture:
	python3 eco/picture.py $(ECO_PNR)/7_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) --width 760 \
	  -o doc/cpr_engine_eco_layout.png

# LIBERTY PORT ARCS OF 1.1 AND 1.2
# Each view is timed alone in a wrapper, a session a corner, and every port arc of one release must be timed in the
# other. Arcs that differ by more than 1 ps are listed by port group, and are not a failure: the ECO loads registers on
# the AXI read path. The bad input drops ten arcs from a copy of the 1.1 table.
VIEWS_COMPARE_OUT := build/metrics/views_compare
VIEWS_COMPARE_TOLERANCE_PS := 1

# $(call view_slacks,CORNER,VIEW FOLDER,TABLE)
view_slacks = VIEWS_CORNER=$(1) VIEWS_SIDE=view VIEWS_TOP=cpr_engine VIEWS_TABLE=$(3) \
	VIEWS_LIB=$(2)/cpr_engine_$(1).lib VIEWS_LEF=$(2)/cpr_engine.lef VIEWS_SDC=$(ENGINE_FUNC_SDC) \
	$(PNR) scripts/metrics/port_slacks.tcl > $(basename $(3)).log 2>&1 \
	|| { $(call no_verdict,views-compare,$(basename $(3)).log); exit 1; };

# $(call views_compare,FOLDER,CORNERS)
views_compare = python3 scripts/metrics/compare_views.py --name views-compare --sides 1.1 1.2 --groups \
	--tolerance $(VIEWS_COMPARE_TOLERANCE_PS) $(foreach corner,$(2),--corner $(corner) $(1)/$(corner)_1.1.tsv $(1)/$(corner)_1.2.tsv)

.PHONY: views-compare views-compare-bad
views-compare: eco-views
	@mkdir -p $(VIEWS_COMPARE_OUT)
	@cmp -s $(VIEWS_DIR)/cpr_engine.lef $(ECO_VIEWS_DIR)/cpr_engine.lef \
	  && echo "views: the LEF of 1.2 equals the LEF of 1.1" || echo "views: the LEF of 1.2 differs from the LEF of 1.1"
	@$(foreach corner,$(VIEW_CORNERS),$(call view_slacks,$(corner),$(VIEWS_DIR),$(VIEWS_COMPARE_OUT)/$(corner)_1.1.tsv) \
	  $(call view_slacks,$(corner),$(ECO_VIEWS_DIR),$(VIEWS_COMPARE_OUT)/$(corner)_1.2.tsv)) true
	$(call metric,views-compare,$(call views_compare,$(VIEWS_COMPARE_OUT),$(VIEW_CORNERS)),$(VIEWS_COMPARE_OUT)/check.log)

views-compare-bad: views-compare
	@mkdir -p $(VIEWS_COMPARE_OUT)/bad
	@cp $(VIEWS_COMPARE_OUT)/SS_1.2.tsv $(VIEWS_COMPARE_OUT)/bad/SS_1.2.tsv
	@head -n -10 $(VIEWS_COMPARE_OUT)/SS_1.1.tsv > $(VIEWS_COMPARE_OUT)/bad/SS_1.1.tsv
	$(call metric_bad,views-compare,$(call views_compare,$(VIEWS_COMPARE_OUT)/bad,SS),$(VIEWS_COMPARE_OUT)/bad/check.log,a 1.1 table short of ten arcs,^CHECK views-compare FAIL .*on one side only)

# CASES OF THE PATCHED BENCH
include eco/cases.mk
