# Continuous integration and project checks. `make ci` is the test command.

CI_OUT := $(BUILD)/ci
SIM_FILES = rtl/rf_pkg.sv $(filter-out rtl/rf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	models/fakeram_256x64.sv models/fakeregfile_128x64.sv models/icg_model.sv

.PHONY: ci ci-run ci-function ci-function-top ci-function-slice ci-flow ci-early ci-early-slice ci-early-top \
	ci-checks unit xprop check-floorplan check-floorplan-slice check-floorplan-top check-flow check-withdrawn \
	scan-sim scan-sim-fault check-flat check-ir check-ir-fault

# Every check waits only for the files it reads, so the function checks run
# beside the layout and each level's checks start when that level is built.
# Six jobs peak at about 15 threads once the top is routed (flat timing's six
# sessions, both IR sessions, equivalence and the scan shift).
CI_JOBS ?= 6

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-run
	@echo "CI PASS"

ci-run: ci-function unit ci-flow ci-early ci-checks

# Testbench, coverage, mutants and the lock, at both levels. The mutant runs
# go eight at a time.
ci-function: ci-function-top ci-function-slice

ci-function-top:
	signoff run signoff/rf_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/top_function

ci-function-slice:
	signoff run signoff/rf_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/slice_function

# The flow at full size: both levels to routing, the slice's views and GDS
ci-flow: slice top

# Constraints and taps of each placed level, while the layout goes on
ci-early: ci-early-slice ci-early-top

ci-early-slice: $(SLICE)/place.odb
	signoff run signoff/rf_slice.toml --early $(SLICE)/place.def --out $(CI_OUT)/slice_early

ci-early-top: $(TOP)/place.odb
	signoff run signoff/rf_top.toml --early $(TOP)/place.def --out $(CI_OUT)/top_early

ci-checks: check-floorplan check-flow check-withdrawn xprop scan-sim scan-sim-fault equiv equiv-fault check-flat \
	check-ir check-ir-fault

equiv-slice equiv-fault: $(SLICE)/rf_slice_final.v
equiv-top: $(TOP_FINAL).odb

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE)/route.odb
	openroad -python -exit scripts/check_floorplan.py --level slice --kit $(KIT) \
	  --floorplan $(SLICE)/scan.def --placed $(SLICE)/place.def --routed $(SLICE)/route.def

check-floorplan-top: $(TOP_FINAL).odb $(TOP)/pins.txt $(SLICE)/rf_slice.lef
	openroad -python -exit scripts/check_floorplan.py --level top --kit $(KIT) \
	  --floorplan $(TOP)/floorplan.def --placed $(TOP)/place.def --slice-lef $(SLICE)/rf_slice.lef \
	  --pin-order $(TOP)/pins.txt $(if $(wildcard $(TOP_FINAL).def),--routed $(TOP_FINAL).def)

check-flow: $(SLICE)/route.odb $(TOP_FINAL).odb $(SLICE)/rf_slice.lef
	openroad -python -exit scripts/check_flow.py --level rf_slice --kit $(KIT) --out $(SLICE) --stage route
	openroad -python -exit scripts/check_flow.py --level rf_top --kit $(KIT) --out $(TOP) \
	  --extra-lef $(SLICE)/rf_slice.lef --stage eco

# The withdrawn macro in every netlist of both levels, synthesis to routing.
# The flow checks each file as it is written; this covers them together.
WITHDRAWN_NETLISTS ?= $(SLICE)/rf_slice.v $(SLICE)/route.def $(SLICE)/rf_slice_final.v \
  $(TOP)/rf_top.v $(TOP)/floorplan.v $(TOP)/place.v $(TOP_FINAL).v $(TOP_FINAL).def

check-withdrawn: $(SLICE)/rf_slice_final.v $(TOP_FINAL).odb
	python3 scripts/check_withdrawn.py $(WITHDRAWN_NETLISTS)

# Flat timing of the routed top with every slice copy's netlist and
# parasitics, after the flow
check-flat: $(TOP_FINAL).odb $(SLICE_VIEWS)
	$(MAKE) --no-print-directory flat-timing
	python3 scripts/check_flat.py --flat $(FLAT)

# Unit testbenches: each LIST.f in UNIT_DIR runs module LIST_tb, which must
# exit 0 and end on a PASS line. The older benches report a failure by a
# FAIL line alone, so any FAIL line fails the bench too.
UNIT_DIR ?= tb/unit
UNIT_OUT := $(BUILD)/unit
UNIT_BENCHES ?= $(basename $(notdir $(wildcard $(UNIT_DIR)/*.f)))

unit:
	@mkdir -p $(UNIT_OUT)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_OUT)/$$bench.log; \
	  if $(UNIT_SIM) -f $(UNIT_DIR)/$$bench.f --top $${bench}_tb > $$log 2>&1 \
	     && tail -1 $$log | grep -q PASS && ! grep -q FAIL $$log; then \
	    echo "PASS  $$bench: $$(tail -1 $$log)"; \
	  else \
	    echo "FAIL  $$bench: $$(grep -m1 FAIL $$log || tail -1 $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Four-state simulation: no control output unknown after reset
xprop:
	@mkdir -p $(CI_OUT)
	python3 scripts/check_xprop.py --log $(CI_OUT)/xprop.log -- \
	  $(SIM) sim --timescale 1ns/1ps $(SIM_FILES) tests/xprop/rf_xprop_tb.sv --top rf_xprop_tb

# Scan shift through every chain of the routed netlists: the slice alone, then
# the top with its four slices
SCAN_OUT := $(BUILD)/scan
SCAN_TOP_NETLIST ?= $(TOP_FINAL).v
FLOW_HOME ?= /opt/orfs/flow
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(SCAN_CELLS) --sim '$(SCAN_SIM)' --timeout 600

scan-sim: $(SLICE)/rf_slice_final.v $(TOP_FINAL).odb
	$(SCAN_SHIFT) --netlist $(SLICE)/rf_slice_final.v --model models/fakeram_256x64.sv --out $(SCAN_OUT)/rf_slice
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --partition $(SLICE)/rf_slice_final.v \
	  --model models/fakeram_256x64.sv --model models/fakeregfile_128x64.sv --out $(SCAN_OUT)/rf_top

# Control run on slice copies with chain 1 broken at its middle flop, once by
# a scan input tied low and once by a scan enable tied low. Each copy must end
# in SCAN FAIL on chain 1 alone, with an empty pending list so that no listed
# chain can turn the fault into OPEN.
scan-sim-fault: $(SLICE)/rf_slice_final.v
	@mkdir -p $(SCAN_OUT)
	@for fault in cut enable; do \
	  log=$(SCAN_OUT)/fault_$$fault.log; \
	  $(SCAN_SHIFT) --netlist $(SLICE)/rf_slice_final.v --model models/fakeram_256x64.sv \
	    --fault $$fault --fault-chain 1 --pending /dev/null --out $(SCAN_OUT)/fault_$$fault > $$log 2>&1; \
	  status=$$?; \
	  cat $$log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  chain 1:" $$log || [ "$$(grep -c '^FAIL' $$log)" -ne 1 ]; then \
	    echo "scan-sim-fault: the $$fault fault was not caught on chain 1 alone"; \
	    exit 1; \
	  fi; \
	done
	@echo "scan-sim-fault: both faults caught"

# Static IR drop of the routed top's grid at its cells and where it lands
# on the slices' pins, beside the sign-off command's figure
# (scripts/ir_top.tcl says how the slices' current is given). Cell power
# comes from the timer unless IR_POWER names the instance table of a
# sign-off power run on this layout. The slice's figure is that of its own
# sign-off run (signoff-slice-4). Both control runs must fail on VDD: the
# first gives the SRAMs 300 times their power, the second the slices 40
# times theirs, which the slice joins alone must catch.
IR_OUT := $(BUILD)/ir
IR_POWER ?=
IR_SLICE_MW ?= 81.19
ir_session = env OUT=$(1) POWER_SCALE=$(2) SLICE_POWER_SCALE=$(3) SLICE_POWER_MW=$(IR_SLICE_MW) POWER_FILE=$(IR_POWER) \
  KIT=$(KIT) DEF=$(TOP_FINAL).def SLICE_LEF=$(SLICE)/rf_slice.lef \
  SLICE_LIB=$(SLICE)/rf_slice_typical.lib SDC=constraints/rf_top_func.sdc INPUT_ACTIVITY=0.2 \
  openroad -no_init -no_splash -exit scripts/ir_top.tcl

check-ir: $(TOP_FINAL).odb $(SLICE)/rf_slice.lef $(SLICE)/rf_slice_typical.lib
	python3 scripts/check_ir.py --out $(IR_OUT)/top -- $(call ir_session,$(IR_OUT)/top,1,1)

check-ir-fault: $(TOP_FINAL).odb $(SLICE)/rf_slice.lef $(SLICE)/rf_slice_typical.lib
	@mkdir -p $(IR_OUT)
	@python3 scripts/check_ir.py --pending /dev/null --out $(IR_OUT)/fault -- $(call ir_session,$(IR_OUT)/fault,300,1) \
	  > $(IR_OUT)/fault.out 2>&1; status=$$?; cat $(IR_OUT)/fault.out; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  ir-rf_top-VDD" $(IR_OUT)/fault.out; then \
	    echo "check-ir-fault: 300 times the SRAMs' power was not caught on VDD"; exit 1; fi
	@python3 scripts/check_ir.py --pending /dev/null --out $(IR_OUT)/slice_fault -- $(call ir_session,$(IR_OUT)/slice_fault,1,40) \
	  > $(IR_OUT)/slice_fault.out 2>&1; status=$$?; cat $(IR_OUT)/slice_fault.out; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  ir-rf_top-VDD: .* at the slice join" $(IR_OUT)/slice_fault.out; then \
	    echo "check-ir-fault: 40 times the slices' power was not caught at the slice joins on VDD"; exit 1; fi
	@echo "check-ir-fault: caught"
