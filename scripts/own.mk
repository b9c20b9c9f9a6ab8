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

# The levels' netlists and SPEF, unless a fault run names its own copies
own_flat_inputs = FLAT_BANK_NETLIST=$${FLAT_BANK_NETLIST:-$(OWN_BANK)/final.v} \
    FLAT_BANK_SPEF=$${FLAT_BANK_SPEF:-$(OWN_BANK)/final.spef} FLAT_TOP_NETLIST=$${FLAT_TOP_NETLIST:-$(OWN_TOP)/final.v} \
    FLAT_TOP_SPEF=$${FLAT_TOP_SPEF:-$(OWN_TOP)/final.spef}
own_flat_timing = $(own_flat_inputs) $(PNR_RUN) scripts/flat_timing.tcl
own_clocks = $(own_flat_inputs) $(PNR_RUN) scripts/clock_report.tcl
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

	@$(call own_fault,clocks-top-offsets,FLAT_OUT=$(OWN_FAULTS)/clocks_clean $(own_clocks),\
	    FLAT_OUT=$(OWN_FAULTS)/clocks_top CLOCK_TOP_LIMIT_FF=0.5 $(own_clocks),\
	    ^FAIL top FF clk: .* more than 0\.5 ps from it)

	@python3 tests/faults/own_faults.py slvt-share $(OWN_BANK)/final.def $(OWN_FAULTS)/bank_slvt.def --share 0.40
	@$(call own_fault,cells,$(call own_cells,$(OWN_BANK)/final.def),\
	    $(call own_cells,$(OWN_FAULTS)/bank_slvt.def),^FAIL bank: SLVT)

	@python3 tests/faults/own_faults.py tie-scan-input $(OWN_BANK)/final.v $(OWN_FAULTS)/bank_tied_si.v --position 100
	@$(call own_fault,scan-shift,\
	    $(call own_scan_shift,bank,scache_bank,$(OWN_BANK)/final.v,$(OWN_FAULTS)/scan_shift_clean),\
	    $(call own_scan_shift,bank,scache_bank,$(OWN_FAULTS)/bank_tied_si.v,$(OWN_FAULTS)/scan_shift),\
	    ^FAIL bank chain [0-9]+: .*the pattern never came out)

# Kit update: banned masters, extraction rules and layer RC with 8% more wire capacitance on M1 to M7,
# derived from the installed kit at build time
KIT_UPDATE := build/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,banned_masters.txt xp_only_functions.txt rcx_patterns_cap8.rules \
    layer_rc_cap8.tcl)

.PHONY: kit-update margin-configs margin-bank margin-bank-stock margin-top margin-top-stock \
    own-eco-banned own-eco-fixed own-eco-changes own-eco-area own-eco-faults

kit-update:
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE)

# The script leaves a file untouched where its text is unchanged, so the times are set here.
$(KIT_UPDATE_FILES) &: scripts/kit_update.py
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE)
	touch $(KIT_UPDATE_FILES)

# Margin read: the sign-off's slack at SS, TT and FF with the raised extraction rules, against the stock ones
MARGIN_CONFIGS := build/margin_configs
MARGIN_JOBS ?= 4
margin-configs: $(MARGIN_CONFIGS)/scache_bank_cap8.toml $(MARGIN_CONFIGS)/scache_cap8.toml

$(MARGIN_CONFIGS)/%_cap8.toml: signoff/%.toml $(KIT_UPDATE)/rcx_patterns_cap8.rules
	mkdir -p $(@D)
	{ echo "# Generated by make margin-configs from $<, with the kit update's extraction rules at every corner"; \
	  cat $<; \
	  for corner in SS TT FF; do \
	      printf '\n[[corner]]\nname = "%s"\nrcx = "%s"\n' $$corner $(KIT_UPDATE)/rcx_patterns_cap8.rules; \
	  done; } > $@
	signoff validate $@

margin-bank: $(MARGIN_CONFIGS)/scache_bank_cap8.toml
	signoff run $< --only slack --out build/margin_bank -j $(MARGIN_JOBS)

margin-bank-stock:
	signoff run signoff/scache_bank.toml --only slack --out build/margin_bank_stock -j $(MARGIN_JOBS)

# The top's runs take up to 30 GB each: run them one at a time.
margin-top: $(MARGIN_CONFIGS)/scache_cap8.toml
	signoff run $< --only slack --out build/margin_top -j $(MARGIN_JOBS)

margin-top-stock:
	signoff run signoff/scache.toml --only slack --out build/margin_top_stock -j $(MARGIN_JOBS)

# ECO checks against the frozen layouts
OWN_ECO_OUT := build/eco_checks
OWN_ECO_BANK := build/scache_bank_eco/final.def
OWN_ECO_TOP := build/scache_eco/final.def
own_eco_levels = --level bank --frozen $(OWN_BANK)/final.def --eco $(1) --level top --frozen $(OWN_TOP)/final.def --eco $(2)
own_eco_banned = python3 scripts/eco_checks.py banned --banned $(KIT_UPDATE)/banned_masters.txt \
    --level bank --def $(1) --level top --def $(2)
own_eco_fixed = python3 scripts/eco_checks.py fixed $(call own_eco_levels,$(1),$(2))
own_eco_changes = python3 scripts/eco_checks.py changes $(call own_eco_levels,$(1),$(2)) --table $(3)
OWN_ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef) $(OWN_TOP)/bank/scache_bank.lef

own-eco-banned: $(KIT_UPDATE)/banned_masters.txt
	@$(call own_run,$(OWN_ECO_OUT)/banned.log,$(call own_eco_banned,$(OWN_ECO_BANK),$(OWN_ECO_TOP)))

own-eco-fixed:
	@$(call own_run,$(OWN_ECO_OUT)/fixed.log,$(call own_eco_fixed,$(OWN_ECO_BANK),$(OWN_ECO_TOP)))

own-eco-changes:
	@$(call own_run,$(OWN_ECO_OUT)/changes.log,$(call own_eco_changes,$(OWN_ECO_BANK),$(OWN_ECO_TOP),$(OWN_ECO_OUT)/changes.rst))

# Banned cells of the frozen layouts, the area that a remap to allowed drives adds, and the free area
own-eco-area: $(KIT_UPDATE)/banned_masters.txt
	@$(call own_run,$(OWN_ECO_OUT)/area.log,python3 scripts/eco_checks.py area \
	    --banned $(KIT_UPDATE)/banned_masters.txt --xp-only $(KIT_UPDATE)/xp_only_functions.txt \
	    --lef $(OWN_ECO_LEFS) --remap-table flow/eco/remap_table.tcl \
	    --level bank --def $(OWN_BANK)/final.def --level top --def $(OWN_TOP)/final.def)

# Faults of the kit update and the ECO checks, on hand-made copies of the kit's files and the frozen layouts.
# A copy of each frozen layout with every banned master renamed stands in for a clean ECO layout.
OWN_ECO_FAULTS := $(OWN_ECO_OUT)/faults
own-faults: own-eco-faults
own-eco-faults: OWN_FAULTS = $(OWN_ECO_FAULTS)
own-eco-faults: $(KIT_UPDATE)/banned_masters.txt
	@rm -rf $(OWN_ECO_FAULTS) && mkdir -p $(OWN_ECO_FAULTS)

	@sed -E '0,/^0\.018 /s/^(0\.018 \S+ \S+) \S+$$/\1/' $(PLATFORM_DIR)/rcx_patterns.rules > $(OWN_ECO_FAULTS)/short_row.rules
	@$(call own_fault,kit-update-rules,\
	    python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(OWN_ECO_FAULTS)/kit_clean,\
	    python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(OWN_ECO_FAULTS)/kit \
	        --rules $(OWN_ECO_FAULTS)/short_row.rules,\
	    ^FAIL kit update: .*short_row.rules:[0-9]+: table row .* is not four numbers)

	@printf 'library (empty) {\n  time_unit : "1ps" ;\n}\n' > $(OWN_ECO_FAULTS)/empty.lib
	@$(call own_fault,kit-update-liberty,\
	    python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(OWN_ECO_FAULTS)/kit_clean,\
	    python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(OWN_ECO_FAULTS)/kit \
	        --liberty $(OWN_ECO_FAULTS)/empty.lib,\
	    ^FAIL kit update: .*empty.lib: a Liberty without cells)

	@python3 scripts/eco_checks.py mutate rename-banned $(OWN_BANK)/final.def $(OWN_ECO_FAULTS)/bank_clean.def \
	    --banned $(KIT_UPDATE)/banned_masters.txt > /dev/null
	@python3 scripts/eco_checks.py mutate rename-banned $(OWN_TOP)/final.def $(OWN_ECO_FAULTS)/top_clean.def \
	    --banned $(KIT_UPDATE)/banned_masters.txt > /dev/null
	@$(call own_fault,eco-banned,\
	    $(call own_eco_banned,$(OWN_ECO_FAULTS)/bank_clean.def,$(OWN_ECO_FAULTS)/top_clean.def),\
	    $(call own_eco_banned,$(OWN_BANK)/final.def,$(OWN_ECO_FAULTS)/top_clean.def),\
	    ^FAIL bank: [1-9].* banned instances)

	@python3 scripts/eco_checks.py mutate move $(OWN_ECO_FAULTS)/top_clean.def $(OWN_ECO_FAULTS)/top_moved_bank.def \
	    --instance u_bank5 --dx 54 > /dev/null
	@$(call own_fault,eco-fixed,\
	    $(call own_eco_fixed,$(OWN_ECO_FAULTS)/bank_clean.def,$(OWN_ECO_FAULTS)/top_clean.def),\
	    $(call own_eco_fixed,$(OWN_ECO_FAULTS)/bank_clean.def,$(OWN_ECO_FAULTS)/top_moved_bank.def),\
	    ^FAIL top: 1 of 8 macros differ)

	@python3 scripts/eco_checks.py mutate truncate $(OWN_ECO_FAULTS)/bank_clean.def $(OWN_ECO_FAULTS)/bank_cut.def > /dev/null
	@$(call own_fault,eco-changes,\
	    $(call own_eco_changes,$(OWN_ECO_FAULTS)/bank_clean.def,$(OWN_ECO_FAULTS)/top_clean.def,$(OWN_ECO_FAULTS)/changes_clean.rst),\
	    $(call own_eco_changes,$(OWN_ECO_FAULTS)/bank_cut.def,$(OWN_ECO_FAULTS)/top_clean.def,$(OWN_ECO_FAULTS)/changes.rst),\
	    ^FAIL .*bank_cut.def: not a complete DEF)

# Hold buffers of the routed top by class (a report, not a check)
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(OWN)
	HOLD_DB=$(OWN_TOP)/final.odb $(PNR_RUN) scripts/hold_buffers.tcl > $(OWN)/hold_buffers.log 2>&1 \
	    || { tail -20 $(OWN)/hold_buffers.log; exit 1; }
	@grep "^hold buffers" $(OWN)/hold_buffers.log
