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

# Bank
BANK := build/scache_bank
BANK_RTL ?= $(wildcard rtl/scache_bank*.sv)
BANK_SOURCES = $(BANK_RTL) rtl/scache_clock_gate.sv rtl/scache_data_ram.sv rtl/scache_dirty_ram.sv
BANK_SDC := constraints/scache_bank.sdc
BANK_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/options.tcl
BANK_ENV = BANK_OUT=$(BANK) BANK_NETLIST=$(BANK)/synth.v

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

$(BANK)/floorplan.odb: $(BANK)/synth.v flow/bank/floorplan.tcl $(BANK_COMMON) $(BANK_SDC)
	$(BANK_ENV) $(PNR_RUN) flow/bank/floorplan.tcl > $(BANK)/floorplan.log 2>&1 || { tail -30 $(BANK)/floorplan.log; exit 1; }
	grep -E "^(floorplan|macros|supplies|scan|check_setup):" $(BANK)/floorplan.log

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

$(BANK)/routed.odb: $(BANK)/groute.odb flow/bank/route.tcl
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
signoff-bank: $(BANK)/final.gds
	signoff run signoff/scache_bank.toml -j $(SIGNOFF_JOBS)

# Equivalence of the placed netlist, scan stitched, with the RTL in functional operation
eq-bank: $(BANK)/placed.def
	@$(call equivalence,scache_bank,$(realpath build)/scache_bank/eqcheck,$(BANK)/placed.v,$(BANK)/synth/hints,$(wildcard $(BANK_SNAPSHOT)/*.sv),scan_out,{scan_en: 0})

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

# Hand-off views of both levels for chip integration: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
HANDOFF := build/handoff
handoff: gds-bank views-bank gds-top views-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/scache_bank $(HANDOFF)/scache
	cp $(BANK)/final.gds $(BANK)/final.v $(BANK)/final.spef $(HANDOFF)/scache_bank/
	cp $(BANK)/abstract/scache_bank.lef $(BANK)/abstract/scache_bank_*.lib $(BANK_SDC) $(HANDOFF)/scache_bank/
	cp build/scache/final.gds build/scache/final.v build/scache/final.spef $(HANDOFF)/scache/
	cp $(TOP_VIEWS)/scache.lef $(TOP_VIEWS)/scache_*.lib constraints/scache.sdc $(HANDOFF)/scache/
	cd $(HANDOFF) && for level in scache_bank scache; do \
	    mv $$level/final.gds $$level/$$level.gds; mv $$level/final.v $$level/$$level.v; mv $$level/final.spef $$level/$$level.spef; \
	done
	ls -l $(HANDOFF)/*

# Every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks
own-signoff-checks: check-floorplan-bank check-floorplan-top check-reset-x own-checks

# A failing sign-off of one level does not stop the others; the target fails at the end if any step failed.
signoff:
	$(MAKE) bank
	status=0; \
	$(MAKE) signoff-bank || status=1; \
	$(MAKE) top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k own-signoff-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
