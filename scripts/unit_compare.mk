# UNIT COMPARISON
# The reworked units of the compact engine against their release 1.4 units: a side-by-side bench in the simulator and
# proofs by the open tools. The 1.4 units are renamed copies of rtl/, so that both designs can sit in one bench.
UNIT_COMPARE_DIR := build/unit_compare
UNIT_PROOFS_DIR := build/unit_proofs
UNIT_NAMES := cpr_rotate cpr_error cpr_demap
UNIT_COMPARE_CASE := tests/cases/unit_compare_follower_cost
UNIT_COMPARE_CYCLES ?= 5000000
UNIT_COMPARE_BAD_CYCLES ?= 200000
UNIT_COMPARE_SHARED := rtl/cpr_sine_rom.sv rtl/cpr_error_rom.sv rtl/cpr_clock_gate.sv sim/ICGx4_ASAP7_75t_R.v \
	tests/cpr_unit_compare_tb.sv

# $(call unit_base,FOLDER)
define unit_base
@mkdir -p $(1)
@for unit in $(UNIT_NAMES); do sed -E "s/\<$$unit\>/$${unit}_base/g" rtl/$$unit.sv > $(1)/$${unit}_base.sv; done
endef

# $(call unit_compare_run,FOLDER,COMPACT_FOLDER,CYCLES)
define unit_compare_run
$(call simulate,cpr_unit_compare_tb,$(foreach unit,$(UNIT_NAMES),$(1)/$(unit)_base.sv $(2)/$(unit).sv) \
	$(UNIT_COMPARE_SHARED),$(1)/sim.log,+cycles=$(3))
endef

.PHONY: unit-compare unit-compare-bad unit-proofs unit-proofs-bad

unit-compare:
	@rm -rf $(UNIT_COMPARE_DIR)/good
	$(call unit_base,$(UNIT_COMPARE_DIR)/good)
	@$(call unit_compare_run,$(UNIT_COMPARE_DIR)/good,compact/rtl,$(UNIT_COMPARE_CYCLES)); status=$$?; \
	  sed -n '/^corners:/,$$p' $(UNIT_COMPARE_DIR)/good/sim.log | grep -v "^unit compare"; \
	  grep -h "^MISMATCH\|^unit compare" $(UNIT_COMPARE_DIR)/good/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^unit compare: PASS" $(UNIT_COMPARE_DIR)/good/sim.log; then \
	    echo "unit-compare: failed, log $(UNIT_COMPARE_DIR)/good/sim.log"; exit 1; \
	  fi

# The follower lanes of the copy read the lead's stage 2 cost steps in stage 2, which differs only for word 0 of a
# block whose configuration differs from the block before.
unit-compare-bad: $(UNIT_COMPARE_CASE)/compact.patch
	@rm -rf $(UNIT_COMPARE_DIR)/bad
	$(call unit_base,$(UNIT_COMPARE_DIR)/bad)
	@mkdir -p $(UNIT_COMPARE_DIR)/bad/compact
	@cp -r compact/rtl $(UNIT_COMPARE_DIR)/bad/compact/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(UNIT_COMPARE_DIR)/bad < $<
	@$(call unit_compare_run,$(UNIT_COMPARE_DIR)/bad,$(UNIT_COMPARE_DIR)/bad/compact/rtl,$(UNIT_COMPARE_BAD_CYCLES)); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^MISMATCH" $(UNIT_COMPARE_DIR)/bad/sim.log; then \
	    echo "unit-compare-bad: rejected: $$(grep -m 1 "^MISMATCH" $(UNIT_COMPARE_DIR)/bad/sim.log)"; \
	  else \
	    echo "unit-compare-bad: the changed follower passes the bench, log $(UNIT_COMPARE_DIR)/bad/sim.log"; exit 1; \
	  fi

# UNIT PROOFS
# Each proof unrolls a harness of both units for a number of cycles from a power-up state, and the unrolled miter must
# be proved constant by SAT sweeping. power_up.py gives every register a free power-up value, shared by the pairs it
# is given, so that a claim can start from a block start or from any state in which the units hold the same block
# configuration. A proof that finds a difference or ends undecided fails, and so does one that runs past its limit.
UNIT_PROOF_LIMIT_S ?= 300
UNIT_PROOF_SHARED := rtl/cpr_sine_rom.sv rtl/cpr_error_rom.sv rtl/cpr_clock_gate.sv scripts/proofs/icg_cycle.v
UNIT_PROOF_INPUTS := scripts/unit_compare.mk scripts/proofs/power_up.py $(UNIT_PROOF_SHARED) \
	$(addprefix rtl/,$(addsuffix .sv,$(UNIT_NAMES))) $(addprefix compact/rtl/,$(addsuffix .sv,$(UNIT_NAMES)))

# $(call unit_proof,NAME,HARNESS,PARAMETERS,COMPACT_FOLDER,POWER_UP_OPTIONS,FRAMES)
define unit_proof
@rm -rf $(UNIT_PROOFS_DIR)/$(1)
$(call unit_base,$(UNIT_PROOFS_DIR)/$(1))
@yosys -q -l $(UNIT_PROOFS_DIR)/$(1)/read.log -p "read_slang $(3) --top $(2) scripts/proofs/$(2).sv \
	$(foreach unit,$(UNIT_NAMES),$(UNIT_PROOFS_DIR)/$(1)/$(unit)_base.sv $(4)/$(unit).sv) $(UNIT_PROOF_SHARED); \
	hierarchy -top $(2); proc; flatten; memory_map; opt_clean; async2sync; dffunmap; \
	write_json $(UNIT_PROOFS_DIR)/$(1)/flat.json" > /dev/null 2>&1 \
	|| { grep -h "ERROR\|error:" $(UNIT_PROOFS_DIR)/$(1)/read.log; exit 1; }
@python3 scripts/proofs/power_up.py $(UNIT_PROOFS_DIR)/$(1)/flat.json $(UNIT_PROOFS_DIR)/$(1)/power_up.json $(2) $(5)
@yosys -q -l $(UNIT_PROOFS_DIR)/$(1)/aiger.log -p "read_json $(UNIT_PROOFS_DIR)/$(1)/power_up.json; hierarchy -top $(2); \
	opt_clean; techmap; opt -fast; setundef -init -zero; dffunmap; aigmap; opt_clean; \
	write_aiger -zinit $(UNIT_PROOFS_DIR)/$(1)/proof.aig" > /dev/null 2>&1 \
	|| { grep -h "ERROR" $(UNIT_PROOFS_DIR)/$(1)/aiger.log; exit 1; }
@cd $(UNIT_PROOFS_DIR)/$(1) && start=$$(date +%s) && \
	timeout $(UNIT_PROOF_LIMIT_S) yosys-abc -c "read_aiger proof.aig; frames -F $(6) -i; orpos; print_stats; iprove" \
	> abc.log 2>&1; echo "$$(( $$(date +%s) - start ))" > seconds
endef

# $(call unit_proof_result,NAME,CLAIM)
define unit_proof_result
@if grep -q "^UNSATISFIABLE" $(UNIT_PROOFS_DIR)/$(1)/abc.log; then \
	echo "unit proof $(1): $(2), proved in $$(cat $(UNIT_PROOFS_DIR)/$(1)/seconds) s"; \
else \
	echo "unit proof $(1): FAILED ($$(grep -h -o "^SATISFIABLE\|^UNDECIDED" $(UNIT_PROOFS_DIR)/$(1)/abc.log || \
	echo "no answer within $(UNIT_PROOF_LIMIT_S) s")), log $(UNIT_PROOFS_DIR)/$(1)/abc.log"; exit 1; \
fi
endef

# The targets of each proof are not phony, because make finds no pattern rule for a phony target. No file of their
# name is ever written, so each runs every time.
UNIT_PROOF_TARGETS := unit-proof-rotate unit-proof-error-lane0-entry unit-proof-error-lane0-step \
	unit-proof-error-lane1-entry unit-proof-error-lane1-step unit-proof-pass1-entry unit-proof-pass1-step \
	unit-proof-pass2-entry unit-proof-pass2-step

unit-proofs: $(UNIT_PROOF_TARGETS)

# The rotator holds no state beyond its five stages, so from any state every output is equal from the fifth edge.
unit-proof-rotate: $(UNIT_PROOF_INPUTS) scripts/proofs/proof_unit_rotate.sv
	$(call unit_proof,rotate,proof_unit_rotate,,compact/rtl,,9)
	$(call unit_proof_result,rotate,outputs equal in cycles 5 to 8 from any state)

# Error units: word 0 of a block after any state, and every later word from a state with equal block state, which
# the step proof also shows to last. Each claim covers one word's three stages.
unit-proof-error-lane%-entry: $(UNIT_PROOF_INPUTS) scripts/proofs/proof_unit_error.sv
	$(call unit_proof,error_lane$*_entry,proof_unit_error,-G LANE=$* -G ENTRY=1,compact/rtl,,4)
	$(call unit_proof_result,error_lane$*_entry,block state equal in cycles 1 to 3 and outputs in cycle 3 after a block start)

unit-proof-error-lane%-step: $(UNIT_PROOF_INPUTS) scripts/proofs/proof_unit_error.sv scripts/proofs/proof_unit_error.pairs
	$(call unit_proof,error_lane$*_step,proof_unit_error,-G LANE=$* -G ENTRY=0,compact/rtl,\
	--pairs scripts/proofs/proof_unit_error.pairs,4)
	$(call unit_proof_result,error_lane$*_step,block state kept in cycles 1 to 3 and outputs equal in cycle 3)

# Demapper passes: from a block start with no reset in its first two cycles, the configuration is whole from the third
# edge and the outputs equal from the fourth to the ninth, by when a window of the step proof takes over.
unit-proof-pass%-entry: $(UNIT_PROOF_INPUTS) scripts/proofs/proof_unit_demap.sv
	$(call unit_proof,pass$*_entry,proof_unit_demap,-G FIRST_PASS=$(if $(filter 1,$*),1,0) -G ENTRY=1,compact/rtl,,10)
	$(call unit_proof_result,pass$*_entry,configuration related in cycles 3 to 9 and outputs equal in cycles 4 to 9 after a block start)

unit-proof-pass%-step: $(UNIT_PROOF_INPUTS) scripts/proofs/proof_unit_demap.sv scripts/proofs/proof_unit_demap.pairs
	$(call unit_proof,pass$*_step,proof_unit_demap,-G FIRST_PASS=$(if $(filter 1,$*),1,0) -G ENTRY=0,compact/rtl,\
	--pairs scripts/proofs/proof_unit_demap.pairs --word stage4=$(if $(filter 1,$*),g_weight,g_llr),5)
	$(call unit_proof_result,pass$*_step,configuration kept in cycles 1 to 4 and outputs equal in cycle 4)

# The changed follower of unit-compare-bad must give a counterexample to the second pass's step proof.
unit-proofs-bad: $(UNIT_PROOF_INPUTS) scripts/proofs/proof_unit_demap.sv $(UNIT_COMPARE_CASE)/compact.patch
	@rm -rf $(UNIT_PROOFS_DIR)/bad_compact
	@mkdir -p $(UNIT_PROOFS_DIR)/bad_compact/compact
	@cp -r compact/rtl $(UNIT_PROOFS_DIR)/bad_compact/compact/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(UNIT_PROOFS_DIR)/bad_compact < $(UNIT_COMPARE_CASE)/compact.patch
	$(call unit_proof,bad,proof_unit_demap,-G FIRST_PASS=0 -G ENTRY=0,$(UNIT_PROOFS_DIR)/bad_compact/compact/rtl,\
	--pairs scripts/proofs/proof_unit_demap.pairs --word stage4=g_llr,5)
	@if grep -q "^SATISFIABLE" $(UNIT_PROOFS_DIR)/bad/abc.log; then \
		echo "unit-proofs-bad: the changed follower is refused with a counterexample"; \
	else echo "unit-proofs-bad: the changed follower was not refused, log $(UNIT_PROOFS_DIR)/bad/abc.log"; exit 1; fi
