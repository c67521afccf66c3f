# JOINT INPUTS BY INSTANCE NAME
# The gates that the timer reads slower in the named copies than in the engine alone, from a final layout.
JOINT_ENGINE ?= $(COMPACT_PNR)/7_final
JOINT_DIR ?= $(COMPACT_PNR)/joint
JOINT_COPIES ?= $(FLAT_COPIES)
JOINT_THRESHOLD_PS := 1.0
JOINT_LIST := $(JOINT_DIR)/joint_inputs.txt

# $(call joint_delays,COPY or empty,OUTPUT)
joint_delays = JOINT_NETLIST=$(JOINT_ENGINE).v JOINT_SPEF=$(JOINT_ENGINE).spef JOINT_SDC=$(COMPACT_SDC) \
  JOINT_HOOK=$(PNR_JOINT_HOOK) JOINT_COPY=$(1) JOINT_WRAPPER=$(if $(1),$(JOINT_DIR)/wrapper_$(1).v) JOINT_OUT=$(2) \
  $(PNR) scripts/metrics/joint_delays.tcl > $(2:.tsv=.log) 2>&1 || { tail -5 $(2:.tsv=.log); exit 1; }; \
  grep -h "^joint:" $(2:.tsv=.log)

.PHONY: compact-joint-list compact-flat-joint compact-flat-joint-bad
compact-joint-list:
	@for file in $(JOINT_ENGINE).v $(JOINT_ENGINE).spef; do \
	  test -f $$file || { echo "joint: $$file is missing, build the layout first"; exit 1; }; done
	@mkdir -p $(JOINT_DIR)
	@$(call joint_delays,,$(JOINT_DIR)/engine.tsv)
	@for copy in $(JOINT_COPIES); do \
	  python3 scripts/joint_wrapper.py $(JOINT_ENGINE).v $$copy $(JOINT_DIR)/wrapper_$$copy.v || exit 1; \
	  $(call joint_delays,$$copy,$(JOINT_DIR)/$$copy.tsv); \
	done
	@python3 scripts/joint_inputs_list.py $(JOINT_DIR)/engine.tsv $(foreach copy,$(JOINT_COPIES),$(JOINT_DIR)/$(copy).tsv) \
	  --threshold $(JOINT_THRESHOLD_PS) --output $(JOINT_LIST)

# FLAT TIMING WITH JOINT INPUTS
# The pair read with the inputs of one signal switching together, as the layout tool reads it by default. The pair of
# release 1.6, on its own constraints, reads -2.8 ps of setup at SS this way and must fail. Its layouts are rebuilt bit
# for bit in the tree of the release commit of 1.8 (scripts/released.mk), since this checkout's 1.6 settings lay out
# another netlist.
JOINT_FLAT_OUT ?= $(COMPACT_METRICS_DIR)/flat_joint

compact-flat-joint:
	@$(COMPACT_PAIR) flat-timing-func PNR_FLAT_HOOK=$(PNR_FLAT_JOINT_HOOK) FLAT_OUT=$(JOINT_FLAT_OUT)

JOINT_FLAT_BAD_OUT = $(COMPACT_METRICS_DIR)/flat_joint_bad
JOINT_FLAT_BAD_LINE := ^flat: SS setup of the whole pair$(comma) worst -
released_16_engine = $(RELEASED_TREE)/build/pnr/cpr_engine_compact/7_final
released_16_pair = $(RELEASED_TREE)/build/pair_compact/6_final
compact-flat-joint-bad: released-tree
	@$(MAKE) --no-print-directory -C $(RELEASED_TREE) THREADS=$(RELEASED_THREADS) COMPACT_RELEASE=1.6 compact-gds \
	  compact-views compact-pair-gds
	$(call metric_bad,flat-timing,$(MAKE) --no-print-directory flat-timing-func PNR_FLAT_HOOK=$(PNR_FLAT_JOINT_HOOK) \
	  FLAT_OUT=$(JOINT_FLAT_BAD_OUT) PAIR_ENGINE_FINAL=$(released_16_engine) PAIR_FINAL=$(released_16_pair) \
	  PAIR_FUNC_SDC=$(PAIR_FUNC_SDC),$(JOINT_FLAT_BAD_OUT).log,the 1.6 layout of release 1.6,$(JOINT_FLAT_BAD_LINE))

# SETUP UNDER MANY INSTANCE NAMES
# The engine alone under each name of JOINT_NAMES, with joint inputs, as a chip would read its copies in the layout
# tool; every name must keep non-negative setup at SS. The 1.6 layout under u_copy3 reads -13.4 ps on its own
# constraints and must fail.
JOINT_NAMES ?= u_copy0 u_copy1 u_copy2 u_copy3 u_copy4 u_copy5 u_copy6 u_copy7 u_copy8 u_copy9 u_copy10 u_copy11 \
  u_engine_17 u_engine_40 u_col3_row12 u_dsp_cpr_7
JOINT_NAMES_JOBS ?= 4
JOINT_NAMES_DIR ?= $(COMPACT_METRICS_DIR)/joint_names

# $(call joint_names,ENGINE,FOLDER,NAMES,SDC)
joint_names = mkdir -p $(2) && for copy in $(3); do \
	  python3 scripts/joint_wrapper.py $(1).v $$copy $(2)/wrapper_$$copy.v || exit 1; done && \
	printf '%s\n' $(3) | xargs -P $(JOINT_NAMES_JOBS) -I NAME sh -c \
	  'JOINT_NETLIST=$(1).v JOINT_SPEF=$(1).spef JOINT_SDC=$(4) JOINT_HOOK=$(PNR_JOINT_HOOK) JOINT_COPY=NAME \
	   JOINT_WRAPPER=$(2)/wrapper_NAME.v $(subst -threads $(THREADS),-threads 2,$(PNR)) scripts/metrics/joint_names.tcl \
	   > $(2)/NAME.log 2>&1'; \
	python3 scripts/joint_names_summary.py $(foreach copy,$(3),$(2)/$(copy).log)

.PHONY: compact-joint-names compact-joint-names-bad
compact-joint-names:
	$(call metric,joint-names,$(call joint_names,$(COMPACT_PNR)/7_final,$(JOINT_NAMES_DIR),$(JOINT_NAMES),$(COMPACT_SDC)),$(JOINT_NAMES_DIR).log)

compact-joint-names-bad:
	$(call metric_bad,joint-names,$(call joint_names,build/pnr/cpr_engine_compact/7_final,$(JOINT_NAMES_DIR)_bad,u_copy3,constraints/cpr_engine_func.sdc),$(JOINT_NAMES_DIR)_bad.log,the 1.6 layout under u_copy3,^CHECK joint-names FAIL .*u_copy3)
