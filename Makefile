# niteroi-rf build: kit copy, slice and top flows

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
KIT := $(BUILD)/kit
PREDICATES ?= 16
THREADS ?= 4

include tools/tools.mk

FORCE:

# Content stamp: the .sum file changes only when the content does, so that a
# stage is redone only when one of its inputs really changed.
define update_sum
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit copy

.PHONY: kit
kit: $(KIT)/manifest.json

$(KIT)/manifest.json: flow/setup_kit.py
	python3 flow/setup_kit.py --out $(KIT)

$(KIT).sum: $(KIT)/manifest.json
	$(call update_sum,$<)

# Slice

SLICE := $(BUILD)/slice
SLICE_FILES ?= rtl/rf_pkg.sv $(filter-out rtl/rf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_MACROS := fakeram_256x64
SLICE_VIEWS := $(SLICE)/rf_slice_slow.lib $(SLICE)/rf_slice_fast.lib $(SLICE)/rf_slice_typical.lib
CORNER_slow := SS
CORNER_fast := FF
CORNER_typical := TT
SLICE_ENV = KIT=$(KIT) FLOW=flow OUT=$(SLICE) THREADS=$(THREADS) MACROS="$(SLICE_MACROS)" \
	SDC=constraints/rf_slice_func.sdc NETLIST=$(SLICE)/rf_slice.v

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-views slice
slice-synth: $(SLICE)/rf_slice.v
slice-floorplan: $(SLICE)/scan.odb
slice-place: $(SLICE)/place.odb $(SLICE)/place.png
slice-cts: $(SLICE)/cts.odb $(SLICE)/cts.png
slice-route: $(SLICE)/route.odb $(SLICE)/route.png
slice-views: $(SLICE_VIEWS) $(SLICE)/rf_slice.lef

$(SLICE)/sources.sum: FORCE
	@mkdir -p $(SLICE)
	@printf '%s\n' $(SLICE_FILES) > $(SLICE)/files.f
	@echo PREDICATES=$(PREDICATES) > $(SLICE)/parameters
	$(call update_sum,$(SLICE)/files.f $(SLICE)/parameters $(SLICE_FILES))

$(SLICE)/rf_slice.v: $(SLICE)/sources.sum $(KIT).sum tools/synth.tcl constraints/rf_slice_func.sdc
	$(SYNTHESIZE) -top rf_slice -files $(SLICE)/files.f -kit $(KIT) \
	  -sdc constraints/rf_slice_func.sdc -param PREDICATES=$(PREDICATES) -threads $(THREADS) \
	  -out $@.new -stat $(SLICE)/synth_cells.rpt > $(SLICE)/synth.log 2>&1 || (tail -20 $(SLICE)/synth.log; rm -f $@.new; exit 1)
	python3 scripts/check_withdrawn.py $@.new
	mv $@.new $@
	@grep -E "FLOW-040|cells |worst slack" $(SLICE)/synth.log

$(SLICE)/rf_slice.v.sum: $(SLICE)/rf_slice.v
	$(call update_sum,$<)

$(SLICE)/pins.tcl: $(SLICE)/rf_slice.v.sum flow/slice/pins.py
	python3 flow/slice/pins.py --netlist $(SLICE)/rf_slice.v --width 100.008 --out $@

$(SLICE)/floorplan.odb: $(SLICE)/rf_slice.v.sum $(SLICE)/pins.tcl flow/slice/floorplan.tcl flow/common/setup.tcl constraints/rf_slice_func.sdc
	$(SLICE_ENV) $(LAYOUT) $(SLICE)/floorplan.log flow/slice/floorplan.tcl > /dev/null

$(SLICE)/pdn.odb: $(SLICE)/floorplan.odb flow/slice/pdn.tcl
	$(SLICE_ENV) $(LAYOUT) $(SLICE)/pdn.log flow/slice/pdn.tcl > /dev/null

$(SLICE)/scan.odb: $(SLICE)/pdn.odb flow/slice/scan.tcl flow/common/scan_swap.tcl
	$(SLICE_ENV) $(LAYOUT) $(SLICE)/scan.log flow/slice/scan.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/scan.def

$(SLICE)/place.odb: $(SLICE)/scan.odb flow/slice/place.tcl flow/common/scan_stitch.tcl flow/common/report.tcl
	$(SLICE_ENV) STAGE=place $(LAYOUT) $(SLICE)/place.log flow/slice/place.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/place.def

$(SLICE)/cts.odb: $(SLICE)/place.odb flow/slice/cts.tcl flow/common/report.tcl
	$(SLICE_ENV) STAGE=cts $(LAYOUT) $(SLICE)/cts.log flow/slice/cts.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/cts.def

$(SLICE)/route.odb: $(SLICE)/cts.odb flow/slice/route.tcl flow/common/report.tcl
	$(SLICE_ENV) STAGE=route $(LAYOUT) $(SLICE)/route.log flow/slice/route.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/route.def

# One session a corner: with several loaded, every view would get the slow
# corner's clock to output.
$(SLICE)/rf_slice_%.lib: $(SLICE)/route.odb flow/slice/views.tcl
	$(SLICE_ENV) CORNER=$(CORNER_$*) VIEW=$* $(LAYOUT) $(SLICE)/views_$*.log flow/slice/views.tcl > /dev/null

$(SLICE)/rf_slice.lef $(SLICE)/rf_slice_final.v: $(SLICE)/rf_slice_slow.lib
	python3 scripts/check_withdrawn.py $(SLICE)/rf_slice_final.v

$(SLICE)/%.png: $(SLICE)/%.odb flow/common/picture.tcl
	DEF=$(SLICE)/$*.def PNG=$@ KIT=$(KIT) MACROS="$(SLICE_MACROS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE)/$*.png.log 2>&1

slice: slice-views

# Top level
-include flow/top.mk

.PHONY: all
all: kit slice $(TOP_TARGETS)
