# UNIT PROOFS FROM POWER-UP
# The unit proofs of unit_compare.mk start from a block start or from related block state, on an ungated clock.
# These take each reworked unit and its release 1.4 unit from power-up, every register at its own free value, through
# a reset in the first cycle and then any sequence of resets, blocks and gaps, with the pass clock gated as the engine
# gates it. They prove for every cycle, without bound:
# * the valid, first and last flags and busy match from the reset edge on;
# * no word leaves either unit before the unit proofs take over, which the rotator proof does from the fifth pass
#   edge, the error unit's entry proof three pass edges after a block start and the demapper's four pass edges after
#   a block start with no reset in it or the next cycle, so a block cut by a reset in its first two cycles hands
#   over nothing;
# * the demappers' configuration clocks tick only while the pass gate is open, so the gate removes whole cycles from
#   every register of the units and the unit proofs hold on the cycles that remain.
# The data outputs between words are left out. Neither design resets its data registers, so they differ until the
# unit proofs take over, but the engine takes a lane's data only with its valid flag. The next unit of a pass gets
# its first word after the unit before it has been taken over, the accumulators add under their valid stage and the
# LLR port register loads zero between words.
UNIT_GAPS_DIR := build/unit_gaps
UNIT_GAPS_LIMIT_S ?= 60
UNIT_GAPS_INPUTS := scripts/unit_gaps.mk scripts/proofs/proof_start.sv $(UNIT_PROOF_INPUTS)

# $(call unit_start_proof,NAME,PARAMETERS,COMPACT_FOLDER,HARNESS)
define unit_start_proof
@rm -rf $(UNIT_GAPS_DIR)/$(1)
$(call unit_base,$(UNIT_GAPS_DIR)/$(1))
@yosys -q -l $(UNIT_GAPS_DIR)/$(1)/read.log -p "read_slang $(2) --top proof_start $(4) \
	$(foreach unit,$(UNIT_NAMES),$(UNIT_GAPS_DIR)/$(1)/$(unit)_base.sv $(3)/$(unit).sv) $(UNIT_PROOF_SHARED); \
	hierarchy -top proof_start; proc; flatten; memory_map; opt_clean; async2sync; dffunmap; \
	write_json $(UNIT_GAPS_DIR)/$(1)/flat.json" > /dev/null 2>&1 \
	|| { grep -h "ERROR\|error:" $(UNIT_GAPS_DIR)/$(1)/read.log; exit 1; }
@python3 scripts/proofs/power_up.py $(UNIT_GAPS_DIR)/$(1)/flat.json $(UNIT_GAPS_DIR)/$(1)/power_up.json proof_start \
	> $(UNIT_GAPS_DIR)/$(1)/power_up.log
@yosys -q -l $(UNIT_GAPS_DIR)/$(1)/aiger.log -p "read_json $(UNIT_GAPS_DIR)/$(1)/power_up.json; hierarchy -top proof_start; \
	opt_clean; techmap; opt -fast; setundef -init -zero; dffunmap; aigmap; opt_clean; \
	write_aiger -zinit $(UNIT_GAPS_DIR)/$(1)/proof.aig" > /dev/null 2>&1 \
	|| { grep -h "ERROR" $(UNIT_GAPS_DIR)/$(1)/aiger.log; exit 1; }
@cd $(UNIT_GAPS_DIR)/$(1) && start=$$(date +%s) && \
	timeout $(UNIT_GAPS_LIMIT_S) yosys-abc -c "read_aiger proof.aig; print_stats; pdr" > abc.log 2>&1; \
	echo "$$(( $$(date +%s) - start ))" > seconds; sed -i 's/\x1b\[[0-9;]*m//g' abc.log
endef

# $(call unit_start_result,NAME)
define unit_start_result
@if grep -q "^Property proved" $(UNIT_GAPS_DIR)/$(1)/abc.log; then \
	echo "unit start $(1): flags, hand-over and pass gate hold in every cycle, proved in $$(cat $(UNIT_GAPS_DIR)/$(1)/seconds) s"; \
else \
	echo "unit start $(1): FAILED ($$(grep -h -m 1 "was asserted in frame" $(UNIT_GAPS_DIR)/$(1)/abc.log || \
	echo "no answer within $(UNIT_GAPS_LIMIT_S) s")), log $(UNIT_GAPS_DIR)/$(1)/abc.log"; exit 1; \
fi
endef

# $(call unit_start_refused,NAME,WHAT)
define unit_start_refused
@if grep -q "was asserted in frame" $(UNIT_GAPS_DIR)/$(1)/abc.log; then \
	echo "unit-gaps-bad: $(2) refused: $$(grep -h -m 1 "was asserted in frame" $(UNIT_GAPS_DIR)/$(1)/abc.log)"; \
else \
	echo "unit-gaps-bad: $(2) was not refused, log $(UNIT_GAPS_DIR)/$(1)/abc.log"; exit 1; \
fi
endef

UNIT_START_TARGETS := unit-start-rotate unit-start-error-lane0 unit-start-error-lane1 unit-start-pass1 unit-start-pass2

.PHONY: unit-gaps unit-gaps-bad $(UNIT_START_TARGETS)

unit-gaps: $(UNIT_START_TARGETS)

unit-start-rotate: $(UNIT_GAPS_INPUTS)
	$(call unit_start_proof,rotate,-G UNIT=0,compact/rtl,scripts/proofs/proof_start.sv)
	$(call unit_start_result,rotate)

unit-start-error-lane0 unit-start-error-lane1: unit-start-error-lane%: $(UNIT_GAPS_INPUTS)
	$(call unit_start_proof,error_lane$*,-G UNIT=1 -G LANE=$*,compact/rtl,scripts/proofs/proof_start.sv)
	$(call unit_start_result,error_lane$*)

unit-start-pass1 unit-start-pass2: unit-start-pass%: $(UNIT_GAPS_INPUTS)
	$(call unit_start_proof,pass$*,-G UNIT=2 -G FIRST_PASS=$(if $(filter 1,$*),1,0),compact/rtl,scripts/proofs/proof_start.sv)
	$(call unit_start_result,pass$*)

# BAD INPUTS
# A compact demapper that keeps its last flag through reset, a harness that lets words in after a reset without a
# first word, and a pass gate that ignores a word on its way in, each on the first pass.
UNIT_GAPS_CASES := tests/cases/unit_start_last_kept tests/cases/unit_start_unframed tests/cases/unit_gate_word_ignored

unit-gaps-bad: $(UNIT_GAPS_INPUTS) $(addsuffix /compact.patch,$(word 1,$(UNIT_GAPS_CASES))) \
	$(addsuffix /harness.patch,$(wordlist 2,3,$(UNIT_GAPS_CASES)))
	@rm -rf $(UNIT_GAPS_DIR)/bad_sources
	@mkdir -p $(UNIT_GAPS_DIR)/bad_sources/last_kept/compact $(UNIT_GAPS_DIR)/bad_sources/unframed/scripts/proofs \
	  $(UNIT_GAPS_DIR)/bad_sources/word_ignored/scripts/proofs
	@cp -r compact/rtl $(UNIT_GAPS_DIR)/bad_sources/last_kept/compact/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(UNIT_GAPS_DIR)/bad_sources/last_kept \
	  < tests/cases/unit_start_last_kept/compact.patch
	@for case in unframed:unit_start_unframed word_ignored:unit_gate_word_ignored; do \
	  cp scripts/proofs/proof_start.sv $(UNIT_GAPS_DIR)/bad_sources/$${case%%:*}/scripts/proofs/ && \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(UNIT_GAPS_DIR)/bad_sources/$${case%%:*} \
	    < tests/cases/$${case##*:}/harness.patch || exit 1; \
	done
	$(call unit_start_proof,bad_last_kept,-G UNIT=2 -G FIRST_PASS=1,$(UNIT_GAPS_DIR)/bad_sources/last_kept/compact/rtl,\
	scripts/proofs/proof_start.sv)
	$(call unit_start_refused,bad_last_kept,the demapper that keeps its last flag through reset)
	$(call unit_start_proof,bad_unframed,-G UNIT=2 -G FIRST_PASS=1,compact/rtl,\
	$(UNIT_GAPS_DIR)/bad_sources/unframed/scripts/proofs/proof_start.sv)
	$(call unit_start_refused,bad_unframed,words after a reset without a first word)
	$(call unit_start_proof,bad_word_ignored,-G UNIT=2 -G FIRST_PASS=1,compact/rtl,\
	$(UNIT_GAPS_DIR)/bad_sources/word_ignored/scripts/proofs/proof_start.sv)
	$(call unit_start_refused,bad_word_ignored,a pass gate that ignores a word on its way in)
