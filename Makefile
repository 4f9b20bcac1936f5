# niteroi-rf build: kit copy, slice and top flows

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
KIT := $(BUILD)/kit
THREADS ?= 4
# Predicates a pass (6 to 20), RF_PREDICATES in rtl/rf_pkg.sv, which both
# levels read. The slice's build records it, and the top refuses a slice
# built at another value.
PREDICATES := $(shell sed -n 's/^`define RF_PREDICATES \([0-9]*\).*/\1/p' rtl/rf_pkg.sv)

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
# The slice's own sources, as its design file lists them, so that a change
# to the top's RTL leaves the hardened slice alone
SLICE_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rf_slice.json"))["files"]))')
SLICE_MACROS := fakeram_256x64
SLICE_VIEWS := $(SLICE)/rf_slice_slow.lib $(SLICE)/rf_slice_fast.lib $(SLICE)/rf_slice_typical.lib
SLICE_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT)/lef/fakeram_256x64.lef
SLICE_CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
CORNER_slow := SS
CORNER_fast := FF
CORNER_typical := TT
# Layout stages time slow and fast together, with the scan enable free so
# that the shift paths get their hold repair.
SLICE_ENV = KIT=$(KIT) FLOW=flow OUT=$(SLICE) THREADS=$(THREADS) MACROS="$(SLICE_MACROS)" \
	SDC=constraints/rf_slice_func.sdc NETLIST=$(SLICE)/rf_slice.v LAYOUT_HOOKS=$(LAYOUT_HOOKS)
SLICE_STAGE_ENV = $(SLICE_ENV) CORNERS="slow fast" SCAN_FREE=1

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds slice-views slice
slice-synth: $(SLICE)/rf_slice.v
slice-floorplan: $(SLICE)/scan.odb
slice-place: $(SLICE)/place.odb $(SLICE)/place.png
slice-cts: $(SLICE)/cts.odb $(SLICE)/cts.png
slice-route: $(SLICE)/route.odb $(SLICE)/route.png $(SLICE)/route_func_timing.rpt $(SLICE)/route_shift_timing.rpt
slice-gds: $(SLICE)/rf_slice.gds
slice-views: $(SLICE_VIEWS) $(SLICE)/rf_slice.lef

# Synthesis takes the parameters that the RTL gives.
$(SLICE)/sources.sum: FORCE
	@mkdir -p $(SLICE)
	@printf '%s\n' $(SLICE_FILES) > $(SLICE)/files.f
	@echo PREDICATES=$(PREDICATES) > $(SLICE)/parameters.new
	@if cmp -s $(SLICE)/parameters.new $(SLICE)/parameters.txt; then rm $(SLICE)/parameters.new; \
	  else mv $(SLICE)/parameters.new $(SLICE)/parameters.txt; fi
	$(call update_sum,$(SLICE)/files.f $(SLICE)/parameters.txt $(SLICE_FILES))

$(SLICE)/rf_slice.v: $(SLICE)/sources.sum $(KIT).sum tools/synth.tcl constraints/rf_slice_func.sdc
	$(SYNTHESIZE) -top rf_slice -files $(SLICE)/files.f -kit $(KIT) \
	  -sdc constraints/rf_slice_func.sdc -effort high -threads $(THREADS) \
	  -out $@.new -stat $(SLICE)/synth_cells.rpt > $(SLICE)/synth.log 2>&1 || (tail -20 $(SLICE)/synth.log; rm -f $@.new; exit 1)
	python3 scripts/check_withdrawn.py $@.new
	cp $(SLICE)/parameters.txt $(SLICE)/rf_slice.parameters
	mv $@.new $@
	@grep -E "FLOW-040|cells |worst slack" $(SLICE)/synth.log

$(SLICE)/rf_slice.v.sum: $(SLICE)/rf_slice.v
	$(call update_sum,$<)

# Outline for the top's aspect ratio, then the pin row on its south edge
$(SLICE)/outline.json: $(SLICE)/rf_slice.v.sum $(KIT).sum flow/slice/outline.py
	python3 flow/slice/outline.py --netlist $(SLICE)/rf_slice.v $(addprefix --lef ,$(SLICE_LEFS)) \
	  --json $@ --tcl $(SLICE)/outline.tcl

$(SLICE)/pins.tcl: $(SLICE)/outline.json flow/slice/pins.py
	python3 flow/slice/pins.py --netlist $(SLICE)/rf_slice.v --outline $< --out $@

$(SLICE)/floorplan.odb: $(SLICE)/outline.json $(SLICE)/pins.tcl flow/slice/floorplan.tcl flow/common/setup.tcl constraints/rf_slice_func.sdc
	$(SLICE_ENV) $(LAYOUT) $(SLICE)/floorplan.log flow/slice/floorplan.tcl > /dev/null

$(SLICE)/pdn.odb: $(SLICE)/floorplan.odb flow/slice/pdn.tcl
	$(SLICE_ENV) $(LAYOUT) $(SLICE)/pdn.log flow/slice/pdn.tcl > /dev/null

$(SLICE)/scan.odb: $(SLICE)/pdn.odb flow/slice/scan.tcl flow/common/scan_swap.tcl
	$(SLICE_ENV) $(LAYOUT) $(SLICE)/scan.log flow/slice/scan.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/scan.def

$(SLICE)/place.odb: $(SLICE)/scan.odb flow/slice/place.tcl flow/common/scan_stitch.tcl flow/common/report.tcl $(LAYOUT_HOOKS)
	$(SLICE_STAGE_ENV) STAGE=place $(LAYOUT) $(SLICE)/place.log flow/slice/place.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/place.def

$(SLICE)/cts.odb: $(SLICE)/place.odb flow/slice/cts.tcl flow/common/report.tcl $(LAYOUT_HOOKS)
	$(SLICE_STAGE_ENV) STAGE=cts $(LAYOUT) $(SLICE)/cts.log flow/slice/cts.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/cts.def

$(SLICE)/route.odb: $(SLICE)/cts.odb flow/slice/route.tcl flow/common/report.tcl $(LAYOUT_HOOKS)
	$(SLICE_STAGE_ENV) STAGE=route $(LAYOUT) $(SLICE)/route.log flow/slice/route.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(SLICE)/route.def
	@cat $(SLICE)/route_summary.rpt
	@awk '$$1 == "slvt_pct" && $$2 > 32 { print "SLVT share " $$2 "% is over 32%"; bad = 1 } END { exit bad }' \
	  $(SLICE)/route_summary.rpt || (rm -f $@; exit 1)

# Routed timing in each mode at both corners, on the same trees
$(SLICE)/route_%_timing.rpt: $(SLICE)/route.odb flow/slice/timing.tcl constraints/rf_slice_%.sdc
	$(SLICE_ENV) CORNERS="slow fast" MODE=$* MODE_SDC=constraints/rf_slice_$*.sdc \
	  $(LAYOUT) $(SLICE)/route_$*_timing.log flow/slice/timing.tcl > /dev/null

# GDS: the routed DEF merged with the kit's cell layouts
$(SLICE)/rf_slice.gds: $(SLICE)/route.odb flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech=$(KIT)/klayout/asap7.lyt -rd def=$(SLICE)/route.def \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x.lef $(SLICE_LEFS)" -rd cells="$(SLICE_CELL_GDS)" \
	  -rd top=rf_slice -rd out=$(SLICE)/rf_slice.new.gds > $(SLICE)/gds.log 2>&1 || (tail -20 $(SLICE)/gds.log; rm -f $(SLICE)/rf_slice.new.gds; exit 1)
	mv $(SLICE)/rf_slice.new.gds $@
	@grep "gds.py" $(SLICE)/gds.log

# One session a corner: with several loaded, every view would get the slow
# corner's clock to output.
$(SLICE)/rf_slice_%.lib: $(SLICE)/route.odb flow/slice/views.tcl
	$(SLICE_ENV) CORNER=$(CORNER_$*) VIEW=$* $(LAYOUT) $(SLICE)/views_$*.log flow/slice/views.tcl > /dev/null

$(SLICE)/rf_slice.lef $(SLICE)/rf_slice_final.v: $(SLICE)/rf_slice_slow.lib
	python3 scripts/check_withdrawn.py $(SLICE)/rf_slice_final.v

$(SLICE)/%.png: $(SLICE)/%.odb flow/common/picture.tcl
	DEF=$(SLICE)/$*.def PNG=$@ KIT=$(KIT) MACROS="$(SLICE_MACROS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE)/$*.png.log 2>&1

slice: slice-route slice-gds slice-views

# Top level
-include flow/top.mk

.PHONY: all
all: kit slice $(TOP_TARGETS)

# Views, databases and checks for the chip
include handoff.mk

# Continuous integration and project checks
include ci.mk

# Whole sign-off of both levels
include signoff.mk

# Rows a cycle on the throughput workloads, outside CI and sign-off
include throughput.mk
