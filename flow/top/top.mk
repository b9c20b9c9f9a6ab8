# Top level scache, with the eight banks as hardened blocks

TOP_OUT := build/scache
BANK_VIEWS ?= build/scache_bank/abstract
TOP_SOURCES = $(filter-out rtl/scache_bank%.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/scache.sdc
TOP_FLOW := flow/top
TOP_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl

# The bank's RTL declares the box for synthesis. Its timing view joins once the bank flow has written it.
TOP_BOXES = $(wildcard rtl/scache_bank.sv)
TOP_BANK_LIB = $(wildcard $(BANK_VIEWS)/scache_bank_SS.lib)

TOP_ENV = FLOW_COMMON=flow/common TOP_FLOW=$(TOP_FLOW) TOP_BUILD=$(TOP_OUT) BANK_VIEWS=$(BANK_VIEWS) \
	TOP_THREADS=$(THREADS) TOP_NETLIST=$(TOP_OUT)/synth.v TOP_SDC=$(TOP_SDC)

.PHONY: top synth-top floorplan-top place-top image-top

top: place-top image-top

synth-top: $(TOP_OUT)/synth.v
floorplan-top: $(TOP_OUT)/floorplan.odb
place-top: $(TOP_OUT)/placed.def
image-top: runs/scache_placed.png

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

# The picture is drawn at 0.15 um a pixel, where cells show, and scaled down.
runs/scache_placed.png: $(TOP_OUT)/placed.def $(BANK_VIEWS)/scache_bank.lef flow/common/kit.tcl $(TOP_FLOW)/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_COMMON=flow/common BANK_VIEWS=$(BANK_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$(TOP_OUT)/placed_full.png \
	    openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/picture.log 2>&1 \
	    || { tail -30 $(TOP_OUT)/picture.log; exit 1; }
	convert $(TOP_OUT)/placed_full.png -resize 800x $@
	test -s $@ && test $$(stat -c %s $@) -lt 300000
