# PATCHED SOURCES
# Release 1.4 changes no file of rtl/, model/ or tb/. Every patch in eco/ is applied to a copy under build/eco/source,
# which the design of the ECO (designs/cpr_engine_eco.json) and the pair's design name.
ECO_DIR ?= build/eco
ECO_SOURCE ?= $(ECO_DIR)/source
ECO_DESIGN := designs/cpr_engine_eco.json
ECO_RTL ?= $(addprefix $(ECO_SOURCE)/,$(ENGINE_RTL))
ECO_COPIED := rtl model tb
ECO_REQUIRED_PATCHES := eco/rtl.patch eco/bench.patch eco/pair_bench.patch
ECO_PATCHES := $(sort $(ECO_REQUIRED_PATCHES) $(wildcard eco/*.patch))
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

# The copy is made again when a copied file or a patch changes in content, or a patch comes or goes. A patch that
# needs fuzz to apply stops make.
$(ECO_DIR)/source.sha256: $(ECO_COPIED_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@cp $< $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/rtl/%.sv $(ECO_SOURCE)/tb/%.sv $(ECO_SOURCE)/model/%.py: $(ECO_SOURCE)/applied ;
