models/icg_model.sv
rtl/rf_pkg.sv
rtl/rf_clock_gate.sv
rtl/rf_compare_unit.sv
rtl/rf_compare_bank.sv
tb/unit/rf_compare_reset_tb.sv
