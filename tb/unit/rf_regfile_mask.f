models/fakeregfile_128x64.sv
rtl/rf_regfile_128x64.sv
tb/unit/rf_regfile_mask_tb.sv
