+incdir+tb/unit
+define+RF_PREDICATES=20
models/fakeram_256x64.sv
models/fakeregfile_128x64.sv
models/icg_model.sv
rtl/rf_pkg.sv
rtl/rf_aligner.sv
rtl/rf_bound_server.sv
rtl/rf_clock_gate.sv
rtl/rf_combiner.sv
rtl/rf_compare_bank.sv
rtl/rf_compare_unit.sv
rtl/rf_csr.sv
rtl/rf_csr_core.sv
rtl/rf_csr_rebuild.sv
rtl/rf_dispatch.sv
rtl/rf_dispatch_queue.sv
rtl/rf_egress.sv
rtl/rf_egress_port.sv
rtl/rf_ingress.sv
rtl/rf_merge.sv
rtl/rf_merge_lane.sv
rtl/rf_merge_queue.sv
rtl/rf_merge_reader.sv
rtl/rf_page_parser.sv
rtl/rf_rebuild.sv
rtl/rf_rebuild_context.sv
rtl/rf_rebuilder.sv
rtl/rf_regfile_128x64.sv
rtl/rf_reset_sync.sv
rtl/rf_slice.sv
rtl/rf_slice_link.sv
rtl/rf_sram_256x64.sv
rtl/rf_sync.sv
rtl/rf_table_loader.sv
rtl/rf_top.sv
tb/unit/rf_top_pending_chunk20_tb.sv
