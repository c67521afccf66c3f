PROOFS_DIR := build/proofs
PROOF_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpr_engine.json"))["files"]))')
PROOF_MODELS := sim/fakeram_32x46.v scripts/proofs/icg_cycle.v
PROOF_INPUTS := scripts/proofs.mk scripts/proofs/couple.py $(PROOF_SOURCES) $(PROOF_MODELS)

# MUTANT PROOFS
# $(call mutant_proof,NAME,PATCH,HARNESS,TOP,CUTS,PREFIXES)
# The patch is applied to a copy of rtl/, and every module of the copy gets the suffix _mutant, so that the harness can
# hold both designs. Registers of the two copies power up alike and the others freely, and gated registers take their
# gate as an enable. The harness output differ is then judged by signal correspondence, induction and property
# directed reachability. CUTS names wires that become free inputs, and PREFIXES the instances whose registers pair up.
define mutant_proof
@echo "proof $(1): $(2)"
@rm -rf $(PROOFS_DIR)/$(1)
@mkdir -p $(PROOFS_DIR)/$(1)/mutant
@cp -r rtl $(PROOFS_DIR)/$(1)/mutant/
@patch -s -p1 --fuzz=0 -d $(PROOFS_DIR)/$(1)/mutant < $(2)
@sed -E -i 's/\<(cpr_[a-z0-9_]+)\>/\1_mutant/g' $(PROOFS_DIR)/$(1)/mutant/rtl/*.sv
@yosys -q -l $(PROOFS_DIR)/$(1)/read.log -p "read_slang --top $(4) $(PROOF_SOURCES) $(PROOF_MODELS) \
	$(PROOFS_DIR)/$(1)/mutant/rtl/*.sv $(3); hierarchy -top $(4); proc; flatten; $(if $(5),cutpoint $(5);) memory_map; \
	opt_clean; async2sync; dffunmap; write_json $(PROOFS_DIR)/$(1)/flat.json" > /dev/null 2>&1 \
	|| { grep -h "ERROR\|error:" $(PROOFS_DIR)/$(1)/read.log; exit 1; }
@python3 scripts/proofs/couple.py $(PROOFS_DIR)/$(1)/flat.json $(PROOFS_DIR)/$(1)/coupled.json $(4) $(6)
@yosys -q -l $(PROOFS_DIR)/$(1)/aiger.log -p "read_json $(PROOFS_DIR)/$(1)/coupled.json; hierarchy -top $(4); \
	opt_clean; techmap; opt -fast; setundef -init -zero; dffunmap; aigmap; opt_clean; \
	write_aiger -zinit $(PROOFS_DIR)/$(1)/proof.aig" > /dev/null 2>&1 \
	|| { grep -h "ERROR" $(PROOFS_DIR)/$(1)/aiger.log; exit 1; }
@cd $(PROOFS_DIR)/$(1) && yosys-abc -c "read_aiger proof.aig; print_stats; dprove" > abc.log 2>&1; \
	grep -h "i/o =\|^Networks are" abc.log | sed 's/\x1b\[[0-9;]*m//g'
endef

# $(call proof_result,NAME)
define proof_result
@grep -q "^Networks are equivalent" $(PROOFS_DIR)/$(1)/abc.log || { echo "proof $(1): FAILED, log $(PROOFS_DIR)/$(1)/abc.log"; exit 1; }
@echo "proof $(1): every output equal"
endef

.PHONY: proofs proof-sched proof-bank proof-error proof-line proofs-bad

proofs: proof-sched proof-bank proof-error

# Mutant 4 idles bank 2's slot timer at 32. Only the bank address shows it, and the macros read the address only with
# an access, so the schedule is proved with masked addresses and the bank macro without them.
proof-sched: $(PROOF_INPUTS) scripts/proofs/mutant_4.patch scripts/proofs/proof_sched.sv
	$(call mutant_proof,sched,scripts/proofs/mutant_4.patch,scripts/proofs/proof_sched.sv,proof_sched)
	$(call proof_result,sched)

proof-bank: $(PROOF_INPUTS) scripts/proofs/mutant_4.patch scripts/proofs/proof_bank.sv
	$(call mutant_proof,bank,scripts/proofs/mutant_4.patch,scripts/proofs/proof_bank.sv,proof_bank)
	$(call proof_result,bank)

# Mutant 32 scales the phase with the other copy of lane 0's cross product.
proof-error: $(PROOF_INPUTS) scripts/proofs/mutant_32.patch scripts/proofs/proof_error.sv
	$(call mutant_proof,error,scripts/proofs/mutant_32.patch,scripts/proofs/proof_error.sv,proof_error)
	$(call proof_result,error)

# Mutant 102 reloads the first-pass gain slope in every cycle. It is equivalent only because no new pilot line reaches
# the slot register while the first pass reads a block, which needs the framing, pilot and schedule timers beside the
# line. The search has not closed this within its time limit, so the target stays out of proofs.
proof-line: $(PROOF_INPUTS) scripts/proofs/mutant_102.patch scripts/proofs/proof_line.sv
	$(call mutant_proof,line,scripts/proofs/mutant_102.patch,scripts/proofs/proof_line.sv,proof_line,w:u_gold.pilot_line,u_gold.u_line1. u_mutant.)
	$(call proof_result,line)

# A mutation that changes the gain error must end with a counterexample.
proofs-bad: $(PROOF_INPUTS) tests/cases/proof_not_equivalent/mutant.patch scripts/proofs/proof_error.sv
	$(call mutant_proof,bad,tests/cases/proof_not_equivalent/mutant.patch,scripts/proofs/proof_error.sv,proof_error)
	@if grep -q "^Networks are not equivalent" $(PROOFS_DIR)/bad/abc.log; then \
		echo "proofs: the proof failed on the bad input, as it must"; \
	else echo "proofs: the bad input was not refused, log $(PROOFS_DIR)/bad/abc.log"; exit 1; fi

