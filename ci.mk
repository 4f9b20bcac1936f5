# Continuous integration and project checks. `make ci` is the test command.

CI_OUT := $(BUILD)/ci
SIM_FILES = rtl/rf_pkg.sv $(filter-out rtl/rf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	models/fakeram_256x64.sv models/fakeregfile_128x64.sv models/icg_model.sv

.PHONY: ci ci-function ci-flow ci-early ci-checks xprop check-floorplan check-flow

ci: ci-function ci-flow ci-early ci-checks
	@echo "CI PASS"

# Testbench, mutants and the lock, at both levels
ci-function:
	signoff run signoff/rf_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top_function
	signoff run signoff/rf_slice.toml --only lock,design,bench --out $(CI_OUT)/slice_function

# The flow at full size: both levels to routing, the slice's views and GDS
ci-flow: slice top

# Constraints and taps of each placed level
ci-early: ci-flow
	signoff run signoff/rf_slice.toml --early $(SLICE)/place.def --out $(CI_OUT)/slice_early
	signoff run signoff/rf_top.toml --early $(TOP)/place.def --out $(CI_OUT)/top_early

ci-checks: check-floorplan check-flow xprop

check-floorplan: ci-flow
	openroad -python -exit scripts/check_floorplan.py --level slice --kit $(KIT) \
	  --floorplan $(SLICE)/scan.def --placed $(SLICE)/place.def --routed $(SLICE)/route.def
	openroad -python -exit scripts/check_floorplan.py --level top --kit $(KIT) \
	  --floorplan $(TOP)/floorplan.def --placed $(TOP)/place.def --slice-lef $(SLICE)/rf_slice.lef \
	  --pin-order $(TOP)/pins.txt $(if $(wildcard $(TOP)/route.def),--routed $(TOP)/route.def)

check-flow: ci-flow
	openroad -python -exit scripts/check_flow.py --level rf_slice --kit $(KIT) --out $(SLICE) --stage route
	openroad -python -exit scripts/check_flow.py --level rf_top --kit $(KIT) --out $(TOP) \
	  --extra-lef $(SLICE)/rf_slice.lef --stage route

# Four-state simulation: no control output unknown after reset
xprop:
	@mkdir -p $(CI_OUT)
	$(SIM) sim --timescale 1ns/1ps $(SIM_FILES) tests/xprop/rf_xprop_tb.sv --top rf_xprop_tb > $(CI_OUT)/xprop.log 2>&1 || (tail -5 $(CI_OUT)/xprop.log; exit 1)
	@grep -q "XPROP PASS" $(CI_OUT)/xprop.log
	@tail -1 $(CI_OUT)/xprop.log
