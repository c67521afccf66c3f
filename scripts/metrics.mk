METRICS_DIR := build/metrics
METRICS_THREADS ?= 2
PNR_RESULTS ?= build/pnr/cpr_engine
PAIR_RESULTS ?= build/pair
ENGINE_FUNC_SDC ?= constraints/cpr_engine_func.sdc
PAIR_FUNC_SDC ?= constraints/cpr_pair_func.sdc
PAIR_SHIFT_SDC ?= constraints/cpr_pair_shift.sdc

# LIMITS
CLOCK_INSERTION_MAX_PS := 350
CLOCK_SKEW_MAX_PS := 80
SLVT_MAX_PCT := 25
VIEW_TOLERANCE_PS := 10
IR_ENGINE_MAX_PCT := 0.5
IR_PAIR_MAX_PCT := 1.5
IR_TOTAL_MAX_PCT := 2

# INPUTS
# The engine's final layout, its views and the pair's final layout, as the two flows write them. ASAP7
# has one set of extraction rules, so one parasitics file serves every corner. The views are read beside the
# engine's layout, and the pair's checks read the engine layout that the pair is built on.
ENGINE_FINAL ?= $(PNR_RESULTS)/7_final
FINAL_VIEWS ?= $(dir $(ENGINE_FINAL))views
PAIR_ENGINE_FINAL ?= $(ENGINE_FINAL)
PAIR_FINAL ?= $(PAIR_RESULTS)/6_final
engine_spef = $(ENGINE_FINAL).spef
pair_spef = $(PAIR_FINAL).spef
view_lib = $(FINAL_VIEWS)/cpr_engine_$(1).lib

CLOCK_DB ?= $(ENGINE_FINAL).odb
CLOCK_SPEF ?= $(ENGINE_FINAL).spef
VT_LAYOUT ?= $(ENGINE_FINAL).def
FLAT_CORNERS := SS TT FF
FLAT_COPIES := u_copy0 u_copy1
VIEW_CORNERS_CHECKED := SS TT FF
IR_ENGINE_REPORT ?= build/signoff/cpr_engine/report.json
IR_PAIR_REPORT ?= build/signoff/cpr_pair/report.json

# RESULTS
# Every check ends on one line 'CHECK name PASS|FAIL figures'. A run that stops without one fails.
METRIC_LINES := "^(clock|vt|flat|views|ir|hold|lef): |^CHECK "

no_verdict = grep -h "^CHECK " $(2) || { tail -20 $(2); echo "CHECK $(1) FAIL stopped without a verdict, log $(2)"; }

# $(call metric,NAME,COMMAND,LOG)
define metric
@mkdir -p $(dir $(3))
@$(2) > $(3) 2>&1; status=$$?; grep -h -E $(METRIC_LINES) $(3); \
	if ! grep -q "^CHECK " $(3); then tail -20 $(3); echo "CHECK $(1) FAIL stopped without a verdict, log $(3)"; exit 1; fi; \
	exit $$status
endef

# A bad input must make the check fail with the named pattern, and the bad target passes only then.
# $(call metric_bad,NAME,COMMAND,LOG,CASE,PATTERN)
define metric_bad
@mkdir -p $(dir $(3))
@$(2) > $(3) 2>&1; status=$$?; grep -h -E $(METRIC_LINES) $(3); \
	if [ $$status -ne 0 ] && grep -q -E "$(5)" $(3); then echo "CHECK $(1)-bad PASS $(1) failed on $(4)"; \
	else echo "CHECK $(1)-bad FAIL $(1) did not fail as expected on $(4), log $(3)"; exit 1; fi
endef

METRICS_TARGETS := clock-check clock-check-bad vt-check vt-check-bad flat-timing flat-timing-bad \
	views-check views-check-bad ir-split ir-split-bad hold-paths hold-paths-bad
.PHONY: metrics metrics-bad $(METRICS_TARGETS)
$(METRICS_TARGETS) flat-timing-func flat-timing-shift: THREADS = $(METRICS_THREADS)

metrics: clock-check vt-check flat-timing views-check ir-split hold-paths
metrics-bad: clock-check-bad vt-check-bad flat-timing-bad views-check-bad ir-split-bad hold-paths-bad

# CLOCK INSERTION AND SKEW
# A netlist with its parasitics (the hand-off views) can stand in for the database when CLOCK_DB is empty.
# $(call clock_check,PARASITICS,EDIT,FOLDER,CORNER)
clock_check = CLOCK_CORNER=$(4) CLOCK_MEAN_CORNERS="$(CLOCK_MEAN_CORNERS)" CLOCK_DB=$(CLOCK_DB) \
	CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_TOP=cpr_engine CLOCK_SPEF=$(1) CLOCK_EDIT=$(2) CLOCK_SDC=$(ENGINE_FUNC_SDC) \
	CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX_PS) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX_PS) METRICS_OUT=$(3) \
	$(PNR) scripts/metrics/clock_check.tcl

# The faster corners only leave their mean insertion for the session at SS, which judges and reports.
# $(call clock_other_corners,PARASITICS,EDIT,FOLDER)
clock_other_corners = rm -f $(3)/clock_mean_*.tsv; $(foreach corner,$(filter-out SS,$(CLOCK_MEAN_CORNERS)),\
	$(call clock_check,$(1),$(2),$(3),$(corner)) > $(3)/$(corner).log 2>&1 \
	|| { $(call no_verdict,clock-check,$(3)/$(corner).log); exit 1; };)

CLOCK_NETLIST ?=
CLOCK_MEAN_CORNERS := SS TT FF
CLOCK_OUT := $(METRICS_DIR)/clock
CLOCK_BAD_OUT := $(METRICS_DIR)/clock_bad
CLOCK_BAD_CASE := tests/cases/metrics_sram_clock_on_root

clock-check:
	@mkdir -p $(CLOCK_OUT)
	@$(call clock_other_corners,$(CLOCK_SPEF),,$(CLOCK_OUT)) true
	$(call metric,clock-check,$(call clock_check,$(CLOCK_SPEF),,$(CLOCK_OUT),SS),$(CLOCK_OUT)/check.log)

# The edit moves an SRAM clock pin onto another net, which the extracted parasitics no longer fit, so
# the wires are estimated from the placement instead.
clock-check-bad:
	@mkdir -p $(CLOCK_BAD_OUT)
	@$(call clock_other_corners,,$(CLOCK_BAD_CASE)/edit.tcl,$(CLOCK_BAD_OUT)) true
	$(call metric_bad,clock-check,$(call clock_check,,$(CLOCK_BAD_CASE)/edit.tcl,$(CLOCK_BAD_OUT),SS),$(CLOCK_BAD_OUT)/check.log,$(CLOCK_BAD_CASE),^CHECK clock-check FAIL .*skew)

# THRESHOLD VOLTAGE SHARE
vt_check = python3 scripts/metrics/vt_check.py $(1) --limit $(SLVT_MAX_PCT) --limited SLVT \
	--flavour 'RVT=*_ASAP7_75t_R' --flavour 'LVT=*_ASAP7_75t_L' --flavour 'SLVT=*_ASAP7_75t_SL' \
	--physical 'TAPCELL*' 'FILLER*' 'DECAP*'

VT_OUT := $(METRICS_DIR)/vt
VT_BAD_CASE := tests/cases/metrics_slvt_heavy

vt-check:
	$(call metric,vt-check,$(call vt_check,$(VT_LAYOUT)),$(VT_OUT)/check.log)

vt-check-bad:
	$(call metric_bad,vt-check,$(call vt_check,$(VT_BAD_CASE)/cells.def),$(VT_OUT)/bad.log,$(VT_BAD_CASE),^CHECK vt-check FAIL SLVT 4 of 12)

# FLAT TIMING OF THE PAIR
# Each mode is a session of its own, from the pair's SDC of that mode: functional mode, then shift mode, whose paths
# run from the scan inputs through the engines' chains to the scan outputs.
# $(call flat_timing,EDIT,FOLDER,MODE,SDC)
flat_timing = FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_COPIES="$(FLAT_COPIES)" FLAT_MODE=$(3) FLAT_SDC=$(4) \
	FLAT_HOOK=$(PNR_FLAT_HOOK) FLAT_ENGINE_NETLIST=$(PAIR_ENGINE_FINAL).v FLAT_PAIR_NETLIST=$(PAIR_FINAL).v \
	FLAT_EDIT=$(1) METRICS_OUT=$(2) \
	$(foreach corner,$(FLAT_CORNERS),FLAT_ENGINE_SPEF_$(corner)=$(PAIR_ENGINE_FINAL).spef \
	FLAT_PAIR_SPEF_$(corner)=$(call pair_spef,$(corner))) \
	$(PNR) scripts/metrics/flat_timing.tcl

FLAT_OUT := $(METRICS_DIR)/flat
FLAT_BAD_OUT := $(METRICS_DIR)/flat_bad
FLAT_BAD_CASE := tests/cases/metrics_pair_clock_skew

.PHONY: flat-timing-func flat-timing-shift
flat-timing: flat-timing-func flat-timing-shift

flat-timing-func:
	$(call metric,flat-timing,$(call flat_timing,,$(FLAT_OUT),func,$(PAIR_FUNC_SDC)),$(FLAT_OUT)/check.log)

flat-timing-shift:
	$(call metric,flat-timing,$(call flat_timing,,$(FLAT_OUT)/shift,shift,$(PAIR_SHIFT_SDC)),$(FLAT_OUT)/shift/check.log)

flat-timing-bad:
	$(call metric_bad,flat-timing,$(call flat_timing,$(FLAT_BAD_CASE)/late_copy.tcl,$(FLAT_BAD_OUT),func,$(PAIR_FUNC_SDC)),$(FLAT_BAD_OUT)/check.log,$(FLAT_BAD_CASE),^flat: [A-Z]+ hold u_copy0 to u_copy1.* worst -)

# ENGINE VIEWS AGAINST FLAT TIMING
# Each corner and side is a session of its own, and a session that cannot read its inputs stops the target.
# $(call port_slacks,CORNER,SIDE,FOLDER,VIEW)
port_slacks = VIEWS_CORNER=$(1) VIEWS_SIDE=$(2) VIEWS_TOP=cpr_engine VIEWS_TABLE=$(3)/$(1)_$(2).tsv \
	VIEWS_NETLIST=$(ENGINE_FINAL).v VIEWS_SPEF=$(call engine_spef,$(1)) VIEWS_LIB=$(4) \
	VIEWS_LEF=$(FINAL_VIEWS)/cpr_engine.lef VIEWS_SDC=$(ENGINE_FUNC_SDC) \
	$(PNR) scripts/metrics/port_slacks.tcl > $(3)/$(1)_$(2).log 2>&1 \
	|| { $(call no_verdict,views-check,$(3)/$(1)_$(2).log); exit 1; };

# $(call compare_views,FOLDER,CORNERS)
compare_views = python3 scripts/metrics/compare_views.py --tolerance $(VIEW_TOLERANCE_PS) \
	$(foreach corner,$(2),--corner $(corner) $(1)/$(corner)_flat.tsv $(1)/$(corner)_view.tsv)

VIEWS_OUT := $(METRICS_DIR)/views
VIEWS_BAD_OUT := $(METRICS_DIR)/views_bad
VIEWS_BAD_CASE := tests/cases/metrics_view_wrong_corner
VIEWS_BAD_LIB := $(VIEWS_BAD_OUT)/cpr_engine_FF.lib

views-check:
	@mkdir -p $(VIEWS_OUT)
	@$(foreach corner,$(VIEW_CORNERS_CHECKED),$(foreach side,flat view,\
	$(call port_slacks,$(corner),$(side),$(VIEWS_OUT),$(call view_lib,$(corner))))) true
	$(call metric,views-check,$(call compare_views,$(VIEWS_OUT),$(VIEW_CORNERS_CHECKED)),$(VIEWS_OUT)/check.log)

# The bad view is written here from the final layout, with the slow corner's libraries under the fast
# corner's name, and only that corner is compared.
views-check-bad:
	@mkdir -p $(VIEWS_BAD_OUT)
	@VIEWS_CORNER=FF VIEWS_DB=$(ENGINE_FINAL).odb VIEWS_SPEF=$(call engine_spef,FF) VIEWS_SETTINGS=$(VIEWS_BAD_CASE)/settings.tcl \
	VIEWS_SDC=$(ENGINE_FUNC_SDC) VIEWS_LIB=$(VIEWS_BAD_LIB) $(PNR) scripts/metrics/write_view.tcl > $(VIEWS_BAD_OUT)/write.log 2>&1 \
	|| { $(call no_verdict,views-check,$(VIEWS_BAD_OUT)/write.log); exit 1; }
	@$(call port_slacks,FF,flat,$(VIEWS_BAD_OUT),) $(call port_slacks,FF,view,$(VIEWS_BAD_OUT),$(VIEWS_BAD_LIB)) true
	$(call metric_bad,views-check,$(call compare_views,$(VIEWS_BAD_OUT),FF),$(VIEWS_BAD_OUT)/check.log,$(VIEWS_BAD_CASE),^CHECK views-check FAIL worst difference FF .*[0-9][0-9][0-9]+ arcs over)

# IR DROP SPLIT BETWEEN THE LEVELS
ir_split = python3 scripts/metrics/ir_split.py $(1) $(2) --engine-limit $(IR_ENGINE_MAX_PCT) \
	--pair-limit $(IR_PAIR_MAX_PCT) --total-limit $(IR_TOTAL_MAX_PCT)

IR_OUT := $(METRICS_DIR)/ir
IR_BAD_CASE := tests/cases/metrics_ir_pair_over

ir-split:
	$(call metric,ir-split,$(call ir_split,$(IR_ENGINE_REPORT),$(IR_PAIR_REPORT)),$(IR_OUT)/check.log)

ir-split-bad:
	$(call metric_bad,ir-split,$(call ir_split,$(IR_BAD_CASE)/engine.json,$(IR_BAD_CASE)/pair.json),$(IR_OUT)/bad.log,$(IR_BAD_CASE),^CHECK ir-split FAIL VDD 0.410 \+ 1.820)

# HOLD BY PATH CLASS
# $(call hold_paths,CORNER,EDIT,FOLDER)
hold_paths = HOLD_CORNER=$(1) HOLD_NETLIST=$(ENGINE_FINAL).v HOLD_SPEF=$(call engine_spef,$(1)) \
	HOLD_SDC=$(ENGINE_FUNC_SDC) HOLD_EDIT=$(2) HOLD_TABLE=$(3)/$(1).tsv $(PNR) scripts/metrics/hold_paths.tcl

HOLD_OUT := $(METRICS_DIR)/hold
HOLD_BAD_CASE := tests/cases/metrics_port_hold_short

hold-paths:
	@mkdir -p $(HOLD_OUT)
	$(call metric,hold-paths,$(call hold_paths,SS,,$(HOLD_OUT)),$(HOLD_OUT)/SS.log)
	$(call metric,hold-paths,$(call hold_paths,FF,,$(HOLD_OUT)),$(HOLD_OUT)/FF.log)

hold-paths-bad:
	@mkdir -p $(HOLD_OUT)/bad
	$(call metric_bad,hold-paths,$(call hold_paths,FF,$(HOLD_BAD_CASE)/edit.tcl,$(HOLD_OUT)/bad),$(HOLD_OUT)/bad/FF.log,$(HOLD_BAD_CASE),^CHECK hold-paths FAIL .*inputs)

# CLOCK GATE ENABLES
# A report for the spare-cell plan, not a check: the setup slack at each clock gate's enable at SS, and how many
# gates keep less than a spare gate and its wire would take.
GATES_NEAR_PS := 60

.PHONY: gate-enables
gate-enables:
	@mkdir -p $(METRICS_DIR)
	@GATES_NETLIST=$(ENGINE_FINAL).v GATES_SPEF=$(call engine_spef,SS) GATES_SDC=$(ENGINE_FUNC_SDC) \
	  GATES_NEAR_PS=$(GATES_NEAR_PS) $(PNR) scripts/metrics/gate_enables.tcl > $(METRICS_DIR)/gate_enables.log 2>&1 \
	  || { $(call no_verdict,gate-enables,$(METRICS_DIR)/gate_enables.log); exit 1; }
	@grep -h "^gates:" $(METRICS_DIR)/gate_enables.log | tail -1
