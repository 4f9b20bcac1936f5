# rf_top: synthesis with the slices as black boxes, floorplan, placement,
# clock tree, routing and the merged GDS

TOP := $(BUILD)/top
TOP_TARGETS := top

# Slice views from the slice flow
SLICE_LEF ?= $(SLICE)/rf_slice.lef
SLICE_LIB ?= $(SLICE)/rf_slice_slow.lib
SLICE_TYPICAL_LIB ?= $(SLICE)/rf_slice_typical.lib
SLICE_FAST_LIB ?= $(SLICE)/rf_slice_fast.lib
SLICE_GDS ?= $(SLICE)/rf_slice.gds

TOP_FILES ?= rtl/rf_pkg.sv $(filter-out rtl/rf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_MACROS := fakeram_256x64 fakeregfile_128x64
TOP_SDC := constraints/rf_top_func.sdc

# Floorplan settings (um)
TOP_CHANNEL ?= 6.9
TOP_EDGE ?= 4.3
TOP_CORE_MARGIN ?= 1.08
# The spine holds 12,400 um2 of cells since the dispatch unit parks chunk
# starts and reads long blocks in place; at 0.42 the die grew to 156,500 um2
# against the specification's 154,000.
TOP_SPINE_DENSITY ?= 0.455
TOP_SPINE_GROWTH ?= 0.15
TOP_SPINE_GAP ?= 1.08
TOP_PIN_KEEPOUT ?= 4.0
TOP_MACRO_LIFT ?= 8.1
TOP_MACRO_GAP ?= 6.0
TOP_MACRO_HALO ?= 2.0
# Farthest that a row end beside a spine macro may lie from a strap of
# either rail (a quarter of the 5.4 um strap pitch)
TOP_ROW_END_FEED ?= 1.35
# Gap between an added M6 strap and the regular one beside it (flow/top/pdn.tcl)
TOP_M6_STRAP_GAP ?= 0.2
TOP_BOUND_X ?= 12.096
TOP_WEST_PINS ?= 2-60
TOP_INGRESS_PATTERN ?= u_ingress\D+g_bank\D*([01])\D+g_macro\D*([0-3])
TOP_REORDER_PATTERN ?= u_merge
TOP_BOUND_PATTERN ?= u_bound_server

# Placement and scan settings
TOP_DENSITY_MARGIN ?= 0.12
TOP_MAX_FANOUT ?= 24
# Broadcast nets run from the spine's centre to the far slices, up to 250 um
TOP_MAX_WIRE_LENGTH ?= 100
TOP_SCAN_COLUMN ?= 10
TOP_SCAN_CHAINS ?= clk {0 1 2 3} reg_clk {4}
TOP_SYNC_STAGE ?= (^|[./])stage[0-9]+([.$$\[]|$$)
TOP_PORT_REGISTERS ?= out_data* out_valid in_ready in_data* in_valid out_ready

# Clock tree and routing settings
TOP_MAX_SKEW ?= 25
# Sign-off holds clock-pin slew to 60 ps at the typical corner; the tree is
# built at the slow corner, where slews are larger.
TOP_CLOCK_SINK_SLEW ?= 70
TOP_CLOCK_CLUSTER_DIAMETER ?= 25
TOP_HOLD_MARGIN ?= 5
# Registers clocked apart from the tree's mean (flow/top/cts.tcl): the
# egress and in_ready registers one buffer later, for out_ready's fan-out,
# the page parser's header check one buffer later, for its inputs from the
# ingress port registers, and the slice readies one leaf buffer earlier
TOP_LATE_REGISTERS ?= u_egress.u_port.* u_ingress.in_ready* u_page_parser.check_bad*
TOP_LATE_CELL ?= BUFx6f_ASAP7_75t_SL
TOP_EARLY_REGISTERS ?= u_dispatch.cbo_ready*
TOP_LATE_SRAM_PINS ?= u_bound_server.u_memory.u_macro/rclk
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_TIME_LIMIT ?= 900
TOP_LAYER_ADJUSTMENT ?= 0.1
# Cells moved by the ECO stage on the routed layout, with their reasons
TOP_ECO_CELLS ?= flow/top/eco_cells.txt
# Signal nets of the cells this near a moved cell (um) are routed again too
TOP_ECO_CLEAR ?= 2.0
# Buffers in front of load pins for hold, with their reasons
TOP_ECO_HOLD ?= flow/top/eco_hold.txt
# Hold buffers taken out where setup misses this target (ps) and hold keeps
# this much (ps) without them, at most this many (flow/top/eco_unbuffer.tcl).
# At a target of 10 ps the ECO stage ended at +3.9 ps after its routing and
# repair, and sign-off's own extraction read the egress ready's paths 4 ps
# below the flow's, at -0.25 ps.
TOP_ECO_SETUP_TARGET ?= 25
TOP_ECO_HOLD_SPARE ?= 5
TOP_ECO_UNBUFFER_LIMIT ?= 400

# The final database: the routed layout after the ECO stage. GDS, views,
# flat timing, hand-off and sign-off read it.
TOP_FINAL := $(TOP)/eco

TOP_ENV = KIT=$(KIT) FLOW=flow OUT=$(TOP) THREADS=$(THREADS) MACROS="$(TOP_MACROS)" SDC=$(TOP_SDC) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_TYPICAL_LIB=$(SLICE_TYPICAL_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) NETLIST=$(TOP)/rf_top.v

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-eco top-gds top-pin-order
top-synth: $(TOP)/rf_top.v
top-floorplan: $(TOP)/floorplan.odb $(TOP)/floorplan.png
top-place: $(TOP)/place.odb $(TOP)/place.png
top-cts: $(TOP)/cts.odb $(TOP)/cts.png
top-route: $(TOP)/route.odb $(TOP)/route.png
top-eco: $(TOP_FINAL).odb $(TOP_FINAL).png
top-gds: $(TOP)/rf_top.gds
top-pin-order: $(TOP)/pins.txt
top: top-floorplan top-place top-cts top-route top-eco top-gds

# Synthesis, which reads the slice's slow view
$(TOP)/sources.sum: FORCE $(SLICE_LIB)
	@mkdir -p $(TOP)
	@printf '%s\n' $(TOP_FILES) > $(TOP)/files.f
	@echo PREDICATES=$(PREDICATES) > $(TOP)/parameters.new
	@if cmp -s $(TOP)/parameters.new $(TOP)/parameters.txt; then rm $(TOP)/parameters.new; \
	  else mv $(TOP)/parameters.new $(TOP)/parameters.txt; fi
	$(call update_sum,$(TOP)/files.f $(TOP)/parameters.txt $(TOP_FILES) $(SLICE_LIB))

# The slice views carry no parameter, so the slice build's record of its
# PREDICATES must equal the top's, also where SLICE_LIB names a slice built
# elsewhere.
SLICE_PARAMETERS ?= $(SLICE)/rf_slice.parameters

$(TOP)/rf_top.v: $(TOP)/sources.sum $(KIT).sum tools/synth.tcl $(TOP_SDC)
	@grep -qx 'PREDICATES=$(PREDICATES)' $(SLICE_PARAMETERS) \
	  || (echo "slice built at $$(cat $(SLICE_PARAMETERS)), top at PREDICATES=$(PREDICATES)"; exit 1)
	$(SYNTHESIZE) -top rf_top -files $(TOP)/files.f -kit $(KIT) -sdc $(TOP_SDC) \
	  -blackbox rf_slice -extra_lib $(KIT)/lib/fakeregfile_128x64.lib -extra_lib $(SLICE_LIB) \
	  -threads $(THREADS) -out $@.new -stat $(TOP)/synth_cells.rpt > $(TOP)/synth.log 2>&1 \
	  || (tail -20 $(TOP)/synth.log; rm -f $@.new; exit 1)
	python3 scripts/check_withdrawn.py $@.new
	mv $@.new $@
	@grep -E "FLOW-040|cells |worst slack" $(TOP)/synth.log

$(TOP)/rf_top.v.sum: $(TOP)/rf_top.v
	$(call update_sum,$<)

# Outline from the slice abstract and the top's cell area, and the south-edge
# pin order on it
$(TOP)/slice_lef.sum: FORCE $(SLICE_LEF) $(SLICE_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB)
	@mkdir -p $(TOP)
	$(call update_sum,$(SLICE_LEF) $(SLICE_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB))

$(TOP)/outline.json: $(TOP)/slice_lef.sum $(TOP)/rf_top.v.sum $(KIT).sum flow/top/outline.py
	python3 flow/top/outline.py --slice-lef $(SLICE_LEF) --ram-lef $(KIT)/lef/fakeram_256x64.lef \
	  --file-lef $(KIT)/lef/fakeregfile_128x64.lef --cell-lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --cells $(TOP)/synth_cells.rpt --channel $(TOP_CHANNEL) --edge $(TOP_EDGE) --core-margin $(TOP_CORE_MARGIN) \
	  --spine-density $(TOP_SPINE_DENSITY) --growth $(TOP_SPINE_GROWTH) --macro-lift $(TOP_MACRO_LIFT) \
	  --macro-gap $(TOP_MACRO_GAP) --halo $(TOP_MACRO_HALO) --pin-keepout $(TOP_PIN_KEEPOUT) \
	  --json $@.new --tcl $(TOP)/outline.tcl
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/pins.txt: $(TOP)/outline.json scripts/pin_order.py
	python3 scripts/pin_order.py --outline $< --pins $@ --doc doc/pin_order.rst

# Floorplan, power grid and scan swap
$(TOP)/floorplan.odb: $(TOP)/rf_top.v.sum $(TOP)/slice_lef.sum $(TOP)/outline.json $(TOP)/pins.txt \
  flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/setup.tcl flow/top/rc.tcl flow/common/setup.tcl \
  flow/top/scan_swap.tcl $(TOP_SDC)
	$(TOP_ENV) TOP_OUTLINE=$(TOP)/outline.tcl TOP_PIN_ORDER=$(TOP)/pins.txt TOP_SPINE_GAP=$(TOP_SPINE_GAP) \
	  TOP_MACRO_LIFT=$(TOP_MACRO_LIFT) TOP_MACRO_HALO=$(TOP_MACRO_HALO) TOP_ROW_END_FEED=$(TOP_ROW_END_FEED) TOP_M6_STRAP_GAP=$(TOP_M6_STRAP_GAP) TOP_BOUND_X=$(TOP_BOUND_X) \
	  TOP_WEST_PINS=$(TOP_WEST_PINS) TOP_INGRESS_PATTERN='$(TOP_INGRESS_PATTERN)' \
	  TOP_REORDER_PATTERN='$(TOP_REORDER_PATTERN)' TOP_BOUND_PATTERN='$(TOP_BOUND_PATTERN)' \
	  $(LAYOUT) $(TOP)/floorplan.log flow/top/floorplan.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(TOP)/floorplan.def

# Placement, scan stitch and the placed timing reports
$(TOP)/place.odb: $(TOP)/floorplan.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/port_registers.tcl \
  flow/top/port_paths.tcl flow/common/report.tcl
	$(TOP_ENV) STAGE=place TOP_DENSITY_MARGIN=$(TOP_DENSITY_MARGIN) TOP_MAX_FANOUT=$(TOP_MAX_FANOUT) TOP_MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) \
	  TOP_SCAN_COLUMN=$(TOP_SCAN_COLUMN) TOP_SCAN_CHAINS='$(TOP_SCAN_CHAINS)' TOP_SYNC_STAGE='$(TOP_SYNC_STAGE)' \
	  TOP_PORT_REGISTERS='$(TOP_PORT_REGISTERS)' $(LAYOUT) $(TOP)/place.log flow/top/place.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(TOP)/place.def
	@cat $(TOP)/place_summary.rpt

# Clock tree, SRAM clocks on the register tree, setup and hold repair at
# every corner
$(TOP)/cts.odb: $(TOP)/place.odb flow/top/cts.tcl flow/top/corners.tcl flow/top/clock_report.tcl flow/top/corner_summary.tcl \
  flow/top/port_paths.tcl flow/common/report.tcl $(TOP_LAYOUT_HOOKS)
	$(TOP_ENV) STAGE=cts LAYOUT_HOOKS='$(TOP_LAYOUT_HOOKS)' TOP_PORT_REGISTERS='$(TOP_PORT_REGISTERS)' TOP_MAX_SKEW=$(TOP_MAX_SKEW) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  TOP_CLOCK_SINK_SLEW=$(TOP_CLOCK_SINK_SLEW) TOP_CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER) \
	  TOP_LATE_REGISTERS='$(TOP_LATE_REGISTERS)' TOP_LATE_CELL=$(TOP_LATE_CELL) TOP_EARLY_REGISTERS='$(TOP_EARLY_REGISTERS)' TOP_LATE_SRAM_PINS='$(TOP_LATE_SRAM_PINS)' \
	  $(LAYOUT) $(TOP)/cts.log flow/top/cts.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(TOP)/cts.def
	@cat $(TOP)/cts_summary.rpt

# Routing up to M7 within a time limit, fill, parasitics and the routed
# reports at every corner. A layout with markers still gives its reports.
$(TOP)/route.odb: $(TOP)/cts.odb flow/top/route.tcl $(TOP_LAYOUT_HOOKS) flow/top/corners.tcl flow/top/clock_report.tcl flow/top/corner_summary.tcl \
  flow/top/port_paths.tcl flow/common/report.tcl
	$(TOP_ENV) STAGE=route LAYOUT_HOOKS='$(TOP_LAYOUT_HOOKS)' TOP_MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) TOP_PORT_REGISTERS='$(TOP_PORT_REGISTERS)' TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) TOP_ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) $(LAYOUT) $(TOP)/route.log flow/top/route.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(TOP)/route.def
	@cat $(TOP)/route_summary.rpt

# The ECO stage's settings, kept in a file that changes only with them, so
# that a new setting redoes the stage
$(TOP)/eco_settings.txt: FORCE
	@mkdir -p $(TOP)
	@echo "clear=$(TOP_ECO_CLEAR) setup_target=$(TOP_ECO_SETUP_TARGET) hold_spare=$(TOP_ECO_HOLD_SPARE) unbuffer_limit=$(TOP_ECO_UNBUFFER_LIMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO on the routed layout: the listed cells move, their nets are routed
# again, and fill, parasitics and the reports follow as after routing
$(TOP_FINAL).odb: $(TOP)/route.odb $(TOP)/eco_settings.txt flow/top/eco.tcl flow/top/eco_unbuffer.tcl $(TOP_ECO_CELLS) $(TOP_ECO_HOLD) $(TOP_LAYOUT_HOOKS) flow/top/corners.tcl \
  flow/top/clock_report.tcl flow/top/corner_summary.tcl flow/top/port_paths.tcl flow/common/report.tcl
	$(TOP_ENV) STAGE=eco LAYOUT_HOOKS='$(TOP_LAYOUT_HOOKS)' TOP_ECO_CELLS=$(TOP_ECO_CELLS) TOP_ECO_CLEAR=$(TOP_ECO_CLEAR) TOP_ECO_HOLD=$(TOP_ECO_HOLD) \
	  TOP_ECO_SETUP_TARGET=$(TOP_ECO_SETUP_TARGET) TOP_ECO_HOLD_SPARE=$(TOP_ECO_HOLD_SPARE) TOP_ECO_UNBUFFER_LIMIT=$(TOP_ECO_UNBUFFER_LIMIT) TOP_PORT_REGISTERS='$(TOP_PORT_REGISTERS)' \
	  TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) TOP_ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) \
	  $(LAYOUT) $(TOP)/eco.log flow/top/eco.tcl > /dev/null
	python3 scripts/check_withdrawn.py $(TOP_FINAL).def
	@cat $(TOP)/eco_summary.rpt

# GDS: the final DEF with the kit's cells and the slice's own GDS. The
# SRAM abstracts have no layout in the kit, so they stay empty cells.
$(TOP)/rf_top.gds: $(TOP_FINAL).odb flow/top/gds.py $(SLICE_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(TOP_FINAL).def -rd out=$@ -rd kit=$(KIT) \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(TOP_MACROS),$(KIT)/lef/$(macro).lef) $(SLICE_LEF)" \
	  -rd gds="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(SLICE_GDS)" \
	  -rd empty="$(TOP_MACROS)" -r flow/top/gds.py > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)
	@tail -3 $(TOP)/gds.log

# Pictures from each stage's DEF
$(TOP)/%.png: $(TOP)/%.odb flow/top/image.tcl
	KIT=$(KIT) MACROS="$(TOP_MACROS)" SLICE_LEF=$(SLICE_LEF) DEF=$(TOP)/$*.def PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP)/$*.png.log 2>&1

# The README's picture of the routed top: cells from the merged GDS, macros
# outlined and named from the routed DEF
.PHONY: doc-picture
doc-picture: $(TOP)/rf_top.gds flow/top/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(TOP)/rf_top.gds -rd def_file=$(TOP_FINAL).def \
	  -rd lefs="$(foreach macro,$(TOP_MACROS),$(KIT)/lef/$(macro).lef) $(SLICE_LEF)" -rd out=doc/layout.png \
	  -r flow/top/picture.py > $(TOP)/doc_picture.log 2>&1 || (tail -20 $(TOP)/doc_picture.log; exit 1)
	@tail -1 $(TOP)/doc_picture.log

# Flat timing: the routed top with every slice copy's netlist and parasitics,
# each mode at each corner in a session of its own. The six sessions run side
# by side on one thread each, in about 2.3 GB apiece.
FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_SLICE_NETLIST ?= $(SLICE)/rf_slice_final.v
FLAT_SLICE_SPEFS ?= $(SLICE)
FLAT_COLUMNS := setup_wns_ps hold_wns_ps into_slices_setup_wns_ps into_slices_hold_wns_ps \
  out_of_slices_setup_wns_ps out_of_slices_hold_wns_ps unannotated_drivers

FLAT_ENV = KIT=$(KIT) FLOW=flow OUT=$(FLAT) THREADS=1 MACROS="$(TOP_MACROS)" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_NETLIST=$(FLAT_SLICE_NETLIST)

# One session in the background: $(call flat_session,MODE,CORNER)
flat_session = { $(FLAT_ENV) MODE=$(1) MODE_SDC=constraints/rf_top_$(1).sdc CORNER=$(CORNER_$(2)) \
  SLICE_SPEF=$(FLAT_SLICE_SPEFS)/rf_slice_$(2).spef $(LAYOUT) $(FLAT)/$(1)_$(2).log flow/flat/timing.tcl > /dev/null \
  || { echo "flat-timing: the $(1) session at the $(2) corner failed"; tail -5 $(FLAT)/$(1)_$(2).log; exit 1; }; } & \
  pids="$$pids $$!";

.PHONY: flat-timing
flat-timing:
	@for input in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_SPEFS)/rf_slice_$(corner).spef); do \
	  test -s $$input || { echo "flat-timing: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.rpt $(FLAT)/*.log
	@pids=; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	status=0; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	exit $$status
	awk -v keys="$(FLAT_COLUMNS)" -f flow/flat/table.awk \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)_summary.rpt)) > $(FLAT)/summary.rpt
	@cat $(FLAT)/summary.rpt
