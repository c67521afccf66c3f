SYNTH ?= gatesyn
PNR ?= laypnr -exit -no_splash -threads $(THREADS)
SIM ?= poppy
EQCHECK ?= eqcheck

# Settings of the layout tool's timer for the pair's flat timing
PNR_FLAT_HOOK := tools/flat_timing.tcl

include tools/poppy.mk

comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
# $(call synthesize,TOP,SDC,FOLDER,FILES,BLACKBOXES,UNITS,BORDERS)
# SYNTH_EFFORT is empty for the released engines (the tool's medium effort)
SYNTH_EFFORT ?=

define synthesize
@rm -rf $(3)/stages
@mkdir -p $(3)
@echo "synthesis: $(1)"
@SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_UNITS="$(6)" SYNTH_BORDERS="$(7)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT="$(SYNTH_EFFORT)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(3)/synth.log 2>&1 || { grep -h "ERROR" $(3)/synth.log; exit 1; }
@grep -h "FLOW-040" $(3)/synth.log
endef

# EQUIVALENCE
EQUIVALENCE_INPUTS := tools/eqcheck_job.yaml tools/hide_ports.py tools/tools.mk
EQ_BUDGET_S ?= 1800
EQ_CLOCKS := 'core_clk', 'axi_clk'
EQ_CONSTANTS := scan_en: 0
EQ_HIDDEN_PORTS := scan_out
EQ_LIBS = $(subst $(space),$(comma) ,$(patsubst %,'%',$(abspath $(SYNTH_LIBS))))

# The checker's exit status for a difference found, as against no answer (2)
EQ_UNEQUAL := 1

# $(call equivalence,TOP,NETLIST,STAGES,FOLDER,FILES)
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder with its inputs
# one level down. The scan outputs exist only in the netlist, so they are taken off both sides.
define equivalence
@echo "equivalence: $(2)"
@rm -rf $(4)
@mkdir -p $(4)/in
@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQ_HIDDEN_PORTS)) \
	--findings $(4)/in/ref.findings -o $(4)/in/ref.v $(5) > $(4)/ref.log 2>&1 || { grep -h "ERROR" $(4)/ref.log; exit 1; }
@python3 tools/hide_ports.py $(EQ_HIDDEN_PORTS) < $(2) > $(4)/in/net.v
@cp -r $(3) $(4)/in/stages
@sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
	-e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eqcheck_job.yaml > $(4)/job.yaml
@cd $$(cd $(4) && pwd -P) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	echo "equivalence of $(2): exit $$status"; exit $$status
endef
