# STRAY FLAG ECO
# Release 1.4 is the 1.3 layout with the STRAY flag and register map revision 2 wired from its spare cells. The 1.3
# sources and flow stay as they are: the patches are applied to a copy (eco/source.mk), and the ECO stage edits a copy
# of the 1.3 final database.
ECO_DIR ?= build/eco
ECO_SOURCE ?= $(ECO_DIR)/source
ECO_RTL ?= $(addprefix $(ECO_SOURCE)/,$(ENGINE_RTL))
ECO_CHANGED_UNITS := cpr_frame cpr_axi

# SYNTHESIS OF THE PATCHED RTL
# By unit, with the times at the units' ports that the 1.3 synthesis wrote, so that every unit the patches leave alone
# is built as in 1.3. The netlist is the reference of the sign-off's equiv check and is never placed.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/cpr_engine.v
ECO_BORDERS := $(SYNTH_DIR)/borders.txt

$(ECO_BORDERS) $(SYNTH_DIR)/cpr_engine_units.v: $(SYNTH_NETLIST) ;

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl $(ECO_BORDERS) FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(ENGINE_UNITS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cpr_engine,$(ENGINE_FUNC_SDC),$(ECO_SYNTH_DIR),$(ECO_RTL),,$(ENGINE_UNITS),$(ECO_BORDERS))
	@cat $(ECO_SYNTH_DIR)/flavours.tsv

# UNITS APART
# Every unit but those that the patches change must be the 1.3 netlist's byte for byte. The top's own glue may
# follow the new connections. Judged as a change of cpr_frame alone, the same netlist must fail on cpr_axi.
compare_eco_units = python3 scripts/compare_units.py $(SYNTH_DIR)/cpr_engine_units.v $(ECO_SYNTH_DIR)/cpr_engine_units.v \
	--top cpr_engine $(addprefix --changed-unit ,$(1))

.PHONY: eco-synth eco-synth-units eco-synth-units-bad
eco-synth: $(ECO_NETLIST)

eco-synth-units: $(ECO_NETLIST) $(SYNTH_DIR)/cpr_engine_units.v
	@$(call compare_eco_units,$(ECO_CHANGED_UNITS)) > $(ECO_SYNTH_DIR)/units.log; status=$$?; \
	  grep -v "byte for byte the base's$$" $(ECO_SYNTH_DIR)/units.log; exit $$status

eco-synth-units-bad: $(ECO_NETLIST) $(SYNTH_DIR)/cpr_engine_units.v
	@$(call compare_eco_units,cpr_frame) > $(ECO_SYNTH_DIR)/units_bad.log; status=$$?; \
	  grep "^CHECK" $(ECO_SYNTH_DIR)/units_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^CHECK synth-units FAIL .*cpr_axi" $(ECO_SYNTH_DIR)/units_bad.log; then \
	    echo "eco-synth-units-bad: the change judged as one of cpr_frame alone failed on cpr_axi, as it must"; \
	  else echo "eco-synth-units-bad: the change of cpr_axi was not caught"; exit 1; fi

# ECO STAGE
# The stage reads the 1.3 final database and its chain file, and is keyed on the 1.3 final stamp, which holds the sums
# of every stage before it. The 1.3 database is an order-only prerequisite, so that a rebuild of the same content does
# not run the ECO again.
ECO_PNR ?= $(ECO_DIR)/pnr
# The script edits the netlist, then routes the touched nets and finishes the layout in sessions of its own.
ECO_SCRIPT ?= eco/stray_eco.tcl
ECO_EDIT_FILES ?= $(ECO_SCRIPT) eco/settings.tcl eco/taps.py eco/stray_taps.txt
ECO_STAGE_FILES ?= $(ECO_EDIT_FILES) eco/route_held.tcl eco/splice_nets.py eco/finish.tcl
ECO_START ?= $(PNR_RESULTS)/7_final
ECO_ENV = RESULTS=$(ECO_PNR) SDC=$(SDC) ECO_START=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).spef \
  ECO_START_CHAINS=$(PNR_RESULTS)/3_place.chains ECO_ROUTE=1

$(ECO_PNR)/6_eco.stamp: $(PNR_RESULTS)/7_final.stamp FORCE
	@mkdir -p $(ECO_PNR)
	$(call write_stamp,$< $(SDC) $(FLOW_COMMON) $(ECO_STAGE_FILES))

$(ECO_PNR)/7_final.stamp: $(ECO_PNR)/6_eco.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/final.tcl flow/scripts/gds.py)

# $(call eco_stage,SCRIPT,LOG,FOLDER,ENVIRONMENT)
define eco_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool make include defines it"; exit 1; }
	@mkdir -p $(3)/logs
	@echo "eco: $(1)"
	@$(4) $(PNR) $(1) > $(3)/logs/$(2).log 2>&1 \
	  || { rm -f $(3)/$(2).odb; tail -40 $(3)/logs/$(2).log; echo "eco: $(1) failed, log $(3)/logs/$(2).log"; exit 1; }
	@grep -h "^eco:\|^timing:\|^final:\|^clock:" $(3)/logs/$(2).log || true
endef

$(ECO_PNR)/6_eco.odb: $(ECO_PNR)/6_eco.stamp | $(PNR_RESULTS)/7_final.odb
	$(call eco_stage,$(ECO_SCRIPT),6_eco,$(ECO_PNR),$(ECO_ENV))

$(ECO_PNR)/7_final.odb: $(ECO_PNR)/7_final.stamp $(ECO_PNR)/6_eco.odb
	$(call eco_stage,flow/scripts/final.tcl,7_final,$(ECO_PNR),RESULTS=$(ECO_PNR) SDC=$(SDC))

$(ECO_PNR)/7_final.gds: $(ECO_PNR)/7_final.odb
	@$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_PNR)/7_final.def -rd out=$@ \
	  -r flow/scripts/gds.py > $(ECO_PNR)/logs/7_final_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_PNR)/logs/7_final_gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_PNR)/logs/7_final_gds.log

# VIEWS
# Written by the 1.3 scripts from the ECO's database, each corner's timing model in a session of its own.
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

# EQUIVALENCE WITH THE PATCHED RTL
# The stages of the patched RTL's synthesis guide the search, since every unit but two of the ECO's netlist is that
# synthesis byte for byte. The proof pairs registers by name, so a copy of the netlist gives each spare register
# that the ECO used the name of its RTL register (the ECO writes the table). The 1.3 final netlist lacks the change and
# must be found unequal.
ECO_EQ_DIR := $(ECO_DIR)/equivalence
ECO_EQ_STAGES ?= $(ECO_SYNTH_DIR)/stages

$(ECO_PNR)/7_final.v $(ECO_PNR)/7_final.def $(ECO_PNR)/7_final.spef: $(ECO_PNR)/7_final.odb ;
$(ECO_PNR)/eco_registers.tsv: $(ECO_PNR)/6_eco.odb ;

# $(call eco_named,NETLIST,TABLE,COPY)
eco_named = mkdir -p $(dir $(3)) && python3 eco/rename_registers.py $(1) $(2) $(ECO_NETLIST) -o $(3)

$(ECO_EQ_DIR)/final.sha256: $(ECO_PNR)/7_final.v $(ECO_PNR)/eco_registers.tsv $(ECO_NETLIST) $(ECO_RTL) \
  $(EQUIVALENCE_INPUTS) eco/rename_registers.py FORCE
	$(call stamp,$(SYNTH_LIBS))

$(ECO_EQ_DIR)/final.passed: $(ECO_EQ_DIR)/final.sha256
	@$(call eco_named,$(ECO_PNR)/7_final.v,$(ECO_PNR)/eco_registers.tsv,$(ECO_EQ_DIR)/named/final.v)
	$(call equivalence,cpr_engine,$(ECO_EQ_DIR)/named/final.v,$(ECO_EQ_STAGES),$(ECO_EQ_DIR)/final,$(ECO_RTL))
	@cp $< $@

# A run that must fail is judged by the exit status that the canned recipe prints. Only a difference found counts,
# never a run that ends without an answer.
ECO_EQ_NETLIST ?=
ECO_EQ_FOLDER ?=

.PHONY: eco-equivalence eco-equivalence-bad eco-equivalence-run
eco-equivalence: $(ECO_EQ_DIR)/final.passed

eco-equivalence-run:
	$(call equivalence,cpr_engine,$(ECO_EQ_NETLIST),$(ECO_EQ_STAGES),$(ECO_EQ_FOLDER),$(ECO_RTL))

# The 1.3 final netlist, or in CI the placed one, which holds the same logic.
ECO_EQ_BAD_NETLIST ?= $(PNR_RESULTS)/7_final.v
$(PNR_RESULTS)/7_final.v: $(PNR_RESULTS)/7_final.odb ;

eco-equivalence-bad: $(ECO_EQ_BAD_NETLIST) $(ECO_RTL) $(ECO_NETLIST)
	@mkdir -p $(ECO_EQ_DIR)
	@$(MAKE) --no-print-directory eco-equivalence-run ECO_EQ_NETLIST=$(ECO_EQ_BAD_NETLIST) \
	  ECO_EQ_FOLDER=$(ECO_EQ_DIR)/bad > $(ECO_EQ_DIR)/bad.log 2>&1; grep -v "^make" $(ECO_EQ_DIR)/bad.log; \
	  if grep -q "^equivalence of .*: exit $(EQ_UNEQUAL)$$" $(ECO_EQ_DIR)/bad.log; then \
	    echo "eco-equivalence-bad: the 1.3 netlist $(ECO_EQ_BAD_NETLIST) differs from the patched RTL, as it must"; \
	  else echo "eco-equivalence-bad: the 1.3 netlist was not found unequal, log $(ECO_EQ_DIR)/bad.log"; exit 1; fi

.PHONY: eco-equivalence-bad-placed
eco-equivalence-bad-placed: $(PNR_RESULTS)/3_place.odb
	@$(MAKE) --no-print-directory eco-equivalence-bad ECO_EQ_BAD_NETLIST=$(PNR_RESULTS)/3_place.v

# NETLIST CHANGE ON THE PLACED DATABASE
# CI has no routed layout, so the ECO's edit alone runs on the placed 1.3 database, and the netlist that it writes
# before routing is proved against the patched RTL.
ECO_PLACE := $(ECO_DIR)/place
ECO_PLACE_NETLIST ?= $(ECO_PLACE)/6_eco_edit.v
ECO_PLACE_ENV = RESULTS=$(ECO_PLACE) SDC=$(SDC) ECO_START=$(PNR_RESULTS)/3_place.odb ECO_START_SPEF= \
  ECO_START_CHAINS=$(PNR_RESULTS)/3_place.chains ECO_ROUTE=0

$(ECO_PLACE)/edit.stamp: $(PNR_RESULTS)/3_place.stamp FORCE
	@mkdir -p $(ECO_PLACE)
	$(call write_stamp,$< $(SDC) $(FLOW_COMMON) $(ECO_EDIT_FILES))

$(ECO_PLACE_NETLIST): $(ECO_PLACE)/edit.stamp | $(PNR_RESULTS)/3_place.odb
	@rm -f $@
	$(call eco_stage,$(ECO_SCRIPT),6_eco_edit,$(ECO_PLACE),$(ECO_PLACE_ENV))
	@test -f $@ || { echo "eco: the edit wrote no netlist $@"; exit 1; }

$(ECO_EQ_DIR)/place.sha256: $(ECO_PLACE_NETLIST) $(ECO_NETLIST) $(ECO_RTL) $(EQUIVALENCE_INPUTS) \
  eco/rename_registers.py FORCE
	$(call stamp,$(SYNTH_LIBS))

$(ECO_EQ_DIR)/place.passed: $(ECO_EQ_DIR)/place.sha256
	@$(call eco_named,$(ECO_PLACE_NETLIST),$(ECO_PLACE)/eco_registers.tsv,$(ECO_EQ_DIR)/named/place.v)
	$(call equivalence,cpr_engine,$(ECO_EQ_DIR)/named/place.v,$(ECO_EQ_STAGES),$(ECO_EQ_DIR)/place,$(ECO_RTL))
	@cp $< $@

.PHONY: eco-place eco-equivalence-place
eco-place: $(ECO_PLACE_NETLIST)
eco-equivalence-place: $(ECO_EQ_DIR)/place.passed

# OWN CHECKS ON THE ECO'S LAYOUT
# The 1.3 targets, pointed at the patched RTL, the ECO's database, its chain file and its sign-off report.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_METRICS_DIR := $(ECO_DIR)/metrics
ECO_SIGNOFF_DIR := build/signoff/cpr_engine_eco
ECO_HANDOFF_DIR := build/handoff/cpr_engine_eco
ECO_METRICS := clock-check vt-check views-check hold-paths

# The four-state bench reads ID, which revision 2 changes, so the ECO's check runs a copy that expects the new value.
ECO_FOURSTATE_BENCH := $(ECO_CHECKS_DIR)/fourstate_tb.sv

$(ECO_FOURSTATE_BENCH): tests/fourstate_tb.sv
	@mkdir -p $(@D)
	@sed "s/ID_VALUE = 32'h4350_5201;/ID_VALUE = 32'h4350_5202;/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { rm -f $@; echo "eco: no ID line to change in $<"; exit 1; }

.PHONY: eco-fourstate eco-scan-shift eco-metrics eco-power-by-unit eco-handoff $(addprefix eco-,$(ECO_METRICS))
eco-fourstate: eco-source $(ECO_PNR)/7_final.odb $(ECO_FOURSTATE_BENCH)
	@$(MAKE) --no-print-directory fourstate FOURSTATE_RTL="$(ECO_RTL)" FOURSTATE_NETLIST=$(ECO_PNR)/7_final.v \
	  FOURSTATE_BENCH=$(ECO_FOURSTATE_BENCH) FOURSTATE_DIR=$(ECO_CHECKS_DIR)/fourstate

eco-scan-shift: $(ECO_PNR)/7_final.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_CHAINS=$(ECO_PNR)/6_eco.chains SCAN_NETLIST=$(ECO_PNR)/7_final.v \
	  SCAN_DIR=$(ECO_CHECKS_DIR)/scan_shift

$(addprefix eco-,$(ECO_METRICS)): eco-%: $(ECO_PNR)/7_final.odb
	@$(MAKE) --no-print-directory $* ENGINE_FINAL=$(ECO_PNR)/7_final METRICS_DIR=$(ECO_METRICS_DIR)

eco-metrics: $(addprefix eco-,$(ECO_METRICS))

eco-power-by-unit:
	@$(MAKE) --no-print-directory power-by-unit POWER_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

# The hand-off of release 1.4, with its SDC written from the ECO's layout and checked.
eco-handoff: eco-gds eco-views
	@$(MAKE) --no-print-directory handoff-files HANDOFF_RESULTS=$(ECO_PNR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_CHECK_OUT=$(ECO_METRICS_DIR)/handoff HANDOFF_LEVEL=cpr_engine_eco HANDOFF_RELEASE=1.4
