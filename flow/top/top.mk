# Top level scache, with the eight banks as hardened blocks

TOP_OUT := build/scache

# The bank's release
# The bank's views and GDS are copied once into build/scache/bank, and every stage of the top and its
# sign-off read that copy. The bank's pins move between its runs (req_ready by 5.3 um in one), so a bank
# run in the middle of the top's flow left the top routed to one LEF and streamed with another GDS.
# make bank-release-top takes a new copy; the bank is built through its own targets only where its files
# are missing.
BANK_BUILD := build/scache_bank
BANK_VIEWS := $(TOP_OUT)/bank
BANK_GDS := $(BANK_VIEWS)/scache_bank.gds
BANK_RELEASE = $(BANK_BUILD)/abstract/scache_bank.lef $(foreach corner,SS TT FF,$(BANK_BUILD)/abstract/scache_bank_$(corner).lib) \
    $(BANK_BUILD)/final.gds
TOP_SOURCES = $(filter-out rtl/scache_bank%.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/scache.sdc
TOP_FLOW := flow/top
TOP_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/options.tcl \
	$(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl \
	$(LAYOUT_HOOKS)

# The bank's RTL declares the box for synthesis, and its slow timing view gives synthesis the bank's pin
# timing. The view is a prerequisite, so that a build from nothing makes the bank's release before it
# synthesizes the top: a netlist synthesized without it differed from one synthesized with it.
TOP_BOXES = $(wildcard rtl/scache_bank.sv)
TOP_BANK_LIB = $(BANK_VIEWS)/scache_bank_SS.lib

TOP_ENV = FLOW_COMMON=flow/common TOP_FLOW=$(TOP_FLOW) TOP_BUILD=$(TOP_OUT) BANK_VIEWS=$(BANK_VIEWS) \
	TOP_THREADS=$(THREADS) TOP_NETLIST=$(TOP_OUT)/synth.v TOP_SDC=$(TOP_SDC) PNR_HOOKS=$(LAYOUT_HOOKS)

.PHONY: top synth-top floorplan-top place-top cts-top route-top final-top gds-top image-top signoff-top \
        bank-release-top

top: gds-top image-top

synth-top: $(TOP_OUT)/synth.v
floorplan-top: $(TOP_OUT)/floorplan.odb
place-top: $(TOP_OUT)/placed.def
cts-top: $(TOP_OUT)/cts.odb
route-top: $(TOP_OUT)/routed.odb
final-top: $(TOP_OUT)/final.def
gds-top: $(TOP_OUT)/final.gds
image-top: runs/scache_placed.png runs/scache_routed.png

bank-release-top:
	@test -z "$(filter-out $(wildcard $(BANK_RELEASE)),$(BANK_RELEASE))" || $(MAKE) --no-print-directory views-bank gds-bank
	rm -rf $(BANK_VIEWS) && mkdir -p $(BANK_VIEWS)
	cp $(filter-out %.gds,$(BANK_RELEASE)) $(BANK_VIEWS)/
	cp $(BANK_BUILD)/final.gds $(BANK_GDS)
	md5sum $(BANK_VIEWS)/*

# One grouped rule, so that a parallel make copies the release once: with a rule a file, three copies started
# together and one failed on a file that another had just written.
$(BANK_VIEWS)/scache_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/scache_bank_$(corner).lib) $(BANK_GDS) &:
	$(MAKE) --no-print-directory bank-release-top

$(TOP_OUT)/synth.v: $(TOP_SOURCES) $(TOP_BOXES) $(TOP_SDC) $(TOP_BANK_LIB) tools/synth.tcl
	@test -n "$(TOP_BOXES)" || { echo "synth-top: no rtl/scache_bank.sv to declare the bank"; exit 1; }
	$(call synthesize,scache,$(TOP_OUT)/synth,$(TOP_SDC),$(TOP_SOURCES) $(TOP_BOXES),scache_bank,$(TOP_BANK_LIB))
	cp $(TOP_OUT)/synth/cells.txt $(TOP_OUT)/synth_cells.txt
	cp $(TOP_OUT)/synth/synth.v $@
	grep -E "cells$$|Chip area|sequential" $(TOP_OUT)/synth_cells.txt

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/synth.v $(BANK_VIEWS)/scache_bank.lef $(TOP_SDC) $(TOP_COMMON) \
		$(TOP_FLOW)/power_grid.tcl $(TOP_FLOW)/floorplan.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/floorplan.tcl > $(TOP_OUT)/floorplan.log 2>&1 || { tail -30 $(TOP_OUT)/floorplan.log; exit 1; }
	grep -E "^(floorplan|macros|supplies|scan):" $(TOP_OUT)/floorplan.log

$(TOP_OUT)/placed.def: $(TOP_OUT)/floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/place.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/place.tcl > $(TOP_OUT)/place.log 2>&1 || { tail -30 $(TOP_OUT)/place.log; exit 1; }
	grep -E "^(place|macros|supplies|scan|check_setup):" $(TOP_OUT)/place.log

$(TOP_OUT)/cts.odb: $(TOP_OUT)/placed.def $(TOP_COMMON) $(BANK_VIEWS)/scache_bank_FF.lib $(TOP_FLOW)/cts.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/cts.tcl > $(TOP_OUT)/cts.log 2>&1 || { tail -30 $(TOP_OUT)/cts.log; exit 1; }
	grep -E "^(cts|scan|macros|supplies):" $(TOP_OUT)/cts.log

$(TOP_OUT)/routed.odb: $(TOP_OUT)/cts.odb $(TOP_COMMON) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock_balance.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/route.tcl > $(TOP_OUT)/route.log 2>&1 || { tail -30 $(TOP_OUT)/route.log; exit 1; }
	grep -E "^route:" $(TOP_OUT)/route.log

$(TOP_OUT)/final.def: $(TOP_OUT)/routed.odb $(TOP_COMMON) $(TOP_FLOW)/finish.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/finish.tcl > $(TOP_OUT)/finish.log 2>&1 || { tail -30 $(TOP_OUT)/finish.log; exit 1; }
	grep -E "^(final|macros|supplies):" $(TOP_OUT)/finish.log

# The GDS holds each bank as a cell of its own, copied from the bank's GDS.
TOP_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef) \
    $(BANK_VIEWS)/scache_bank.lef
TOP_CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
    asap7sc7p5t_28_R_220121a.gds)

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.def $(BANK_GDS) $(TOP_FLOW)/stream.py
	klayout -zz -r $(TOP_FLOW)/stream.py -rd layout_def=$< -rd top=scache -rd gds=$@ -rd lefs="$(TOP_LEFS)" \
	    -rd cells="$(TOP_CELL_GDS)" -rd blocks="scache_bank=$(BANK_GDS)" -rd black_boxes='fake(ram|regfile).*' \
	    > $(TOP_OUT)/stream.log 2>&1 || { tail -30 $(TOP_OUT)/stream.log; exit 1; }
	tail -4 $(TOP_OUT)/stream.log

signoff-top: $(TOP_OUT)/final.gds
	signoff run signoff/scache.toml -j $(THREADS) $(SIGNOFF_RECORD)

# The picture is drawn at 0.15 um a pixel, where cells show, and scaled down.
runs/scache_placed.png: $(TOP_OUT)/placed.def $(BANK_VIEWS)/scache_bank.lef flow/common/kit.tcl $(TOP_FLOW)/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_COMMON=flow/common BANK_VIEWS=$(BANK_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$(TOP_OUT)/placed_full.png \
	    openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/picture.log 2>&1 \
	    || { tail -30 $(TOP_OUT)/picture.log; exit 1; }
	convert $(TOP_OUT)/placed_full.png -resize 800x $@
	test -s $@ && test $$(stat -c %s $@) -lt 300000

# The routed picture shows the signal wires of M4 to M7 over the cells, the grid left out.
runs/scache_routed.png: $(TOP_OUT)/final.def $(BANK_VIEWS)/scache_bank.lef flow/common/kit.tcl $(TOP_FLOW)/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_COMMON=flow/common BANK_VIEWS=$(BANK_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$(TOP_OUT)/routed_full.png \
	    PICTURE_LAYERS="M4 M5 M6 M7" openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/picture_routed.log 2>&1 \
	    || { tail -30 $(TOP_OUT)/picture_routed.log; exit 1; }
	convert $(TOP_OUT)/routed_full.png -resize 800x -colors 64 $@
	test -s $@ && test $$(stat -c %s $@) -lt 300000
