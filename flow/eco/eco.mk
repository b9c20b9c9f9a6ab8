# Kit-update ECO of the frozen bank and top: remap, place, repair and route from each level's final database

ECO_BANK := build/scache_bank_eco
ECO_TOP := build/scache_eco
ECO_FROZEN_BANK := build/scache_bank
ECO_FROZEN_TOP := build/scache

# The kit update's files, from make kit-update
KIT_UPDATE ?= build/kit_update
KIT_UPDATE_GOAL ?= kit-update
ECO_BANNED := $(KIT_UPDATE)/banned_masters.txt
ECO_XP_ONLY := $(KIT_UPDATE)/xp_only_functions.txt
ECO_LAYER_RC := $(KIT_UPDATE)/layer_rc_cap8.tcl
ECO_RCX := $(KIT_UPDATE)/rcx_patterns_cap8.rules
ECO_KIT := $(ECO_BANNED) $(ECO_XP_ONLY) $(ECO_LAYER_RC) $(ECO_RCX)

$(ECO_KIT): | $(KIT_UPDATE_GOAL)

ECO_COMMON := flow/eco/common.tcl flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl \
    flow/common/options.tcl
ECO_BANK_COMMON := $(ECO_COMMON) flow/bank/macro_clock.tcl constraints/scache_bank.sdc $(LAYOUT_HOOKS)
ECO_TOP_COMMON := $(ECO_COMMON) flow/top/setup.tcl flow/top/scan.tcl flow/top/clock_balance.tcl constraints/scache.sdc \
    $(LAYOUT_HOOKS)

ECO_ENV = ECO_BANNED=$(ECO_BANNED) ECO_XP_ONLY=$(ECO_XP_ONLY) ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_RCX=$(ECO_RCX) \
    PNR_HOOKS=$(LAYOUT_HOOKS)
ECO_BANK_ENV = $(ECO_ENV) ECO_LEVEL=bank ECO_START=$(ECO_FROZEN_BANK)/final.odb ECO_OUT=$(ECO_BANK)
ECO_TOP_ENV = $(ECO_ENV) ECO_LEVEL=top ECO_START=$(ECO_FROZEN_TOP)/final.odb ECO_OUT=$(ECO_TOP) \
    FLOW_COMMON=flow/common TOP_FLOW=flow/top BANK_VIEWS=$(ECO_TOP)/bank TOP_THREADS=$(THREADS) \
    TOP_SDC=constraints/scache.sdc

.PHONY: image-top-eco eco eco-bank eco-top eco-check-table eco-check-table-fails eco-check-lef-fails eq-eco-bank eq-eco-bank-fails eq-eco-top \
    eco-inputs

eco: eco-bank eco-top

# Stages run again only when the content of an input changes. Each stage's .sig file holds the checksums
# of its inputs and is rewritten only when they differ, so a rebuilt but equal input costs no run.
# The frozen levels' files are read, never made: they are summed in the recipes and are no prerequisite,
# since the level makefiles would rebuild the frozen folders from whatever scripts stand in the tree.
# $(call eco_signature,SIG,INPUTS)
eco_signature = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && \
    { if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi; }

# $(call eco_run,ENV,DIR,STAGE): one stage script in a session of its own
eco_run = env $(1) $(PNR_RUN) flow/eco/$(3).tcl > $(2)/$(3).log 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }; \
    grep -E "^$(3):" $(2)/$(3).log

# Remap table against the kit's Liberty functions, and a wrong table that it must refuse
ECO_TABLE_CHECK = python3 flow/eco/check_remap.py --table flow/eco/remap_table.tcl --xp-only $(ECO_XP_ONLY) \
    --lib-dir $(LIB_DIR)

eco-check-table: $(ECO_XP_ONLY)
	$(ECO_TABLE_CHECK)

eco-check-table-fails: $(ECO_XP_ONLY)
	mkdir -p build/eco_selftest
	sed 's/{OAI21x1 {A1 B1 A2 B2 B n1 Y Y}}/{OAI21x1 {A1 B1 A2 C B n1 Y Y}}/' flow/eco/remap_table.tcl \
	    > build/eco_selftest/remap_table_wrong.tcl
	! python3 flow/eco/check_remap.py --table build/eco_selftest/remap_table_wrong.tcl --xp-only $(ECO_XP_ONLY) \
	    --lib-dir $(LIB_DIR)
	echo "eco-check-table-fails: the wrong table is refused"

# The LEF comparison must refuse a bank whose first pin moved by one track
eco-check-lef-fails:
	mkdir -p build/eco_selftest
	awk '/^  PIN / && !done {pin = 1} pin && /^ *RECT / && !done {$$2 += 0.048; $$4 += 0.048; done = 1} {print}' \
	    $(ECO_FROZEN_BANK)/abstract/scache_bank.lef > build/eco_selftest/scache_bank_moved_pin.lef
	! python3 flow/eco/compare_lef.py $(ECO_FROZEN_BANK)/abstract/scache_bank.lef build/eco_selftest/scache_bank_moved_pin.lef
	echo "eco-check-lef-fails: the moved pin is refused"

eco-inputs:

# Bank
ECO_BANK_VIEWS := $(ECO_BANK)/abstract/scache_bank.lef $(foreach corner,SS TT FF,$(ECO_BANK)/abstract/scache_bank_$(corner).lib)

eco-bank: $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS) $(ECO_BANK)/abstract/lef_check.txt

$(ECO_BANK)/remap.sig: flow/eco/remap.tcl flow/eco/remap_table.tcl flow/eco/check_remap.py $(ECO_BANK_COMMON) \
		$(ECO_KIT) eco-inputs
	@$(call eco_signature,$@,$(ECO_FROZEN_BANK)/final.odb $(filter-out eco-inputs,$^))

$(ECO_BANK)/remap.odb: $(ECO_BANK)/remap.sig
	$(ECO_TABLE_CHECK)
	$(call eco_run,$(ECO_BANK_ENV),$(ECO_BANK),remap)
	$(ECO_TABLE_CHECK) --swaps $(ECO_BANK)/remap_swaps.txt

$(ECO_BANK)/place.sig: $(ECO_BANK)/remap.odb flow/eco/place.tcl $(ECO_BANK_COMMON) eco-inputs
	@$(call eco_signature,$@,$(filter-out eco-inputs,$^))

$(ECO_BANK)/placed.odb: $(ECO_BANK)/place.sig
	$(call eco_run,$(ECO_BANK_ENV),$(ECO_BANK),place)

$(ECO_BANK)/repair.sig: $(ECO_BANK)/placed.odb flow/eco/repair.tcl $(ECO_BANK_COMMON) $(ECO_KIT) eco-inputs
	@$(call eco_signature,$@,$(filter-out eco-inputs,$^))

$(ECO_BANK)/repaired.odb: $(ECO_BANK)/repair.sig
	$(call eco_run,$(ECO_BANK_ENV),$(ECO_BANK),repair)

$(ECO_BANK)/route.sig: $(ECO_BANK)/repaired.odb flow/eco/route.tcl $(ECO_BANK_COMMON) $(ECO_KIT) eco-inputs
	@$(call eco_signature,$@,$(filter-out eco-inputs,$^))

$(ECO_BANK)/final.odb: $(ECO_BANK)/route.sig
	$(call eco_run,$(ECO_BANK_ENV),$(ECO_BANK),route)

$(ECO_BANK)/final.def $(ECO_BANK)/final.v $(ECO_BANK)/final.spef: $(ECO_BANK)/final.odb

# The frozen flow's stream step on the ECO's DEF
$(ECO_BANK)/final.gds: $(ECO_BANK)/final.def flow/bank/stream.py
	klayout -zz -r flow/bank/stream.py -rd layout_def=$< -rd top=scache_bank -rd gds=$@ -rd lefs="$(BANK_LEFS)" \
	    -rd cells="$(BANK_CELL_GDS)" -rd black_boxes='fake(ram|regfile).*' > $(ECO_BANK)/stream.log 2>&1 \
	    || { tail -30 $(ECO_BANK)/stream.log; exit 1; }
	tail -4 $(ECO_BANK)/stream.log

# Views by the frozen flow's views step, one session a corner, from the ECO's database and SPEF
$(ECO_BANK)/abstract/scache_bank_%.lib: $(ECO_BANK)/final.odb flow/bank/views.tcl
	mkdir -p $(ECO_BANK)/abstract
	BANK_OUT=$(ECO_BANK) BANK_CORNER=$* BANK_TIMING_VIEW=1 $(PNR_RUN) flow/bank/views.tcl > $(ECO_BANK)/abstract/$*.log 2>&1 \
	    || { tail -30 $(ECO_BANK)/abstract/$*.log; exit 1; }

$(ECO_BANK)/abstract/scache_bank.lef: $(ECO_BANK)/abstract/scache_bank_SS.lib

# The top places the ECO'd bank in the frozen bank's place, so its outline and pins must not move.
$(ECO_BANK)/abstract/lef_check.txt: $(ECO_BANK)/abstract/scache_bank.lef flow/eco/compare_lef.py
	python3 flow/eco/compare_lef.py $(ECO_FROZEN_BANK)/abstract/scache_bank.lef $(ECO_BANK)/abstract/scache_bank.lef > $@.new
	mv $@.new $@
	cat $@

# Equivalence of each level's ECO netlist with its frozen netlist
eq-eco-bank: $(ECO_BANK)/final.v
	@$(call equivalence_netlists,scache_bank,$(realpath build)/scache_bank_eco/equivalence,$(ECO_FROZEN_BANK)/final.v,$(ECO_BANK)/final.v,clk)

# The comparison must find the one AND gate that a wrong netlist has turned into an OR gate (exit 1).
eq-eco-bank-fails: $(ECO_BANK)/final.v
	mkdir -p build/eco_selftest
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $< > build/eco_selftest/scache_bank_wrong.v
	( $(call equivalence_netlists,scache_bank,$(realpath build)/eco_selftest/equivalence,$(ECO_FROZEN_BANK)/final.v,build/eco_selftest/scache_bank_wrong.v,clk) ) \
	    > build/eco_selftest/eq_wrong.log 2>&1 || true
	grep -q "equivalence: FAILED (exit 1)" build/eco_selftest/eq_wrong.log
	echo "eq-eco-bank-fails: the wrong netlist is refused"

# Top
# The top's ECO reads a copy of the ECO'd bank's views and GDS, as the frozen top reads the bank's release.
# The remap reads the database alone, so only the later stages wait for the bank.
ECO_TOP_BANK := $(ECO_TOP)/bank/scache_bank.lef $(foreach corner,SS TT FF,$(ECO_TOP)/bank/scache_bank_$(corner).lib) \
    $(ECO_TOP)/bank/scache_bank.gds

eco-top: $(ECO_TOP)/final.gds

$(ECO_TOP)/bank/%: $(ECO_BANK)/abstract/% | $(ECO_BANK)/abstract/lef_check.txt
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/bank/scache_bank.gds: $(ECO_BANK)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/remap.sig: flow/eco/remap.tcl flow/eco/remap_table.tcl flow/eco/check_remap.py $(ECO_TOP_COMMON) \
		$(ECO_KIT) eco-inputs
	@$(call eco_signature,$@,$(ECO_FROZEN_TOP)/final.odb $(filter-out eco-inputs,$^))

$(ECO_TOP)/remap.odb: $(ECO_TOP)/remap.sig
	$(ECO_TABLE_CHECK)
	$(call eco_run,$(ECO_TOP_ENV),$(ECO_TOP),remap)
	$(ECO_TABLE_CHECK) --swaps $(ECO_TOP)/remap_swaps.txt

$(ECO_TOP)/place.sig: $(ECO_TOP)/remap.odb flow/eco/place.tcl $(ECO_TOP_COMMON) $(ECO_TOP_BANK) eco-inputs
	@$(call eco_signature,$@,$(filter-out eco-inputs,$^))

$(ECO_TOP)/placed.odb: $(ECO_TOP)/place.sig
	$(call eco_run,$(ECO_TOP_ENV),$(ECO_TOP),place)

$(ECO_TOP)/repair.sig: $(ECO_TOP)/placed.odb flow/eco/repair.tcl $(ECO_TOP_COMMON) $(ECO_KIT) eco-inputs
	@$(call eco_signature,$@,$(filter-out eco-inputs,$^))

$(ECO_TOP)/repaired.odb: $(ECO_TOP)/repair.sig
	$(call eco_run,$(ECO_TOP_ENV),$(ECO_TOP),repair)

$(ECO_TOP)/route.sig: $(ECO_TOP)/repaired.odb flow/eco/route.tcl $(ECO_TOP_COMMON) $(ECO_KIT) eco-inputs
	@$(call eco_signature,$@,$(filter-out eco-inputs,$^))

$(ECO_TOP)/final.odb: $(ECO_TOP)/route.sig
	$(call eco_run,$(ECO_TOP_ENV),$(ECO_TOP),route)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TOP)/bank/scache_bank.gds flow/top/stream.py
	klayout -zz -r flow/top/stream.py -rd layout_def=$< -rd top=scache -rd gds=$@ \
	    -rd lefs="$(filter-out %/scache_bank.lef,$(TOP_LEFS)) $(ECO_TOP)/bank/scache_bank.lef" \
	    -rd cells="$(TOP_CELL_GDS)" -rd blocks="scache_bank=$(ECO_TOP)/bank/scache_bank.gds" \
	    -rd black_boxes='fake(ram|regfile).*' > $(ECO_TOP)/stream.log 2>&1 || { tail -30 $(ECO_TOP)/stream.log; exit 1; }
	tail -4 $(ECO_TOP)/stream.log

eq-eco-top: $(ECO_TOP)/final.v $(ECO_TOP)/bank/scache_bank_SS.lib
	@$(call equivalence_netlists,scache,$(realpath build)/scache_eco/equivalence,$(ECO_FROZEN_TOP)/final.v,$(ECO_TOP)/final.v,clk clk_axi,$(ECO_TOP)/bank/scache_bank_SS.lib)

# The routed top after the ECO, drawn as the frozen top's routed picture (flow/top/top.mk)
image-top-eco: runs/scache_eco_routed.png

runs/scache_eco_routed.png: $(ECO_TOP)/final.def $(ECO_TOP)/bank/scache_bank.lef flow/common/kit.tcl flow/top/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_COMMON=flow/common BANK_VIEWS=$(ECO_TOP)/bank PICTURE_DEF=$< \
	    PICTURE_PNG=$(ECO_TOP)/routed_full.png PICTURE_LAYERS="M4 M5 M6 M7" openroad -no_init -no_splash -exit \
	    flow/top/picture.tcl > $(ECO_TOP)/picture_routed.log 2>&1 || { tail -30 $(ECO_TOP)/picture_routed.log; exit 1; }
	convert $(ECO_TOP)/routed_full.png -resize 800x -colors 64 $@
	test -s $@ && test $$(stat -c %s $@) -lt 300000
