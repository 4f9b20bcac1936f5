rtl/rf_pkg.sv
models/fakeregfile_128x64.sv
rtl/rf_regfile_128x64.sv
rtl/rf_merge_lane.sv
rtl/rf_merge_queue.sv
rtl/rf_merge_reader.sv
rtl/rf_merge.sv
tb/unit/rf_merge_grant_tb.sv
