FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PNR_DESIGN ?= cpr_engine
PNR_RESULTS ?= build/pnr/$(PNR_DESIGN)
NETLIST ?= build/cpr_engine/synth/cpr_engine.v
SDC ?= constraints/cpr_engine_func.sdc

# The layout tool draws no pictures, so the open one reads the placed DEF for that.
OPENROAD ?= openroad

FLOW_SETTINGS := flow/settings.tcl
# A speed grade's own settings are read after flow/settings.tcl (grade/grade.mk); the 1.3 build has none.
FLOW_GRADE_SETTINGS ?=
# Settings files that those settings source in turn, so that a change to them reruns the stages too.
FLOW_SETTINGS_SOURCED ?=
FLOW_COMMON := flow/scripts/common.tcl $(FLOW_SETTINGS) $(FLOW_GRADE_SETTINGS) $(FLOW_SETTINGS_SOURCED)
PNR_ENV = RESULTS=$(PNR_RESULTS) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS)

.PHONY: floorplan pdn place cts route eco final gds views floorplan-check floorplan-check-bad place-picture pnr-clean FORCE

floorplan: $(PNR_RESULTS)/1_floorplan.odb
pdn: $(PNR_RESULTS)/2_pdn.odb
place: $(PNR_RESULTS)/3_place.odb
cts: $(PNR_RESULTS)/4_cts.odb
route: $(PNR_RESULTS)/5_route.odb
eco: $(PNR_RESULTS)/6_eco.odb
final: $(PNR_RESULTS)/7_final.odb
gds: $(PNR_RESULTS)/7_final.gds

# STAMPS
# Each stamp holds the sums of a stage's inputs and of the stamp before it, and is rewritten only
# when they differ. Stages therefore rerun on a change of content, never on a date alone.
define write_stamp
	@mkdir -p $(PNR_RESULTS)/logs
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

$(PNR_RESULTS)/1_floorplan.stamp: $(NETLIST) $(SDC) FORCE
	$(call write_stamp,$(NETLIST) $(SDC) $(FLOW_COMMON) flow/scripts/floorplan.tcl)

$(PNR_RESULTS)/2_pdn.stamp: $(PNR_RESULTS)/1_floorplan.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/pdn.tcl)

$(PNR_RESULTS)/3_place.stamp: $(PNR_RESULTS)/2_pdn.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/place.tcl flow/scripts/spares.tcl)

$(PNR_RESULTS)/4_cts.stamp: $(PNR_RESULTS)/3_place.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/cts.tcl flow/scripts/scan_order.tcl)

$(PNR_RESULTS)/5_route.stamp: $(PNR_RESULTS)/4_cts.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/route.tcl)

$(PNR_RESULTS)/6_eco.stamp: $(PNR_RESULTS)/5_route.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/eco.tcl flow/scripts/joint_inputs.tcl scripts/joint_inputs_pool.py)

$(PNR_RESULTS)/7_final.stamp: $(PNR_RESULTS)/6_eco.stamp FORCE
	$(call write_stamp,$< $(FLOW_COMMON) flow/scripts/final.tcl flow/scripts/gds.py)

# STAGES
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool make include defines it"; exit 1; }
	@echo "pnr: $(1)"
	@$(PNR_ENV) $(PNR) flow/scripts/$(1).tcl > $(PNR_RESULTS)/logs/$(2).log 2>&1 \
	  || { rm -f $(PNR_RESULTS)/$(2).odb; tail -40 $(PNR_RESULTS)/logs/$(2).log; \
	       echo "pnr: $(1) failed, log $(PNR_RESULTS)/logs/$(2).log"; exit 1; }
	@grep -h "^floorplan:\|^pdn:\|^place:\|^scan\|^macros:\|^supply:\|^band\|^spares:\|^timing:\|^clock\|^cts:\|^route:\|^eco:\|^final:" $(PNR_RESULTS)/logs/$(2).log || true
endef

$(PNR_RESULTS)/1_floorplan.odb: $(PNR_RESULTS)/1_floorplan.stamp
	$(call run_stage,floorplan,1_floorplan)

$(PNR_RESULTS)/2_pdn.odb: $(PNR_RESULTS)/2_pdn.stamp $(PNR_RESULTS)/1_floorplan.odb
	$(call run_stage,pdn,2_pdn)

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/3_place.stamp $(PNR_RESULTS)/2_pdn.odb
	$(call run_stage,place,3_place)

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/4_cts.stamp $(PNR_RESULTS)/3_place.odb
	$(call run_stage,cts,4_cts)

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_route.stamp $(PNR_RESULTS)/4_cts.odb
	$(call run_stage,route,5_route)

$(PNR_RESULTS)/6_eco.odb: $(PNR_RESULTS)/6_eco.stamp $(PNR_RESULTS)/5_route.odb
	$(call run_stage,eco,6_eco)

$(PNR_RESULTS)/7_final.odb: $(PNR_RESULTS)/7_final.stamp $(PNR_RESULTS)/6_eco.odb
	$(call run_stage,final,7_final)

# GDS
# The layout viewer merges the cells' own GDS into the final DEF, with the platform's layer map.
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

$(PNR_RESULTS)/7_final.gds: $(PNR_RESULTS)/7_final.odb
	@$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(PNR_RESULTS)/7_final.def -rd out=$@ \
	  -r flow/scripts/gds.py > $(PNR_RESULTS)/logs/7_final_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_RESULTS)/logs/7_final_gds.log; exit 1; }
	@grep -h "^gds:" $(PNR_RESULTS)/logs/7_final_gds.log

# VIEWS
# Each corner's timing model is written in a session of its own.
VIEW_CORNERS := SS TT FF
VIEWS_DIR := $(PNR_RESULTS)/views
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(PNR_DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(PNR_DESIGN).lef

views: $(VIEWS)

$(VIEWS_DIR)/$(PNR_DESIGN)_%.lib: $(PNR_RESULTS)/7_final.odb $(SDC) flow/scripts/views.tcl $(FLOW_COMMON)
	@$(PNR_ENV) CORNER=$* $(PNR) flow/scripts/views.tcl > $(PNR_RESULTS)/logs/views_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_RESULTS)/logs/views_$*.log; exit 1; }
	@grep -h "^views:" $(PNR_RESULTS)/logs/views_$*.log

$(VIEWS_DIR)/$(PNR_DESIGN).lef: $(PNR_RESULTS)/7_final.odb flow/scripts/abstract.tcl $(FLOW_COMMON)
	@$(PNR_ENV) $(PNR) flow/scripts/abstract.tcl > $(PNR_RESULTS)/logs/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_RESULTS)/logs/abstract.log; exit 1; }
	@grep -h "^views:" $(PNR_RESULTS)/logs/abstract.log

# CHECKS
# The floorplan check reads the DEFs alone, never the flow's database.
FLOORPLAN_CHECK = FLOORPLAN_DEF=$(PNR_RESULTS)/1_floorplan.def PLACED_DEF=$(PNR_RESULTS)/3_place.def \
  $(PNR) scripts/check_floorplan.tcl
BAD_SETTINGS := tests/cases/floorplan_wrong_layer/settings.tcl

floorplan-check: $(PNR_RESULTS)/3_place.odb
	@SETTINGS="$(FLOW_SETTINGS)" $(FLOORPLAN_CHECK) > $(PNR_RESULTS)/logs/floorplan_check.log 2>&1; status=$$?; \
	  grep -h "^floorplan check" $(PNR_RESULTS)/logs/floorplan_check.log; exit $$status

# The same check against settings that ask for signal routing on M8 must fail.
floorplan-check-bad: $(PNR_RESULTS)/3_place.odb
	@SETTINGS="$(FLOW_SETTINGS) $(BAD_SETTINGS)" $(FLOORPLAN_CHECK) > $(PNR_RESULTS)/logs/floorplan_check_bad.log 2>&1; \
	  status=$$?; grep -h "FAIL\|checks passed" $(PNR_RESULTS)/logs/floorplan_check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan check passed a bad input"; exit 1; fi; \
	  echo "floorplan check failed on the bad input, as it must"

# PICTURE
place-picture: $(PNR_RESULTS)/3_place.odb
	@QT_QPA_PLATFORM=offscreen RESULTS=$(PNR_RESULTS) PICTURE=$(PNR_RESULTS)/$(PNR_DESIGN)_place.png \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(PNR_RESULTS)/logs/picture.log 2>&1 \
	  || { tail -20 $(PNR_RESULTS)/logs/picture.log; exit 1; }
	@echo "picture: $(PNR_RESULTS)/$(PNR_DESIGN)_place.png"

pnr-clean:
	rm -rf $(PNR_RESULTS)
