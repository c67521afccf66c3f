PNR_RESULTS ?= build/pnr/cpr_engine
HANDOFF_RESULTS ?= $(PNR_RESULTS)
HANDOFF_DIR ?= build/handoff/cpr_engine
HANDOFF_CHECK_OUT ?= build/metrics/handoff
HANDOFF_BAD_OUT ?= build/metrics/handoff_bad

# Each mode gets one file for each corner of the Liberty views.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOLERANCE_PS := 1
HANDOFF_LINES := "^handoff: |^CHECK "

# The flow's SDC of each mode
HANDOFF_SDC_func ?= constraints/cpr_engine_func.sdc
HANDOFF_SDC_shift ?= constraints/cpr_engine_shift.sdc
handoff_mode_sdc = $$(if [ $(1) = func ]; then echo $(HANDOFF_SDC_func); else echo $(HANDOFF_SDC_shift); fi)

# STEPS
# $(call handoff_write,MODE,CORNER,FOLDER) writes FOLDER/cpr_engine_MODE_CORNER.sdc from the final layout.
handoff_write = RESULTS=$(HANDOFF_RESULTS) SDC=$(call handoff_mode_sdc,$(1)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	HANDOFF_SDC=$(3)/cpr_engine_$(1)_$(2).sdc $(PNR) flow/scripts/handoff_sdc.tcl

# $(call handoff_slacks,MODE,CORNER,SIDE,SDC,NETLIST FOLDER,NETLIST,SPEF,FOLDER)
handoff_slacks = HANDOFF_STEP=slacks HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SIDE=$(3) HANDOFF_SDC=$(4) \
	HANDOFF_NETLIST=$(5)/$(6) HANDOFF_SPEF=$(5)/$(7) HANDOFF_OUT=$(8) $(PNR) scripts/handoff_check.tcl

# $(call handoff_compare,MODES,CORNERS,FOLDER)
handoff_compare = HANDOFF_STEP=compare HANDOFF_MODES="$(1)" HANDOFF_CORNERS="$(2)" \
	HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE_PS) HANDOFF_OUT=$(3) $(PNR) scripts/handoff_check.tcl

# $(call handoff_sessions,MODES,CORNERS,SDC FOLDER,NETLIST FOLDER,NETLIST,SPEF,FOLDER) times every mode and corner
# with the flow's SDC and with the written one, a session each, and stops at the first session that fails.
define handoff_sessions
for mode in $(1); do for corner in $(2); do \
	for side in flow handoff; do \
		if [ $$side = flow ]; then sdc=$(call handoff_mode_sdc,$$mode); else sdc=$(3)/cpr_engine_$${mode}_$$corner.sdc; fi; \
		log=$(7)/$${mode}_$${corner}_$$side.log; \
		$(call handoff_slacks,$$mode,$$corner,$$side,$$sdc,$(4),$(5),$(6),$(7)) > $$log 2>&1 \
		|| { grep -h "^CHECK " $$log || { tail -20 $$log; echo "CHECK handoff-sdc FAIL stopped without a verdict, log $$log"; }; \
		exit 1; }; \
	done; done; done
endef

# HAND-OFF SDC
# The SDC of each mode and corner is written with its port delays resolved, then timed against the
# flow's on the hand-off netlist and parasitics. Files that fail are taken out of the hand-off.
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cpr_engine_$(mode)_$(corner).sdc))

define handoff_sdc
@mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECK_OUT)
@rm -f $(HANDOFF_CHECK_OUT)/*.tsv $(HANDOFF_CHECK_OUT)/*.log $(HANDOFF_DIR)/*.sdc
@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	log=$(HANDOFF_CHECK_OUT)/write_$${mode}_$$corner.log; \
	$(call handoff_write,$${mode},$${corner},$(HANDOFF_DIR)) > $$log 2>&1 || { tail -20 $$log; rm -f $(HANDOFF_SDCS); exit 1; }; \
	grep -h "^handoff:" $$log; \
done; done
@$(call handoff_sessions,$(HANDOFF_MODES),$(HANDOFF_CORNERS),$(HANDOFF_DIR),$(HANDOFF_DIR),cpr_engine.v,cpr_engine.spef,$(HANDOFF_CHECK_OUT)) \
	|| { rm -f $(HANDOFF_SDCS); exit 1; }
@log=$(HANDOFF_CHECK_OUT)/check.log; \
	$(call handoff_compare,$(HANDOFF_MODES),$(HANDOFF_CORNERS),$(HANDOFF_CHECK_OUT)) > $$log 2>&1; \
	status=$$?; grep -h -E $(HANDOFF_LINES) $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^CHECK handoff-sdc PASS" $$log; then \
		grep -q "^CHECK " $$log || { tail -20 $$log; echo "CHECK handoff-sdc FAIL stopped without a verdict, log $$log"; }; \
		rm -f $(HANDOFF_SDCS); exit 1; \
	fi
endef

.PHONY: handoff-sdc handoff-sdc-bad

handoff-sdc:
	$(handoff_sdc)

# BAD INPUT
# The functional SDC at SS is written afresh beside the layout, one port delay is edited, and the check
# must name that port. The layout's own netlist and parasitics are read, so no hand-off folder is needed.
HANDOFF_BAD_CASE := tests/cases/handoff_port_delay
HANDOFF_BAD_PATTERN := ^handoff: differs: func SS setup port sym_data\[5\] (rise|fall)
HANDOFF_BAD_WRITTEN := $(HANDOFF_BAD_OUT)/written/cpr_engine_func_SS.sdc
HANDOFF_BAD_SDC := $(HANDOFF_BAD_OUT)/cpr_engine_func_SS.sdc

handoff-sdc-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/written
	@rm -f $(HANDOFF_BAD_OUT)/*.tsv $(HANDOFF_BAD_OUT)/*.log $(HANDOFF_BAD_SDC) $(HANDOFF_BAD_WRITTEN)
	@log=$(HANDOFF_BAD_OUT)/write_func_SS.log; \
	$(call handoff_write,func,SS,$(HANDOFF_BAD_OUT)/written) > $$log 2>&1 || { tail -20 $$log; exit 1; }
	@sed -f $(HANDOFF_BAD_CASE)/edit.sed $(HANDOFF_BAD_WRITTEN) > $(HANDOFF_BAD_SDC)
	@diff $(HANDOFF_BAD_WRITTEN) $(HANDOFF_BAD_SDC) | grep "^[<>]" | cut -c1-120; \
	changed=$$(diff $(HANDOFF_BAD_WRITTEN) $(HANDOFF_BAD_SDC) | grep -c "^>"); \
	if [ "$$changed" != 1 ]; then echo "CHECK handoff-sdc-bad FAIL the edit changed $$changed lines, not one"; exit 1; fi
	@$(call handoff_sessions,func,SS,$(HANDOFF_BAD_OUT),$(HANDOFF_RESULTS),7_final.v,7_final.spef,$(HANDOFF_BAD_OUT))
	@log=$(HANDOFF_BAD_OUT)/check.log; $(call handoff_compare,func,SS,$(HANDOFF_BAD_OUT)) > $$log 2>&1; \
	status=$$?; grep -h -E $(HANDOFF_LINES) $$log; \
	if [ $$status -ne 0 ] && grep -q -E '$(HANDOFF_BAD_PATTERN)' $$log; then \
		echo "CHECK handoff-sdc-bad PASS handoff-sdc failed on $(HANDOFF_BAD_CASE)"; \
	else echo "CHECK handoff-sdc-bad FAIL handoff-sdc did not fail as expected on $(HANDOFF_BAD_CASE), log $$log"; exit 1; fi

# MANIFEST
# The last step of every hand-off: FOLDER/MANIFEST names the level, the release and the commit, and holds the SHA-256
# of every view. Releases 1.6 and 1.7 share a level name and a LEF, so the manifest alone tells their folders apart.
HANDOFF_LEVEL ?= cpr_engine
HANDOFF_RELEASE ?= $(RELEASE)
HANDOFF_MANIFEST := python3 scripts/handoff_manifest.py

define handoff_manifest
@commit=$$(git rev-parse --short=7 HEAD) && status=$$(git status --porcelain --untracked-files=no) \
	|| { echo "handoff-manifest: cannot read the commit and status of the checkout"; exit 1; }; \
	$(HANDOFF_MANIFEST) write $(HANDOFF_DIR) --level $(HANDOFF_LEVEL) --release $(HANDOFF_RELEASE) --commit $$commit \
	  --changes $$([ -z "$$status" ] && echo no || echo yes)
@$(HANDOFF_MANIFEST) check $(HANDOFF_DIR) --level $(HANDOFF_LEVEL) --release $(HANDOFF_RELEASE)
endef

# BAD INPUT OF THE MANIFEST
# Stand-in views get a manifest, which must pass as written. Then one view is edited, and in a second copy the
# manifest's release, and the check must name each. No layout is read.
HANDOFF_MANIFEST_CASE := tests/cases/handoff_manifest_changed
HANDOFF_MANIFEST_BAD_OUT ?= build/metrics/handoff_manifest_bad
HANDOFF_MANIFEST_BAD_ARGUMENTS := --level cpr_engine_compact_1125 --release 1.8

.PHONY: handoff-manifest-bad
handoff-manifest-bad:
	@rm -rf $(HANDOFF_MANIFEST_BAD_OUT)
	@mkdir -p $(HANDOFF_MANIFEST_BAD_OUT)/written
	@cp $(HANDOFF_MANIFEST_CASE)/views/* $(HANDOFF_MANIFEST_BAD_OUT)/written/
	@$(HANDOFF_MANIFEST) write $(HANDOFF_MANIFEST_BAD_OUT)/written $(HANDOFF_MANIFEST_BAD_ARGUMENTS) --commit 0000000 --changes no
	@$(HANDOFF_MANIFEST) check $(HANDOFF_MANIFEST_BAD_OUT)/written $(HANDOFF_MANIFEST_BAD_ARGUMENTS) \
	  || { echo "CHECK handoff-manifest-bad FAIL the manifest check does not pass on $(HANDOFF_MANIFEST_CASE) as written"; exit 1; }

	@cp -r $(HANDOFF_MANIFEST_BAD_OUT)/written $(HANDOFF_MANIFEST_BAD_OUT)/view
	@sed -i -f $(HANDOFF_MANIFEST_CASE)/lef.sed $(HANDOFF_MANIFEST_BAD_OUT)/view/cpr_engine.lef
	@! cmp -s $(HANDOFF_MANIFEST_BAD_OUT)/written/cpr_engine.lef $(HANDOFF_MANIFEST_BAD_OUT)/view/cpr_engine.lef \
	  || { echo "CHECK handoff-manifest-bad FAIL lef.sed left the LEF as it was"; exit 1; }
	@log=$(HANDOFF_MANIFEST_BAD_OUT)/view.log; \
	$(HANDOFF_MANIFEST) check $(HANDOFF_MANIFEST_BAD_OUT)/view $(HANDOFF_MANIFEST_BAD_ARGUMENTS) > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -ne 0 ] && grep -q "^CHECK handoff-manifest FAIL .*: changed cpr_engine\.lef$$" $$log; then \
		echo "CHECK handoff-manifest-bad PASS handoff-manifest named the edited LEF"; \
	else echo "CHECK handoff-manifest-bad FAIL handoff-manifest did not name the edited LEF, log $$log"; exit 1; fi

	@cp -r $(HANDOFF_MANIFEST_BAD_OUT)/written $(HANDOFF_MANIFEST_BAD_OUT)/release
	@sed -i -f $(HANDOFF_MANIFEST_CASE)/release.sed $(HANDOFF_MANIFEST_BAD_OUT)/release/MANIFEST
	@! cmp -s $(HANDOFF_MANIFEST_BAD_OUT)/written/MANIFEST $(HANDOFF_MANIFEST_BAD_OUT)/release/MANIFEST \
	  || { echo "CHECK handoff-manifest-bad FAIL release.sed left the manifest as it was"; exit 1; }
	@log=$(HANDOFF_MANIFEST_BAD_OUT)/release.log; \
	$(HANDOFF_MANIFEST) check $(HANDOFF_MANIFEST_BAD_OUT)/release $(HANDOFF_MANIFEST_BAD_ARGUMENTS) > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -ne 0 ] && grep -q "^CHECK handoff-manifest FAIL .*: release 1\.7 where 1\.8 was given$$" $$log; then \
		echo "CHECK handoff-manifest-bad PASS handoff-manifest named release 1.7 where 1.8 was given"; \
	else echo "CHECK handoff-manifest-bad FAIL handoff-manifest did not name the release, log $$log"; exit 1; fi
