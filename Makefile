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

# Bank
BANK := build/scache_bank
BANK_RTL ?= $(wildcard rtl/scache_bank*.sv)
BANK_SOURCES = $(BANK_RTL) rtl/scache_clock_gate.sv rtl/scache_data_ram.sv rtl/scache_dirty_ram.sv
BANK_SDC := constraints/scache_bank.sdc
BANK_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl
BANK_ENV = BANK_OUT=$(BANK) BANK_NETLIST=$(BANK)/synth.v

.PHONY: bank synth-bank floorplan-bank place-bank groute-bank abstract-bank image-bank ci-bank eq-bank early-bank

bank: place-bank groute-bank abstract-bank image-bank

ci-bank: place-bank

synth-bank: $(BANK)/synth.v
floorplan-bank: $(BANK)/floorplan.odb
place-bank: $(BANK)/placed.def
groute-bank: $(BANK)/reports/groute.rpt
abstract-bank: $(BANK)/abstract/scache_bank.lef $(foreach corner,SS TT FF,$(BANK)/abstract/scache_bank_$(corner).lib)
image-bank: runs/scache_bank_placed.png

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

$(BANK)/reports/groute.rpt: $(BANK)/placed.def flow/bank/groute.tcl
	$(BANK_ENV) $(PNR_RUN) flow/bank/groute.tcl > $(BANK)/groute.log 2>&1 || { tail -30 $(BANK)/groute.log; exit 1; }
	cat $@

# One session a corner, so that each view has its own corner's delays alone.
$(BANK)/abstract/scache_bank_%.lib: $(BANK)/placed.def flow/bank/abstract.tcl
	mkdir -p $(BANK)/abstract
	$(BANK_ENV) BANK_CORNER=$* BANK_TIMING_VIEW=1 $(PNR_RUN) flow/bank/abstract.tcl > $(BANK)/abstract/$*.log 2>&1 \
	    || { tail -30 $(BANK)/abstract/$*.log; exit 1; }

$(BANK)/abstract/scache_bank.lef: $(BANK)/abstract/scache_bank_SS.lib

runs/scache_bank_placed.png: $(BANK)/placed.def flow/bank/image.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_splash -exit flow/bank/image.tcl > $(BANK)/image.log 2>&1 \
	    || { tail -30 $(BANK)/image.log; exit 1; }
	test -s $@ && test $$(stat -c %s $@) -lt 300000

# Equivalence of the placed netlist, scan stitched, with the RTL in functional operation
eq-bank: $(BANK)/placed.def
	@$(call equivalence,scache_bank,$(realpath build)/scache_bank/eqcheck,$(BANK)/placed.v,$(BANK)/synth/hints,$(wildcard $(BANK_SNAPSHOT)/*.sv),scan_out,{scan_en: 0})

early-bank: $(BANK)/placed.def
	signoff run signoff/scache_bank.toml --early $(BANK)/placed.def

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh
