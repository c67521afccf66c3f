# AREA BASELINE
# Area by unit and kind, registers by cut, hold buffers by cause and the timing classes of a final layout, written
# under AREA_OUT. The 1.4 layout by default; AREA_RESULTS=build/pnr/cpr_engine gives the 1.3 one.
AREA_RESULTS ?= $(ECO_PNR)
AREA_NETLIST ?= build/eco/synth/cpr_engine.v
AREA_OUT ?= build/baseline16
AREA_NAME ?= $(subst /,_,$(patsubst build/%,%,$(AREA_RESULTS)))
AREA_LEFS = $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF))
AREA_UNITS = g_pass1.u_pass1_demap g_pass2.u_pass2_demap g_pass1.u_pass1_rotate g_pass2.u_pass2_rotate u_fit \
  g_pass1.u_error u_accum u_pilot u_sched u_line1 u_line2

.PHONY: area-by-unit area-registers area-levers area-hold-causes area-gap area-baseline area-bad-input
area-by-unit:
	@mkdir -p $(AREA_OUT)
	python3 scripts/cells_by_unit.py $(AREA_RESULTS)/7_final.def $(AREA_LEFS) --kinds \
	  -o $(AREA_OUT)/cells_by_unit_$(AREA_NAME).rst

area-registers:
	@mkdir -p $(AREA_OUT)
	python3 scripts/registers_by_cut.py $(AREA_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  $(addprefix --unit ,$(AREA_UNITS)) --cuts scripts/register_cuts.tsv -o $(AREA_OUT)/registers_by_cut.tsv \
	  --cut-output $(AREA_OUT)/registers_by_cut_summary.tsv

area-levers: area-registers
	python3 scripts/area_levers.py $(AREA_OUT)/registers_by_cut.tsv $(AREA_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  -o $(AREA_OUT)/levers.tsv

area-hold-causes:
	@mkdir -p $(AREA_OUT)
	python3 scripts/hold_buffers_by_cause.py $(AREA_RESULTS)/7_final.def $(AREA_LEFS) \
	  -o $(AREA_OUT)/hold_by_cause_$(AREA_NAME).rst

# Every class shows its worst setup and hold slack at 941 ps, so the read goes past the period. The grade's settings
# place spares only and are left out.
area-gap:
	@$(MAKE) --no-print-directory grade-gap GRADE_SDC=constraints/cpr_engine_func.sdc GRADE_SETTINGS=scripts/area_settings.tcl \
	  GAP_RESULTS=$(AREA_RESULTS) \
	  GAP_STAGE=7_final GAP_SPEF=$(AREA_RESULTS)/7_final.spef GAP_OUT=$(AREA_OUT)/gap GAP_SLACK_MAX=2000 GAP_PATHS=80000

area-baseline: area-by-unit area-levers area-hold-causes area-gap

# A layout with a cell of no known unit, one without its DEF and a register without a cut must each stop its table.
area-bad-input:
	@mkdir -p $(AREA_OUT)/bad
	@sed '0,/^    - u_fit\./s//    - stray_/' $(AREA_RESULTS)/7_final.def > $(AREA_OUT)/bad/7_final.def
	@if python3 scripts/cells_by_unit.py $(AREA_OUT)/bad/7_final.def $(AREA_LEFS) --kinds -o $(AREA_OUT)/bad/table.rst; \
	  then echo "area: FAIL a cell of no unit passed"; exit 1; fi
	@if python3 scripts/cells_by_unit.py $(AREA_OUT)/bad/missing.def $(AREA_LEFS) --kinds -o $(AREA_OUT)/bad/table.rst; \
	  then echo "area: FAIL a missing DEF passed"; exit 1; fi
	@if python3 scripts/hold_buffers_by_cause.py $(AREA_OUT)/bad/missing.def $(AREA_LEFS) -o $(AREA_OUT)/bad/hold.rst; \
	  then echo "area: FAIL a missing DEF passed the hold table"; exit 1; fi
	@grep -v 'multiple_2' scripts/register_cuts.tsv > $(AREA_OUT)/bad/register_cuts.tsv
	@if python3 scripts/registers_by_cut.py $(AREA_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  $(addprefix --unit ,$(AREA_UNITS)) --cuts $(AREA_OUT)/bad/register_cuts.tsv -o $(AREA_OUT)/bad/registers.tsv; \
	  then echo "area: FAIL a register without a cut passed"; exit 1; fi
	@echo "area: bad inputs rejected"
