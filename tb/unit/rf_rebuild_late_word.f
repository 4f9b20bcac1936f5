rtl/rf_pkg.sv
models/fakeram_256x64.sv
rtl/rf_sram_256x64.sv
rtl/rf_table_loader.sv
rtl/rf_rebuild_context.sv
rtl/rf_rebuilder.sv
rtl/rf_rebuild.sv
tb/unit/rf_rebuild_late_word_tb.sv
