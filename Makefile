# Matapedia-SDC: synthesis, layout and checks of the bank and the top. Tool command lines are in tools/.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := bank

include tools/tools.mk
-include tb/tb.mk
-include flow/top/top.mk
-include scripts/checks.mk
-include model/model.mk
-include scripts/own.mk
-include flow/eco/eco.mk
-include scripts/mutant_proof.mk

# Bank
BANK := build/scache_bank
BANK_RTL ?= $(wildcard rtl/scache_bank*.sv)
BANK_SOURCES = $(BANK_RTL) rtl/scache_clock_gate.sv rtl/scache_data_ram.sv rtl/scache_dirty_ram.sv
BANK_SDC := constraints/scache_bank.sdc
BANK_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/options.tcl
BANK_ENV = BANK_OUT=$(BANK) BANK_NETLIST=$(BANK)/synth.v PNR_HOOKS=$(LAYOUT_HOOKS)

.PHONY: bank synth-bank floorplan-bank place-bank cts-bank groute-bank route-bank gds-bank views-bank \
        abstract-bank image-bank signoff-bank ci-bank eq-bank early-bank

bank: gds-bank views-bank image-bank

ci-bank: place-bank

synth-bank: $(BANK)/synth.v
floorplan-bank: $(BANK)/floorplan.odb
place-bank: $(BANK)/placed.def
cts-bank: $(BANK)/cts.odb
groute-bank: $(BANK)/groute.odb
route-bank: $(BANK)/final.def
gds-bank: $(BANK)/final.gds
views-bank: $(BANK)/abstract/scache_bank.lef $(foreach corner,SS TT FF,$(BANK)/abstract/scache_bank_$(corner).lib)
abstract-bank: views-bank
image-bank: runs/scache_bank_placed.png runs/scache_bank_routed.png

# The sources are copied first, so that the equivalence check proves the netlist against the very text
# that synthesis read, even while the RTL is being edited.
BANK_SNAPSHOT := $(BANK)/synth/rtl

$(BANK)/synth.v: $(BANK_SOURCES) $(BANK_SDC) tools/synth.tcl
	@test -n "$(BANK_RTL)" || { echo "synth-bank: no rtl/scache_bank*.sv"; exit 1; }
	rm -rf $(BANK_SNAPSHOT) && mkdir -p $(BANK_SNAPSHOT) && cp $(BANK_SOURCES) $(BANK_SNAPSHOT)/
	$(call synthesize,scache_bank,$(BANK)/synth,$(BANK_SDC),$(addprefix $(BANK_SNAPSHOT)/,$(notdir $(BANK_SOURCES))))
	cp $(BANK)/synth/cells.txt $(BANK)/synth_cells.txt
	cp $(BANK)/synth/synth.v $@
	grep -E "cells$$|Chip area|sequential" $(BANK)/synth_cells.txt

$(BANK)/floorplan.odb: $(BANK)/synth.v flow/bank/floorplan.tcl flow/bank/pins.tcl $(BANK_COMMON) $(BANK_SDC)
	$(BANK_ENV) $(PNR_RUN) flow/bank/floorplan.tcl > $(BANK)/floorplan.log 2>&1 || { tail -30 $(BANK)/floorplan.log; exit 1; }
	grep -E "^(floorplan|macros|supplies|scan|check_setup):" $(BANK)/floorplan.log

# The bank's signal pins, from a floorplan DEF of the bank: make bank-pins BANK_PINS_DEF=FILE BANK_PINS_SOURCE=TEXT
# writes flow/bank/pins.tcl again. The committed file was written from release 1.1's floorplan.
bank-pins:
	@test -n "$(BANK_PINS_DEF)" -a -n "$(BANK_PINS_SOURCE)" || { echo "bank-pins: BANK_PINS_DEF and BANK_PINS_SOURCE name no DEF"; exit 1; }
	python3 scripts/bank_pins.py $(BANK_PINS_DEF) --source "$(BANK_PINS_SOURCE)" \
	    --skip 'clk' 'scan_in\[\d+\]' 'scan_out\[\d+\]' > flow/bank/pins.tcl

$(BANK)/placed.def: $(BANK)/floorplan.odb flow/bank/place.tcl $(BANK_COMMON) $(BANK_SDC)
	$(BANK_ENV) $(PNR_RUN) flow/bank/place.tcl > $(BANK)/place.log 2>&1 || { tail -30 $(BANK)/place.log; exit 1; }
	grep -E "^(place|macros|supplies|scan|check_setup):" $(BANK)/place.log

# Clock tree, global route, detailed route and finish, each from the database of the stage before
$(BANK)/cts.odb: $(BANK)/placed.def flow/bank/cts.tcl flow/bank/macro_clock.tcl $(BANK_COMMON) $(BANK_SDC)
	$(BANK_ENV) $(PNR_RUN) flow/bank/cts.tcl > $(BANK)/cts.log 2>&1 || { tail -30 $(BANK)/cts.log; exit 1; }
	grep -E "^(cts|macro clocks: .* fed|scan: chain [0-9]+ of)" $(BANK)/cts.log

$(BANK)/groute.odb: $(BANK)/cts.odb flow/bank/groute.tcl flow/bank/macro_clock.tcl $(BANK_COMMON)
	$(BANK_ENV) $(PNR_RUN) flow/bank/groute.tcl > $(BANK)/groute.log 2>&1 || { tail -30 $(BANK)/groute.log; exit 1; }
	grep -E "^(groute|macro clocks: .* fed)" $(BANK)/groute.log

$(BANK)/routed.odb: $(BANK)/groute.odb flow/bank/route.tcl $(LAYOUT_HOOKS)
	$(BANK_ENV) $(PNR_RUN) flow/bank/route.tcl > $(BANK)/route.log 2>&1 || { tail -30 $(BANK)/route.log; exit 1; }
	grep -E "^route:" $(BANK)/route.log

$(BANK)/final.def: $(BANK)/routed.odb flow/bank/finish.tcl
	$(BANK_ENV) $(PNR_RUN) flow/bank/finish.tcl > $(BANK)/finish.log 2>&1 || { tail -30 $(BANK)/finish.log; exit 1; }
	grep -E "^final:" $(BANK)/finish.log

# The macros ship no layout, so they stay empty cells in the GDS.
BANK_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
BANK_CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
    asap7sc7p5t_28_R_220121a.gds)

$(BANK)/final.gds: $(BANK)/final.def flow/bank/stream.py
	klayout -zz -r flow/bank/stream.py -rd layout_def=$< -rd top=scache_bank -rd gds=$@ -rd lefs="$(BANK_LEFS)" \
	    -rd cells="$(BANK_CELL_GDS)" -rd black_boxes='fake(ram|regfile).*' > $(BANK)/stream.log 2>&1 \
	    || { tail -30 $(BANK)/stream.log; exit 1; }
	tail -4 $(BANK)/stream.log

# One session a corner, so that each view has its own corner's delays alone.
$(BANK)/abstract/scache_bank_%.lib: $(BANK)/final.def flow/bank/views.tcl
	mkdir -p $(BANK)/abstract
	$(BANK_ENV) BANK_CORNER=$* BANK_TIMING_VIEW=1 $(PNR_RUN) flow/bank/views.tcl > $(BANK)/abstract/$*.log 2>&1 \
	    || { tail -30 $(BANK)/abstract/$*.log; exit 1; }

$(BANK)/abstract/scache_bank.lef: $(BANK)/abstract/scache_bank_SS.lib

runs/scache_bank_placed.png: $(BANK)/placed.def flow/bank/image.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/bank/image.tcl > $(BANK)/image.log 2>&1 \
	    || { tail -30 $(BANK)/image.log; exit 1; }
	test -s $@ && test $$(stat -c %s $@) -lt 300000

runs/scache_bank_routed.png: $(BANK)/final.def flow/bank/image.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/bank/image.tcl > $(BANK)/image_routed.log 2>&1 \
	    || { tail -30 $(BANK)/image_routed.log; exit 1; }
	test -s $@ && test $$(stat -c %s $@) -lt 300000

# Whole sign-off of the bank; build/signoff/scache_bank/report.json holds the verdict and the figures.
SIGNOFF_JOBS ?= 8
# After a change that moves the main figures, make signoff SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff-bank: $(BANK)/final.gds
	signoff run signoff/scache_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Equivalence of the placed netlist, scan stitched, with the RTL in functional operation
eq-bank: $(BANK)/placed.def
	@$(call equivalence,scache_bank,$(realpath build)/scache_bank/equivalence,$(BANK)/placed.v,$(BANK)/synth/hints,$(wildcard $(BANK_SNAPSHOT)/*.sv),scan_out,{scan_en: 0})

early-bank: $(BANK)/placed.def
	signoff run signoff/scache_bank.toml --early $(BANK)/placed.def

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Views of the routed top, one session a corner
TOP_VIEWS := build/scache/views
.PHONY: views-top handoff signoff own-signoff-checks
views-top: $(TOP_VIEWS)/scache.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/scache_$(corner).lib)

$(TOP_VIEWS)/scache_%.lib: build/scache/final.def flow/top/views.tcl
	mkdir -p $(TOP_VIEWS)
	$(TOP_ENV) TOP_CORNER=$* TOP_TIMING_VIEW=1 $(PNR_RUN) flow/top/views.tcl > $(TOP_VIEWS)/$*.log 2>&1 \
	    || { tail -30 $(TOP_VIEWS)/$*.log; exit 1; }

$(TOP_VIEWS)/scache.lef: $(TOP_VIEWS)/scache_SS.lib

# Views of the top after the ECO, one session a corner, from the ECO's database and SPEF
ECO_TOP_VIEWS := build/scache_eco/views
.PHONY: views-top-eco signoff-bank-eco signoff-top-eco own-eco-checks
views-top-eco: $(ECO_TOP_VIEWS)/scache.lef $(foreach corner,SS TT FF,$(ECO_TOP_VIEWS)/scache_$(corner).lib)

$(ECO_TOP_VIEWS)/scache_%.lib: build/scache_eco/final.def flow/top/views.tcl
	mkdir -p $(ECO_TOP_VIEWS)
	$(TOP_ENV) TOP_BUILD=build/scache_eco BANK_VIEWS=build/scache_eco/bank TOP_CORNER=$* TOP_TIMING_VIEW=1 \
	    $(PNR_RUN) flow/top/views.tcl > $(ECO_TOP_VIEWS)/$*.log 2>&1 || { tail -30 $(ECO_TOP_VIEWS)/$*.log; exit 1; }

$(ECO_TOP_VIEWS)/scache.lef: $(ECO_TOP_VIEWS)/scache_SS.lib

# Hand-off views of both levels for chip integration, before and after the kit-update ECO: GDS, LEF, Liberty
# by corner, netlist, SPEF and SDC, with the ECO's scripts beside them
HANDOFF := build/handoff
handoff_level = mkdir -p $(2) && cp $(1)/final.gds $(2)/$(3).gds && cp $(1)/final.v $(2)/$(3).v && \
    cp $(1)/final.spef $(2)/$(3).spef && cp $(4)/$(3).lef $(4)/$(3)_*.lib $(5) $(2)/

handoff: gds-bank views-bank gds-top views-top eco-bank eco-top views-top-eco
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(call handoff_level,$(BANK),$(HANDOFF)/frozen/scache_bank,scache_bank,$(BANK)/abstract,$(BANK_SDC))
	$(call handoff_level,build/scache,$(HANDOFF)/frozen/scache,scache,$(TOP_VIEWS),constraints/scache.sdc)
	$(call handoff_level,build/scache_bank_eco,$(HANDOFF)/eco/scache_bank,scache_bank,build/scache_bank_eco/abstract,$(BANK_SDC))
	$(call handoff_level,build/scache_eco,$(HANDOFF)/eco/scache,scache,$(ECO_TOP_VIEWS),constraints/scache.sdc)
	mkdir -p $(HANDOFF)/eco/scripts
	cp -r flow/eco $(HANDOFF)/eco/scripts/
	cp scripts/kit_update.py scripts/eco_checks.py signoff/scache_bank_eco.toml signoff/scache_eco.toml $(HANDOFF)/eco/scripts/
	cp build/kit_update/banned_masters.txt $(HANDOFF)/eco/
	ls -l $(HANDOFF)/*/*

# Sign-off of each level after the ECO, and the project's own checks on the ECO'd levels
signoff-bank-eco: eco-bank
	signoff run signoff/scache_bank_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-eco: eco-top
	signoff run signoff/scache_eco.toml -j $(THREADS) $(SIGNOFF_RECORD)

own-eco-checks:
	@failed=""; \
	for check in own-eco-banned own-eco-fixed own-eco-changes eq-eco-bank eq-eco-top; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory own-checks OWN=build/own_eco OWN_BANK=build/scache_bank_eco OWN_TOP=build/scache_eco \
	    || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO: all passed"

# The release bars on the final configurations, the two levels after the ECO, on the layouts that make signoff
# built. Nothing may stand open there, so a pending item fails. The two run one after the other for memory, and
# the top's run still reads the bank's report of make signoff.
RELEASE_OUT := build/signoff/release
.PHONY: release
release:
	status=0; \
	signoff run signoff/scache_bank_eco.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/scache_bank_eco || status=1; \
	signoff run signoff/scache_eco.toml --release -j $(THREADS) --out $(RELEASE_OUT)/scache_eco || status=1; \
	exit $$status

# Every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks
own-signoff-checks: check-floorplan-bank check-floorplan-top check-reset-x own-checks eq-mutant-alu eq-mutant-alu-fault

# A failing sign-off of one level does not stop the others; the target fails at the end if any step failed.
# Steps that need different layouts run side by side, two or three at a time. The two sign-offs of the top
# need about 30 GB each, so they never run together, and neither runs beside a bank sign-off.
signoff:
	$(MAKE) bank
	status=0; \
	$(MAKE) -k -j 3 --output-sync=target signoff-bank top eco-bank || status=1; \
	$(MAKE) -k -j 2 --output-sync=target signoff-top eco-top || status=1; \
	$(MAKE) -k -j 2 --output-sync=target signoff-bank-eco own-signoff-checks || status=1; \
	$(MAKE) -k -j 2 --output-sync=target signoff-top-eco views-top-eco || status=1; \
	$(MAKE) own-eco-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
