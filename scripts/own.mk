# Own checks of the routed bank and top: flat timing, clocks, cell mix and scan shift, and the faults they catch

OWN := build/own
OWN_FAULTS := $(OWN)/faults
OWN_THREADS ?= 4
OWN_BANK := build/scache_bank
OWN_TOP := build/scache
OWN_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
OWN_MACRO_MODELS := rtl/memory/fakeram7_64x256.sv rtl/memory/fakeregfile_64x64.sv
OWN_CHECKS := own-flat-timing own-clocks own-cells own-scan-shift

.PHONY: own-checks $(OWN_CHECKS) own-faults

# The layouts are made only where they are missing, never because they are older than their sources.
own_missing = $(filter-out $(wildcard $(1)),$(1))
OWN_LAYOUTS := $(OWN_BANK)/final.def $(OWN_TOP)/final.def

$(OWN_CHECKS) own-faults: THREADS = $(OWN_THREADS)
$(OWN_CHECKS) own-faults: | $(call own_missing,$(OWN_LAYOUTS))

# $(call own_run,LOG,COMMAND): the result lines of a check, its run time, and its exit status
own_run = mkdir -p $(dir $(1)) && start=$$(date +%s) && status=0 && \
    { $(2) > $(1) 2>&1 || status=$$?; } && \
    { grep -E "^(PASS|FAIL|INFO|[0-9]+ passed, [0-9]+ failed)" $(1) || tail -20 $(1); } && \
    echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s, exit status $$status" && exit $$status

own_flat_timing = $(PNR_RUN) scripts/flat_timing.tcl
own_clocks = $(PNR_RUN) scripts/clock_report.tcl
own_cells = python3 scripts/cell_mix.py --bank $(1) --top $(OWN_TOP)/final.def
# $(call own_scan_shift,LEVEL,TOP,NETLISTS,OUT)
own_scan_shift = python3 scripts/scan_shift/run.py --level $(1) --top $(2) $(addprefix --netlist ,$(3)) \
    $(addprefix --memory ,$(OWN_MACRO_MODELS)) --cells $(OWN_CELL_MODELS) --simulator "$(SIMULATE)" --out $(4)

own-flat-timing:
	@$(call own_run,$(OWN)/flat_timing.log,FLAT_OUT=$(OWN)/flat $(own_flat_timing))

own-clocks:
	@$(call own_run,$(OWN)/clock_report.log,FLAT_OUT=$(OWN)/clocks $(own_clocks))

own-cells:
	@$(call own_run,$(OWN)/cell_mix.log,$(call own_cells,$(OWN_BANK)/final.def))

# The bank alone, then the top flat with every bank copy as the bank's routed netlist
own-scan-shift:
	@status=0; \
	( $(call own_run,$(OWN)/scan_shift_bank.log,$(call own_scan_shift,bank,scache_bank,$(OWN_BANK)/final.v,$(OWN)/scan_shift/bank)) ) \
	    || status=1; \
	( $(call own_run,$(OWN)/scan_shift_top.log,$(call own_scan_shift,top,scache,$(OWN_BANK)/final.v $(OWN_TOP)/final.v,$(OWN)/scan_shift/top)) ) \
	    || status=1; \
	exit $$status

# Every check runs, and the target fails at the end if one of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Each fault must fail its check with the expected line, and that line must be absent from the run on the real
# layout, or the fault shows nothing. $(call own_fault,NAME,CLEAN_COMMAND,FAULT_COMMAND,PATTERN)
own_fault = \
    $(2) > $(OWN_FAULTS)/$(1)_clean.log 2>&1 || true; \
    if grep -qE '$(strip $(4))' $(OWN_FAULTS)/$(1)_clean.log; then \
        echo "fault $(1): the real layout already gives '$(strip $(4))'"; exit 1; fi; \
    if $(3) > $(OWN_FAULTS)/$(1).log 2>&1; then echo "fault $(1): the check passed"; exit 1; fi; \
    if ! grep -E '$(strip $(4))' $(OWN_FAULTS)/$(1).log; then \
        echo "fault $(1): no line '$(strip $(4))'"; tail -5 $(OWN_FAULTS)/$(1).log; exit 1; fi; \
    echo "fault $(1): caught"

own-faults:
	@rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)

	@python3 tests/faults/own_faults.py spef-capacitance $(OWN_BANK)/final.spef $(OWN_FAULTS)/bank_req_valid.spef \
	    --net req_valid --factor 2000
	@$(call own_fault,flat-timing,FLAT_OUT=$(OWN_FAULTS)/flat_clean $(own_flat_timing),\
	    FLAT_OUT=$(OWN_FAULTS)/flat FLAT_BANK_SPEF=$(OWN_FAULTS)/bank_req_valid.spef $(own_flat_timing),\
	    ^FAIL u_bank0 boundary: into -)

	@python3 tests/faults/own_faults.py slow-clock-leaf $(OWN_BANK)/final.v $(OWN_FAULTS)/bank_slow_leaf.v
	@$(call own_fault,clocks,FLAT_OUT=$(OWN_FAULTS)/clocks_clean $(own_clocks),\
	    FLAT_OUT=$(OWN_FAULTS)/clocks FLAT_BANK_NETLIST=$(OWN_FAULTS)/bank_slow_leaf.v $(own_clocks),\
	    ^FAIL bank FF: .* skew)

	@python3 tests/faults/own_faults.py slvt-share $(OWN_BANK)/final.def $(OWN_FAULTS)/bank_slvt.def --share 0.40
	@$(call own_fault,cells,$(call own_cells,$(OWN_BANK)/final.def),\
	    $(call own_cells,$(OWN_FAULTS)/bank_slvt.def),^FAIL bank: SLVT)

	@python3 tests/faults/own_faults.py tie-scan-input $(OWN_BANK)/final.v $(OWN_FAULTS)/bank_tied_si.v --position 100
	@$(call own_fault,scan-shift,\
	    $(call own_scan_shift,bank,scache_bank,$(OWN_BANK)/final.v,$(OWN_FAULTS)/scan_shift_clean),\
	    $(call own_scan_shift,bank,scache_bank,$(OWN_FAULTS)/bank_tied_si.v,$(OWN_FAULTS)/scan_shift),\
	    ^FAIL bank chain [0-9]+: .*the pattern never came out)
