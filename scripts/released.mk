# RELEASED BUILDS
# Releases 1.3 to 1.8 are rebuilt from the release commit of 1.8 in a tree of their own, since this checkout carries
# the arbitration of release 1.9. That commit's own released-check rebuilds 1.3 to 1.7 and compares their files with
# the sums of their release runs (runs/released.sha256 for 1.3 to 1.5, released_1_6 and released_1_7), and its
# compact-gds builds 1.8, whose files must equal those of run r39 (runs/released_1_8.sha256). The tree is taken from
# git once for each commit, and its build folder lies inside it, so its stages keep their own content stamps.
# Layouts depend on the thread count: every release run used eight.
RELEASED_SUMS := runs/released.sha256
RELEASED_1_6_SUMS := runs/released_1_6.sha256
RELEASED_1_7_SUMS := runs/released_1_7.sha256
RELEASED_1_8_SUMS := runs/released_1_8.sha256
RELEASED_COMMIT := 717e03da27831cd619e16437e485e6a51cce08c7
RELEASED_TREE := build/released/$(RELEASED_COMMIT)
RELEASED_THREADS := 8

.PHONY: released-check released-check-bad released-tree signoff-released handoff-released
released-tree:
	@if [ ! -f $(RELEASED_TREE)/Makefile ]; then \
	  rm -rf $(RELEASED_TREE) && mkdir -p $(RELEASED_TREE) \
	  && git archive $(RELEASED_COMMIT) | tar -x -C $(RELEASED_TREE) \
	  || { echo "released-check: commit $(RELEASED_COMMIT) cannot be read from git"; rm -rf $(RELEASED_TREE); exit 1; }; \
	fi

released-check: released-tree
	@$(MAKE) --no-print-directory -C $(RELEASED_TREE) THREADS=$(RELEASED_THREADS) released-check
	@$(MAKE) --no-print-directory -C $(RELEASED_TREE) THREADS=$(RELEASED_THREADS) compact-gds
	@cd $(RELEASED_TREE) && sha256sum --check --strict $(CURDIR)/$(RELEASED_1_8_SUMS) \
	  && echo "released-check: release 1.8 rebuilt bit for bit" \
	  || { echo "released-check: a file of release 1.8 differs from its release run"; exit 1; }

# The sign-offs and own checks of releases 1.3 to 1.5 and 1.7, and the hand-off views of 1.3 to 1.8, as that commit
# runs them.
signoff-released: released-tree
	@$(MAKE) --no-print-directory -C $(RELEASED_TREE) THREADS=$(RELEASED_THREADS) signoff-released

handoff-released: released-tree
	@$(MAKE) --no-print-directory -C $(RELEASED_TREE) THREADS=$(RELEASED_THREADS) handoff handoff-released

# The LEFs of release 1.9 must equal those of the releases they replace, byte for byte: the 1125 MHz level 1.8's and
# the 1062.5 MHz level 1.7's, written in the released tree. The LEF with axi_clk moved, which the views comparison
# writes, must differ from 1.8's.
RELEASED_LEF = $(RELEASED_TREE)/build/pnr/$(1)/views/cpr_engine.lef
released_lef_equal = cmp -s $(1) $(2) && echo "CHECK released-lef PASS $(1) equals $(2) byte for byte" \
	|| { echo "CHECK released-lef FAIL $(1) differs from $(2)"; exit 1; }

.PHONY: released-lef-check
released-lef-check: released-tree compact-views-compare
	@$(MAKE) --no-print-directory -C $(RELEASED_TREE) THREADS=$(RELEASED_THREADS) compact-views
	@$(MAKE) --no-print-directory -C $(RELEASED_TREE) THREADS=$(RELEASED_THREADS) COMPACT_RELEASE=1.7 compact-views
	@$(call released_lef_equal,build/pnr/cpr_engine_compact_1125/views/cpr_engine.lef,$(call RELEASED_LEF,cpr_engine_compact_1125))
	@$(call released_lef_equal,build/pnr/cpr_engine_compact17/views/cpr_engine.lef,$(call RELEASED_LEF,cpr_engine_compact17))
	@if cmp -s $(COMPACT_VIEWS_COMPARE_OUT)/bad/cpr_engine.lef $(call RELEASED_LEF,cpr_engine_compact_1125); then \
	  echo "CHECK released-lef-bad FAIL a LEF with axi_clk moved equals 1.8's"; exit 1; fi; \
	  echo "CHECK released-lef-bad PASS the LEF with axi_clk moved differs from 1.8's"

# A sum that is not a file's must fail the comparison: the sum file's own sum with its first digit changed, so the
# comparison reads a file that exists and finds another sum.
released-check-bad:
	@mkdir -p build/released
	@sha256sum $(RELEASED_SUMS) | awk '{ first = substr($$1, 1, 1); print (first == "0" ? "1" : "0") substr($$0, 2) }' \
	  > build/released/bad.sha256
	@if sha256sum --check --strict build/released/bad.sha256 > build/released/bad.log 2>&1; then \
	  echo "released-check-bad: a wrong sum was taken"; exit 1; fi
	@grep -q ": FAILED$$" build/released/bad.log \
	  || { cat build/released/bad.log; echo "released-check-bad: the comparison failed for another cause"; exit 1; }
	@grep -h "FAILED" build/released/bad.log; echo "released-check-bad: the wrong sum was refused, as it must"
