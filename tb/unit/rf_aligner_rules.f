rtl/rf_pkg.sv
rtl/rf_aligner.sv
tb/unit/rf_aligner_rules_tb.sv
