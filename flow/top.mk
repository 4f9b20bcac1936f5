# rf_top: synthesis with the slices as black boxes, floorplan, placement

TOP := $(BUILD)/top
TOP_TARGETS := top-place

# Slice abstract from the slice flow
SLICE_LEF ?= $(SLICE)/rf_slice.lef
SLICE_LIB ?= $(SLICE)/rf_slice_slow.lib

TOP_FILES ?= rtl/rf_pkg.sv $(filter-out rtl/rf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_MACROS := fakeram_256x64 fakeregfile_128x64
TOP_SDC := constraints/rf_top_func.sdc

# Floorplan settings (um)
TOP_CHANNEL ?= 6.9
TOP_EDGE ?= 4.3
TOP_CORE_MARGIN ?= 1.08
TOP_SPINE ?= 45.36
TOP_SPINE_GAP ?= 1.08
TOP_PIN_KEEPOUT ?= 4.0
TOP_MACRO_LIFT ?= 0
TOP_MACRO_HALO ?= 2.0
TOP_BOUND_X ?= 12.096
TOP_WEST_PINS ?= 2-44
TOP_INGRESS_PATTERN ?= quarter\D*([0-3]).*bank\D*([01])
TOP_REORDER_PATTERN ?= reorder
TOP_BOUND_PATTERN ?= bound

# Placement and scan settings
TOP_DENSITY ?= 0.55
TOP_MAX_FANOUT ?= 24
TOP_SCAN_COLUMN ?= 10
TOP_SCAN_CHAINS ?= clk {0 1 2 3} reg_clk {4}
TOP_SYNC_STAGE ?= (^|[./])stage[0-9]+([.$$\[]|$$)
TOP_OUTPUT_REGISTERS ?= out_data* out_valid in_ready

TOP_ENV = KIT=$(KIT) FLOW=flow OUT=$(TOP) THREADS=$(THREADS) MACROS="$(TOP_MACROS)" SDC=$(TOP_SDC) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) NETLIST=$(TOP)/rf_top.v

.PHONY: top-synth top-floorplan top-place top-pin-order
top-synth: $(TOP)/rf_top.v
top-floorplan: $(TOP)/floorplan.odb $(TOP)/floorplan.png
top-place: $(TOP)/place.odb $(TOP)/place.png
top-pin-order: $(TOP)/pins.txt

# Synthesis
$(TOP)/sources.sum: FORCE
	@mkdir -p $(TOP)
	@printf '%s\n' $(TOP_FILES) > $(TOP)/files.f
	$(call update_sum,$(TOP)/files.f $(TOP_FILES) $(SLICE_LIB))

$(TOP)/rf_top.v: $(TOP)/sources.sum $(KIT).sum tools/synth.tcl $(TOP_SDC)
	$(SYNTHESIZE) -top rf_top -files $(TOP)/files.f -kit $(KIT) -sdc $(TOP_SDC) \
	  -blackbox rf_slice -extra_lib $(KIT)/lib/fakeregfile_128x64.lib -extra_lib $(SLICE_LIB) \
	  -threads $(THREADS) -out $@.new -stat $(TOP)/synth_cells.rpt > $(TOP)/synth.log 2>&1 \
	  || (tail -20 $(TOP)/synth.log; rm -f $@.new; exit 1)
	python3 scripts/check_withdrawn.py $@.new
	mv $@.new $@
	@grep -E "FLOW-040|cells |worst slack" $(TOP)/synth.log

$(TOP)/rf_top.v.sum: $(TOP)/rf_top.v
	$(call update_sum,$<)

# Outline from the slice abstract, and the south-edge pin order on it
$(TOP)/slice_lef.sum: FORCE
	@mkdir -p $(TOP)
	$(call update_sum,$(SLICE_LEF) $(SLICE_LIB))

$(TOP)/outline.json: $(TOP)/slice_lef.sum $(KIT).sum flow/top/outline.py
	python3 flow/top/outline.py --slice-lef $(SLICE_LEF) --ram-lef $(KIT)/lef/fakeram_256x64.lef \
	  --channel $(TOP_CHANNEL) --edge $(TOP_EDGE) --core-margin $(TOP_CORE_MARGIN) --spine $(TOP_SPINE) \
	  --pin-keepout $(TOP_PIN_KEEPOUT) --json $@ --tcl $(TOP)/outline.tcl

$(TOP)/pins.txt: $(TOP)/outline.json scripts/pin_order.py
	python3 scripts/pin_order.py --outline $< --pins $@ --doc doc/pin_order.rst

# Floorplan, power grid and scan swap
$(TOP)/floorplan.odb: $(TOP)/rf_top.v.sum $(TOP)/slice_lef.sum $(TOP)/outline.json $(TOP)/pins.txt \
  flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/setup.tcl flow/top/rc.tcl flow/common/setup.tcl \
  flow/common/scan_swap.tcl $(TOP_SDC)
	$(TOP_ENV) TOP_OUTLINE=$(TOP)/outline.tcl TOP_PIN_ORDER=$(TOP)/pins.txt TOP_SPINE_GAP=$(TOP_SPINE_GAP) \
	  TOP_MACRO_LIFT=$(TOP_MACRO_LIFT) TOP_MACRO_HALO=$(TOP_MACRO_HALO) TOP_BOUND_X=$(TOP_BOUND_X) \
	  TOP_WEST_PINS=$(TOP_WEST_PINS) TOP_INGRESS_PATTERN='$(TOP_INGRESS_PATTERN)' \
	  TOP_REORDER_PATTERN='$(TOP_REORDER_PATTERN)' TOP_BOUND_PATTERN='$(TOP_BOUND_PATTERN)' \
	  $(LAYOUT) $(TOP)/floorplan.log flow/top/floorplan.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(TOP)/floorplan.def

# Placement, scan stitch and the placed timing reports
$(TOP)/place.odb: $(TOP)/floorplan.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/port_registers.tcl flow/top/port_paths.tcl \
  flow/common/report.tcl
	$(TOP_ENV) STAGE=place TOP_DENSITY=$(TOP_DENSITY) TOP_MAX_FANOUT=$(TOP_MAX_FANOUT) \
	  TOP_SCAN_COLUMN=$(TOP_SCAN_COLUMN) TOP_SCAN_CHAINS='$(TOP_SCAN_CHAINS)' TOP_SYNC_STAGE='$(TOP_SYNC_STAGE)' \
	  TOP_OUTPUT_REGISTERS='$(TOP_OUTPUT_REGISTERS)' $(LAYOUT) $(TOP)/place.log flow/top/place.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(TOP)/place.def
	@cat $(TOP)/place_summary.rpt

# Pictures from each stage's DEF
$(TOP)/%.png: $(TOP)/%.odb flow/top/image.tcl
	KIT=$(KIT) MACROS="$(TOP_MACROS)" SLICE_LEF=$(SLICE_LEF) DEF=$(TOP)/$*.def PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP)/$*.png.log 2>&1
