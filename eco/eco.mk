# LINE REGISTER ECO
# Release 1.2 is the 1.1 layout with the LINE register added by an ECO. The 1.1 sources are not edited. The patches
# below are applied to a copy under build/eco/source, and the ECO stage edits a copy of the 1.1 final database.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := rtl model tb
ECO_DESIGN := designs/cpr_engine_eco.json

# PATCHED COPY
# The copy is remade whenever a patch or a copied file changes, and a patch that does not apply cleanly stops make.
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

$(ECO_DIR)/source.sha256: $(ECO_COPIED_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_COPIED))

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@cp $< $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied
