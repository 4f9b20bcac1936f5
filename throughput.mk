# Rows a cycle of the RTL in the checkout on the workloads of
# model/throughput_cases.py. Every result is checked against the model.

THROUGHPUT_OUT := $(BUILD)/throughput
THROUGHPUT_JOBS ?= 4
# Simulations of each workload, each with its own clock phases and reset release
THROUGHPUT_SEEDS ?= 4
THROUGHPUT_FILES = $(SIM_FILES) tb/rf_throughput_tb.sv
THROUGHPUT = python3 scripts/throughput.py --sim '$(THROUGHPUT_SIM)' -j $(THROUGHPUT_JOBS) --seeds $(THROUGHPUT_SEEDS)

.PHONY: throughput throughput-fault

throughput:
	$(THROUGHPUT) --out $(THROUGHPUT_OUT) $(THROUGHPUT_FILES)

# Control runs on one 12-bit workload: with 14-bit rows it must be refused
# before the simulation, and with one expected beat changed the bench must
# fail on that beat.
throughput-fault:
	@mkdir -p $(THROUGHPUT_OUT)
	@$(THROUGHPUT) --fault rows --out $(THROUGHPUT_OUT) $(THROUGHPUT_FILES) > $(THROUGHPUT_OUT)/fault_rows.log 2>&1; \
	  status=$$?; cat $(THROUGHPUT_OUT)/fault_rows.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^REFUSED twelve-gap1: .* is 14 bits, not 12" $(THROUGHPUT_OUT)/fault_rows.log; then \
	    echo "throughput-fault: 14-bit rows were not refused"; exit 1; fi
	@$(THROUGHPUT) --fault result --out $(THROUGHPUT_OUT) $(THROUGHPUT_FILES) > $(THROUGHPUT_OUT)/fault_result.log 2>&1; \
	  status=$$?; cat $(THROUGHPUT_OUT)/fault_result.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL twelve-gap1: BENCH FAIL .*egress beat 5000: got" $(THROUGHPUT_OUT)/fault_result.log; then \
	    echo "throughput-fault: the changed beat was not caught"; exit 1; fi
	@echo "throughput-fault: both faults caught"
