rtl/rf_sync.sv
rtl/rf_reset_sync.sv
rtl/rf_csr_rebuild.sv
rtl/rf_csr_core.sv
tb/unit/rf_csr_settle_tb.sv
