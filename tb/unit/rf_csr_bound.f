models/fakeregfile_128x64.sv
rtl/rf_pkg.sv
rtl/rf_sync.sv
rtl/rf_reset_sync.sv
rtl/rf_regfile_128x64.sv
rtl/rf_csr_rebuild.sv
rtl/rf_csr_core.sv
rtl/rf_csr.sv
rtl/rf_bound_server.sv
tb/unit/rf_csr_bound_tb.sv
