+incdir+tb/unit
rtl/rf_pkg.sv
rtl/rf_clock_gate.sv
rtl/rf_sram_256x64.sv
rtl/rf_reset_sync.sv
models/fakeram_256x64.sv
models/icg_model.sv
rtl/rf_ingress.sv
rtl/rf_page_parser.sv
rtl/rf_dispatch_queue.sv
rtl/rf_dispatch.sv
tb/unit/rf_dispatch_park_tb.sv
