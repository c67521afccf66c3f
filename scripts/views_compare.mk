# VIEWS AGAINST THE LAST RELEASE
# The chip team's floorplan and views must stay valid, so the LEF must keep the size, pins and pin order of the last
# release's, and every Liberty port arc of one release must be timed in the other. The moves of the arcs are a report,
# not a verdict, since a rebuild moves every port's logic. arcs.tsv counts the arcs of each corner and port group that
# move by more than 1 ps and gives the largest move. VIEWS_REFERENCE names the folder of the last release's views
# (release 1.2: the views of run r16, from make eco-views at commit 744d455).
VIEWS_REFERENCE ?=
VIEWS_REFERENCE_NAME ?= 1.2
VIEWS_RELEASE_NAME ?= 1.3
VIEWS_COMPARE_OUT ?= build/metrics/views_compare
VIEWS_COMPARE_TOLERANCE_PS := 1

# $(call view_slacks,CORNER,VIEW FOLDER,TABLE)
view_slacks = VIEWS_CORNER=$(1) VIEWS_SIDE=view VIEWS_TOP=cpr_engine VIEWS_TABLE=$(3) \
	VIEWS_LIB=$(2)/cpr_engine_$(1).lib VIEWS_LEF=$(2)/cpr_engine.lef VIEWS_SDC=$(ENGINE_FUNC_SDC) \
	$(PNR) scripts/metrics/port_slacks.tcl > $(basename $(3)).log 2>&1 \
	|| { $(call no_verdict,views-compare,$(basename $(3)).log); exit 1; };

# $(call views_compare,FOLDER,CORNERS)
views_compare = python3 scripts/metrics/compare_views.py --name views-compare --sides $(VIEWS_REFERENCE_NAME) \
	$(VIEWS_RELEASE_NAME) --table $(1)/arcs.tsv --tolerance $(VIEWS_COMPARE_TOLERANCE_PS) \
	$(foreach corner,$(2),--corner $(corner) $(1)/$(corner)_reference.tsv $(1)/$(corner)_release.tsv)

# VIEWS_NEW_OUTLINE set: the release has an outline of its own, so pins keep edge, order, layer and shape size only.
VIEWS_NEW_OUTLINE ?=
lef_compare = python3 scripts/metrics/compare_lef.py $(1) $(2) --macro cpr_engine --sides $(VIEWS_REFERENCE_NAME) \
	$(VIEWS_RELEASE_NAME) $(if $(VIEWS_NEW_OUTLINE),--new-outline)

# Views in another folder are made by their own targets (eco-views, compact-views). The flow's rules would take them
# from the flow's own layout, rerunning its stages and writing its views instead.
VIEWS_COMPARED := $(if $(filter $(PNR_RESULTS)/views,$(VIEWS_DIR)),$(VIEWS))

.PHONY: views-compare views-compare-bad
views-compare: $(VIEWS_COMPARED)
	@test -n "$(VIEWS_REFERENCE)" && test -d "$(VIEWS_REFERENCE)" \
	  || { echo "CHECK views-compare FAIL no views of the last release (VIEWS_REFERENCE=$(VIEWS_REFERENCE))"; exit 1; }
	@for view in $(VIEWS); do test -f $$view || { echo "CHECK views-compare FAIL no view $$view"; exit 1; }; done
	@mkdir -p $(VIEWS_COMPARE_OUT)
	$(call metric,lef-compare,$(call lef_compare,$(VIEWS_REFERENCE)/cpr_engine.lef,$(VIEWS_DIR)/cpr_engine.lef),$(VIEWS_COMPARE_OUT)/lef.log)
	@$(foreach corner,$(VIEW_CORNERS),$(call view_slacks,$(corner),$(VIEWS_REFERENCE),$(VIEWS_COMPARE_OUT)/$(corner)_reference.tsv) \
	  $(call view_slacks,$(corner),$(VIEWS_DIR),$(VIEWS_COMPARE_OUT)/$(corner)_release.tsv)) true
	$(call metric,views-compare,$(call views_compare,$(VIEWS_COMPARE_OUT),$(VIEW_CORNERS)),$(VIEWS_COMPARE_OUT)/check.log)

# A LEF with axi_clk moved past axi_rst_n, and a table short of ten arcs, must each fail.
views-compare-bad: views-compare
	@mkdir -p $(VIEWS_COMPARE_OUT)/bad
	@sed 's/^        RECT  0 4.128 0.288 4.152 ;/        RECT  0 5.28 0.288 5.304 ;/' $(VIEWS_DIR)/cpr_engine.lef \
	  > $(VIEWS_COMPARE_OUT)/bad/cpr_engine.lef
	$(call metric_bad,lef-compare,$(call lef_compare,$(VIEWS_DIR)/cpr_engine.lef,$(VIEWS_COMPARE_OUT)/bad/cpr_engine.lef),$(VIEWS_COMPARE_OUT)/bad/lef.log,axi_clk moved past axi_rst_n,^lef: pin order on the west edge differs)
	@cp $(VIEWS_COMPARE_OUT)/SS_release.tsv $(VIEWS_COMPARE_OUT)/bad/SS_release.tsv
	@head -n -10 $(VIEWS_COMPARE_OUT)/SS_reference.tsv > $(VIEWS_COMPARE_OUT)/bad/SS_reference.tsv
	$(call metric_bad,views-compare,$(call views_compare,$(VIEWS_COMPARE_OUT)/bad,SS),$(VIEWS_COMPARE_OUT)/bad/check.log,a reference table short of ten arcs,^CHECK views-compare FAIL .*on one side only)
