PAIR_RESULTS ?= build/pair
PAIR_THREADS ?= 3
PAIR_NETLIST ?= build/cpr_pair/synth/cpr_pair.v
PAIR_SDC ?= constraints/cpr_pair_func.sdc

# ENGINE VIEWS
# The routed engine's views by default. Before they exist, `make pair-abstract` writes an abstract and
# timing views from an earlier engine database, and ENGINE_VIEWS=$(PAIR_RESULTS)/engine_abstract uses them.
# The engine's files are never prerequisites here, so a pair target cannot start the engine's long flow.
# The stages check that they exist.
ENGINE_RESULTS ?= build/pnr/cpr_engine
ENGINE_VIEWS ?= $(ENGINE_RESULTS)/views
ENGINE_GDS ?= $(ENGINE_RESULTS)/7_final.gds
ENGINE_DEF ?= $(ENGINE_RESULTS)/7_final.def
ENGINE_NETLIST ?= $(ENGINE_RESULTS)/7_final.v
ENGINE_SPEF ?= $(ENGINE_RESULTS)/7_final.spef
ENGINE_DB ?= $(ENGINE_RESULTS)/4_cts.odb
ENGINE_ABSTRACT := $(PAIR_RESULTS)/engine_abstract
ENGINE_VIEW_FILES = $(ENGINE_VIEWS)/cpr_engine.lef $(foreach corner,SS TT FF,$(ENGINE_VIEWS)/cpr_engine_$(corner).lib)

PAIR_ENV = RESULTS=$(PAIR_RESULTS) PAIR_THREADS=$(PAIR_THREADS) NETLIST=$(PAIR_NETLIST) SDC=$(PAIR_SDC) \
  ENGINE_LEF=$(ENGINE_VIEWS)/cpr_engine.lef ENGINE_LIB_SS=$(ENGINE_VIEWS)/cpr_engine_SS.lib \
  ENGINE_LIB_TT=$(ENGINE_VIEWS)/cpr_engine_TT.lib ENGINE_LIB_FF=$(ENGINE_VIEWS)/cpr_engine_FF.lib \
  ENGINE_GDS=$(ENGINE_GDS) ENGINE_DEF=$(ENGINE_DEF) ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF)
PAIR_COMMON := flow/pair/common.tcl flow/pair/settings.tcl flow/scripts/common.tcl flow/settings.tcl

.PHONY: FORCE pair-abstract pair-floorplan pair-pdn pair-place pair-cts pair-route pair-final pair-gds pair-ir pair-flat \
  pair-picture pair-clean

pair-floorplan: $(PAIR_RESULTS)/1_floorplan.odb
pair-pdn: $(PAIR_RESULTS)/2_pdn.odb
pair-place: $(PAIR_RESULTS)/3_place.odb
pair-cts: $(PAIR_RESULTS)/4_cts.odb
pair-route: $(PAIR_RESULTS)/5_route.odb
pair-final: $(PAIR_RESULTS)/6_final.odb
pair-gds: $(PAIR_RESULTS)/6_final.gds

# STAGES
define engine_files
	@for file in $(1); do test -f $$file || { echo "pair: $$file is missing, build the engine first"; exit 1; }; done
endef

# Stamps hold the sums of the engine's files and are rewritten only when those change, so new views
# rerun the pair without making the engine's files prerequisites.
define engine_stamp
	@mkdir -p $(PAIR_RESULTS)
	@sha256sum $(wildcard $(1)) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

$(PAIR_RESULTS)/engine_views.stamp: FORCE
	$(call engine_stamp,$(ENGINE_VIEW_FILES))

$(PAIR_RESULTS)/engine_layout.stamp: FORCE
	$(call engine_stamp,$(ENGINE_GDS) $(ENGINE_DEF) $(ENGINE_NETLIST) $(ENGINE_SPEF))

# $(call pair_stage,SCRIPT,LOG[,MORE ENVIRONMENT])
define pair_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool make include defines it"; exit 1; }
	@mkdir -p $(PAIR_RESULTS)/logs
	@echo "pair: $(1)"
	@$(PAIR_ENV) $(3) $(PNR) flow/pair/$(1).tcl > $(PAIR_RESULTS)/logs/$(2).log 2>&1 \
	  || { tail -20 $(PAIR_RESULTS)/logs/$(2).log; echo "pair: $(1) failed, log $(PAIR_RESULTS)/logs/$(2).log"; exit 1; }
	@grep -h "^abutment\|^rows\|^pins\|^port\|^floorplan\|^pdn\|^place\|^timing\|^clock\|^route\|^final\|^links\|^ir\|^flat\|^gds\|^abstract\|^timing model" \
	  $(PAIR_RESULTS)/logs/$(2).log || true
endef

$(PAIR_RESULTS)/1_floorplan.odb: $(PAIR_NETLIST) $(PAIR_SDC) $(PAIR_COMMON) flow/pair/floorplan.tcl $(PAIR_RESULTS)/engine_views.stamp
	$(call engine_files,$(ENGINE_VIEW_FILES))
	$(call pair_stage,floorplan,1_floorplan)

$(PAIR_RESULTS)/2_pdn.odb: $(PAIR_RESULTS)/1_floorplan.odb flow/pair/pdn.tcl
	$(call pair_stage,pdn,2_pdn)

$(PAIR_RESULTS)/3_place.odb: $(PAIR_RESULTS)/2_pdn.odb flow/pair/place.tcl
	$(call pair_stage,place,3_place)

$(PAIR_RESULTS)/4_cts.odb: $(PAIR_RESULTS)/3_place.odb flow/pair/cts.tcl
	$(call pair_stage,cts,4_cts)

$(PAIR_RESULTS)/5_route.odb: $(PAIR_RESULTS)/4_cts.odb flow/pair/route.tcl
	$(call pair_stage,route,5_route)

$(PAIR_RESULTS)/6_final.odb: $(PAIR_RESULTS)/5_route.odb flow/pair/final.tcl
	$(call pair_stage,final,6_final)

$(PAIR_RESULTS)/6_final.def $(PAIR_RESULTS)/6_final.v $(PAIR_RESULTS)/6_final.spef: $(PAIR_RESULTS)/6_final.odb ;

# The merge takes the engine's own GDS for its cell.
KLAYOUT ?= klayout
$(PAIR_RESULTS)/6_final.gds: $(PAIR_RESULTS)/6_final.odb flow/pair/gds.py $(PAIR_RESULTS)/engine_layout.stamp
	$(call engine_files,$(ENGINE_GDS))
	@$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(PAIR_RESULTS)/6_final.def \
	  -rd engine_lef=$(ENGINE_VIEWS)/cpr_engine.lef -rd engine_gds=$(ENGINE_GDS) -rd out=$@ \
	  -r flow/pair/gds.py > $(PAIR_RESULTS)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(PAIR_RESULTS)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(PAIR_RESULTS)/logs/gds.log

# CHECKS
# The drop on the chip grid from the bumps, and the paths between the copies timed flat on the engine's
# own netlist and parasitics, one corner a session.
pair-ir: $(PAIR_RESULTS)/6_final.odb flow/pair/ir.tcl $(PAIR_RESULTS)/engine_layout.stamp
	$(call engine_files,$(ENGINE_DEF))
	$(call pair_stage,ir,ir,IR_STAGE=6_final)

pair-flat: $(PAIR_RESULTS)/6_final.v $(PAIR_RESULTS)/6_final.spef flow/pair/flat.tcl $(PAIR_RESULTS)/engine_layout.stamp
	$(call engine_files,$(ENGINE_NETLIST) $(ENGINE_SPEF))
	$(call pair_stage,flat,flat_SS,CORNER=SS)
	$(call pair_stage,flat,flat_TT,CORNER=TT)
	$(call pair_stage,flat,flat_FF,CORNER=FF)

# ENGINE ABSTRACT
# An abstract and one timing view a corner, from an engine database that has its clock tree, since
# a placed engine shows every register's clock pin load on its clock ports.
ENGINE_ABSTRACT_FILES := $(ENGINE_ABSTRACT)/cpr_engine.lef $(foreach corner,SS TT FF,$(ENGINE_ABSTRACT)/cpr_engine_$(corner).lib)
pair-abstract: $(ENGINE_ABSTRACT_FILES)

$(ENGINE_ABSTRACT_FILES) &: flow/pair/abstract.tcl flow/pair/timing_model.tcl
	$(call engine_files,$(ENGINE_DB))
	@mkdir -p $(ENGINE_ABSTRACT) $(PAIR_RESULTS)/logs
	@RESULTS=$(PAIR_RESULTS) PAIR_THREADS=1 ENGINE_DB=$(ENGINE_DB) ENGINE_LEF=$(ENGINE_ABSTRACT)/cpr_engine.lef \
	  $(PNR) flow/pair/abstract.tcl > $(PAIR_RESULTS)/logs/abstract.log 2>&1 \
	  || { tail -20 $(PAIR_RESULTS)/logs/abstract.log; exit 1; }
	@grep -h "^abstract" $(PAIR_RESULTS)/logs/abstract.log
	@for corner in SS TT FF; do \
	  RESULTS=$(PAIR_RESULTS) PAIR_THREADS=1 CORNER=$$corner ENGINE_DB=$(ENGINE_DB) ENGINE_SDC=$(ENGINE_FUNC_SDC) \
	    LIB=$(ENGINE_ABSTRACT)/cpr_engine_$$corner.lib \
	    $(PNR) flow/pair/timing_model.tcl > $(PAIR_RESULTS)/logs/timing_model_$$corner.log 2>&1 \
	    || { tail -20 $(PAIR_RESULTS)/logs/timing_model_$$corner.log; exit 1; }; \
	  grep -h "^timing model" $(PAIR_RESULTS)/logs/timing_model_$$corner.log; \
	done

# PICTURE
# The picture for the integration notes reads the final DEF and the engine's LEF as they stand. Neither is a
# prerequisite, so the picture cannot start either flow, and the script stops on a missing file.
pair-picture:
	python3 flow/scripts/picture.py pair $(PAIR_RESULTS)/6_final.def --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(ENGINE_VIEWS)/cpr_engine.lef) --width 600 -o doc/cpr_pair_layout.png

pair-clean:
	rm -rf $(PAIR_RESULTS)/[0-9]_* $(PAIR_RESULTS)/logs $(PAIR_RESULTS)/reports
