# Mutants of the bank's atomic unit, each synthesized and compared with the bank's own RTL

MUTANT := build/mutant_proof
MUTANT_FILE := scache_bank_atomic_alu.sv

.PHONY: eq-mutant-alu eq-mutant-alu-fault

# op[4] of signed_compare stuck at 1. Only the opcodes with op[4] low and op[2:1] = 2'b10 (STORE, SWAP32) see
# it, and for them the unit passes on the low word of the operand, which the sign extension never reaches.
MUTANT_TEXT_signed_compare := signed_compare = op[4] && (op[2:1] == 2'b10);
MUTANT_CHANGE_signed_compare := signed_compare = (op[2:1] == 2'b10);

# op[3] of wide stuck at 1. The 32-bit operations with op[4] set (ADD32 is 5'h10) then work on the whole
# doubleword, so an ADD32 also changes the other word of its doubleword, which the merged row carries to the
# data macros.
MUTANT_TEXT_wide := wide = (op == OP_SWAP64) || (op[4] && op[3]);
MUTANT_CHANGE_wide := wide = (op == OP_SWAP64) || op[4];

# $(call mutant_netlist,NAME): a copy of the bank's sources with the mutant's edit, and its netlist
mutant_netlist = \
    rm -rf $(MUTANT)/$(1) && mkdir -p $(MUTANT)/$(1)/rtl && cp $(BANK_SOURCES) $(MUTANT)/$(1)/rtl/ && \
    python3 scripts/mutate_source.py $(MUTANT)/$(1)/rtl/$(MUTANT_FILE) \
        "$(MUTANT_TEXT_$(1))" "$(MUTANT_CHANGE_$(1))" || exit 1; \
    $(call synthesize,scache_bank,$(MUTANT)/$(1)/synth,$(BANK_SDC),$(addprefix $(MUTANT)/$(1)/rtl/,$(notdir $(BANK_SOURCES))))

# $(call mutant_equivalence,NAME): the mutant's netlist against the unchanged RTL, as eq-bank checks the bank.
# The status is that of the check, and the log is kept beside the checker's folder, which the check clears.
mutant_equivalence = \
    status=0; \
    ( $(call equivalence,scache_bank,$(realpath build)/mutant_proof/$(1)/equivalence,$(MUTANT)/$(1)/synth/synth.v,$(MUTANT)/$(1)/synth/hints,$(BANK_SOURCES),scan_out,{scan_en: 0}) ) \
        > $(MUTANT)/$(1)/equivalence.log 2>&1 || status=$$?; \
    cat $(MUTANT)/$(1)/equivalence.log

eq-mutant-alu:
	@test -n "$(BANK_RTL)" || { echo "eq-mutant-alu: no rtl/scache_bank*.sv"; exit 1; }
	@start=$$(date +%s); \
	$(call mutant_netlist,signed_compare); \
	$(call mutant_equivalence,signed_compare); \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep "^equivalence: " $(MUTANT)/signed_compare/equivalence.log || echo "no verdict"); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "equivalence: PASS" ]; then \
	    echo "eq-mutant-alu: PASS, the signed_compare mutant is equivalent to the bank's RTL ($$seconds s)"; \
	else \
	    echo "eq-mutant-alu: FAIL, the signed_compare mutant is not proved equivalent ($$verdict, $$seconds s)"; \
	    exit 1; \
	fi

eq-mutant-alu-fault:
	@test -n "$(BANK_RTL)" || { echo "eq-mutant-alu-fault: no rtl/scache_bank*.sv"; exit 1; }
	@start=$$(date +%s); \
	$(call mutant_netlist,wide); \
	$(call mutant_equivalence,wide); \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep "^equivalence: " $(MUTANT)/wide/equivalence.log || echo "no verdict"); \
	if [ $$status -ne 0 ] && [ "$$verdict" = "equivalence: FAILED (exit 1)" ] \
	    && difference=$$($(call equivalence_difference,$(MUTANT)/wide/equivalence)); then \
	    echo "eq-mutant-alu-fault: PASS, the wide mutant differs at $$difference ($$seconds s)"; \
	else \
	    echo "eq-mutant-alu-fault: FAIL, no proven difference for the wide mutant ($$verdict, $$seconds s)"; \
	    exit 1; \
	fi
