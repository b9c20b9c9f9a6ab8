# Floorplan and scan checks of the placed levels, the four-state reset simulation, and the faults they catch

CHECKS := build/checks
CHECKS_FAULTS := $(CHECKS)/faults
CHECKS_DEF_bank := build/scache_bank/placed.def
CHECKS_DEF_top := build/scache/placed.def
CHECKS_BANK_LEF := build/scache_bank/abstract/scache_bank.lef
CHECKS_KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
CHECKS_LEFS_bank = $(CHECKS_KIT_LEFS)
CHECKS_LEFS_top = $(CHECKS_KIT_LEFS) $(CHECKS_BANK_LEF)
CHECKS_RESET_SOURCES = $(wildcard rtl/memory/*.sv) $(wildcard rtl/*.sv) tb/cells/kit_cells.sv tests/reset_x_tb.sv

.PHONY: check-floorplan-bank check-floorplan-top check-reset-x check-faults

# The layouts are made only where they are missing. Listed as they are, make would also rebuild a layout
# that is older than the RTL, and a check would start the whole flow again.
checks_missing = $(filter-out $(wildcard $(1)),$(1))

# $(call checks_floorplan,LEVEL,DEF,LOG)
checks_floorplan = python3 scripts/check_floorplan.py $(1) $(2) $(addprefix --lef ,$(CHECKS_LEFS_$(1))) > $(3) 2>&1

check-floorplan-bank: | $(call checks_missing,$(CHECKS_DEF_bank))
	@mkdir -p $(CHECKS)
	@status=0; $(call checks_floorplan,bank,$(CHECKS_DEF_bank),$(CHECKS)/floorplan_bank.log) || status=$$?; \
	    cat $(CHECKS)/floorplan_bank.log; exit $$status

check-floorplan-top: | $(call checks_missing,$(CHECKS_DEF_top) $(CHECKS_BANK_LEF))
	@mkdir -p $(CHECKS)
	@status=0; $(call checks_floorplan,top,$(CHECKS_DEF_top),$(CHECKS)/floorplan_top.log) || status=$$?; \
	    cat $(CHECKS)/floorplan_top.log; exit $$status

# $(call checks_reset_run,SOURCES,LOG). SOURCES may hold shell patterns, which expand only when the line
# runs, after the earlier lines of the recipe have made the files.
checks_reset_run = printf "%s\n" $(1) > $(2:.log=.f) && \
    { $(SIMULATE) $(2:.log=.f) reset_x_tb > $(2) 2>&1 || echo "exit status $$?" >> $(2); }

check-reset-x:
	@mkdir -p $(CHECKS)
	@$(call checks_reset_run,$(CHECKS_RESET_SOURCES),$(CHECKS)/reset_x.log)
	@grep -E "^reset_x:|^RESET X CHECK|ERROR|^exit status" $(CHECKS)/reset_x.log || tail -20 $(CHECKS)/reset_x.log
	@grep -q "^RESET X CHECK PASS$$" $(CHECKS)/reset_x.log && ! grep -q "^exit status" $(CHECKS)/reset_x.log

# Each fault must fail its own item, and that item must pass on the layout as placed, or the fault shows
# nothing. $(call checks_def_fault,LEVEL,FAULT,ITEM)
checks_def_fault = \
    python3 tests/faults/break_def.py $(2) $(CHECKS_DEF_$(1)) $(CHECKS_FAULTS)/$(1)_$(2).def || exit 1; \
    if $(call checks_floorplan,$(1),$(CHECKS_FAULTS)/$(1)_$(2).def,$(CHECKS_FAULTS)/$(1)_$(2).log); then \
        echo "fault $(2): the check passed"; exit 1; fi; \
    if ! grep -q "^PASS $(3) " $(CHECKS_FAULTS)/$(1).log; then \
        echo "fault $(2): $(3) does not pass on $(CHECKS_DEF_$(1))"; exit 1; fi; \
    if ! grep "^FAIL $(3) " $(CHECKS_FAULTS)/$(1)_$(2).log; then echo "fault $(2): $(3) passed"; exit 1; fi; \
    echo "fault $(2): caught"

check-faults: | $(call checks_missing,$(CHECKS_DEF_bank) $(CHECKS_DEF_top) $(CHECKS_BANK_LEF))
	@rm -rf $(CHECKS_FAULTS) && mkdir -p $(CHECKS_FAULTS)/rtl/memory
	@$(call checks_floorplan,bank,$(CHECKS_DEF_bank),$(CHECKS_FAULTS)/bank.log) || true
	@$(call checks_floorplan,top,$(CHECKS_DEF_top),$(CHECKS_FAULTS)/top.log) || true
	@$(call checks_def_fault,bank,macro-r0,macro-orientation)
	@$(call checks_def_fault,bank,cells-dropped,utilization)
	@$(call checks_def_fault,bank,pin-west,pins-north)
	@$(call checks_def_fault,bank,chain-break,scan-chains)
	@$(call checks_def_fault,top,bank-shift,channels)

	@cp rtl/*.sv $(CHECKS_FAULTS)/rtl/ && cp rtl/memory/*.sv $(CHECKS_FAULTS)/rtl/memory/
	@sed -i -f tests/faults/rvalid_without_reset.sed $(CHECKS_FAULTS)/rtl/scache_axi_regs.sv
	@if cmp -s rtl/scache_axi_regs.sv $(CHECKS_FAULTS)/rtl/scache_axi_regs.sv; then \
	    echo "fault rvalid-reset: the edit found nothing"; exit 1; fi
	@$(call checks_reset_run,$(CHECKS_FAULTS)/rtl/memory/*.sv $(CHECKS_FAULTS)/rtl/*.sv tb/cells/kit_cells.sv \
	    tests/reset_x_tb.sv,$(CHECKS_FAULTS)/reset_x_rvalid.log)
	@if grep -q "^RESET X CHECK PASS$$" $(CHECKS_FAULTS)/reset_x_rvalid.log \
	    || ! grep "^reset_x: axi_rvalid is unknown" $(CHECKS_FAULTS)/reset_x_rvalid.log; then \
	    echo "fault rvalid-reset: the reset simulation did not see it"; exit 1; fi
	@echo "fault rvalid-reset: caught"
