rtl/rf_pkg.sv
rtl/rf_sync.sv
rtl/rf_reset_sync.sv
rtl/rf_csr_rebuild.sv
rtl/rf_csr_core.sv
rtl/rf_csr.sv
tb/unit/rf_csr_snapshot_hold_tb.sv
