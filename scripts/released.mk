# RELEASED BUILDS
# Releases 1.3, 1.4 and 1.5 are built from this checkout by their own targets, and their synthesized netlists, final
# DEFs, GDS and final netlists must equal those of the 1.5 release run (r26), whose sums runs/released.sha256 holds.
# Release 1.6 is built by the compact targets with COMPACT_RELEASE=1.6, and its files must equal those of its release
# run (r29), in runs/released_1_6.sha256, and release 1.7 with COMPACT_RELEASE=1.7, in runs/released_1_7.sha256. The
# sign-offs of 1.3 to 1.5 and 1.7 run with make signoff-released.
RELEASED_SUMS := runs/released.sha256
RELEASED_1_6_SUMS := runs/released_1_6.sha256
RELEASED_1_7_SUMS := runs/released_1_7.sha256

.PHONY: released-check released-check-bad signoff-released
released-check:
	@$(MAKE) --no-print-directory synth gds eco-synth eco-gds grade-synth grade-gds
	@$(MAKE) --no-print-directory COMPACT_RELEASE=1.6 compact-gds
	@$(MAKE) --no-print-directory COMPACT_RELEASE=1.7 compact-gds
	@sha256sum --check --strict $(RELEASED_SUMS) \
	  && echo "released-check: releases 1.3, 1.4 and 1.5 rebuilt bit for bit" \
	  || { echo "released-check: a released file differs from the 1.5 release run"; exit 1; }
	@sha256sum --check --strict $(RELEASED_1_6_SUMS) \
	  && echo "released-check: release 1.6 rebuilt bit for bit" \
	  || { echo "released-check: a file of release 1.6 differs from its release run"; exit 1; }
	@sha256sum --check --strict $(RELEASED_1_7_SUMS) \
	  && echo "released-check: release 1.7 rebuilt bit for bit" \
	  || { echo "released-check: a file of release 1.7 differs from its release run"; exit 1; }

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
