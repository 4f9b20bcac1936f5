// niteroi-rf top level: register port, ingress and table bus, dispatch to the
// four slices, bound memory, merge and egress. The core reset reaches the
// slices two cycles after the top's own late reset, through two registers here.
module rf_top
  import rf_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Ingress
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  // Egress
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  // Register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [8:0]   csr_addr,
  input  logic [63:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_err,
  output logic [63:0]  csr_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int PREDICATES = PREDICATE_COUNT;

  // Scan chains are stitched in the netlist
  // Scan chains 0 to 3 run through the four slices; the flow stitches the
  // top's own flops of chain k between u_slice3 and scan_out[k], and chain 4
  // (the reg_clk flops) from scan_in[4] to scan_out[4].
  logic [3:0] slice_scan_out [4];

  assign scan_out = {1'b0, slice_scan_out[3]};

  // Reset synchronizers
  logic rst_early_n;
  logic rst_late_n;
  logic reg_rst_early_n;
  logic reg_rst_late_n;

  rf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_early_n(rst_early_n),
    .rst_late_n (rst_late_n)
  );

  rf_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_early_n(reg_rst_early_n),
    .rst_late_n (reg_rst_late_n)
  );

  // Slice reset pipeline
  // The first stage is shared and the second has one register a slice, so
  // that each copy can sit beside its slice's reset pin.
  logic       slice_reset_pipe;
  logic [3:0] slice_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      slice_reset_pipe <= 1'b0;
      slice_rst_n <= 4'b0000;
    end else begin
      slice_reset_pipe <= 1'b1;
      slice_rst_n <= {4{slice_reset_pipe}};
    end
  end

  // Configuration and pass
  logic                    cfg_commit;
  logic [PREDICATES-1:0]   cfg_enable;
  logic [2*PREDICATES-1:0] cfg_group;
  logic [5*PREDICATES-1:0] cfg_low_length;
  logic [5*PREDICATES-1:0] cfg_high_length;
  logic                    pass_start;
  logic                    pass_done;
  logic                    results_done;
  logic                    err_header;

  // Ingress to parser and dispatch
  logic         beat_valid;
  logic [6:0]   beat_index;
  logic [255:0] beat_data;
  logic [1:0]   beat_slot;
  logic         parser_release;
  logic         reader_release;
  logic         write_open;
  logic [1:0]   write_slot;
  logic [7:0]   write_count;
  logic         read_valid;
  logic [1:0]   read_slot;
  logic [6:0]   read_beat;
  logic         read_grant;
  logic [255:0] read_data;
  logic         table_free;

  // Table bus, shared by the slices
  logic         tbl_valid;
  logic         tbl_start;
  logic [7:0]   tbl_chunk;
  logic [9:0]   tbl_count;
  logic [8:0]   tbl_index;
  logic [1:0]   tbl_mask;
  logic [255:0] tbl_data;

  // Mini-block records
  logic        record_valid;
  logic        record_ready;
  logic [1:0]  record_slot;
  logic [14:0] record_start;
  logic [15:0] record_end;
  logic [6:0]  record_rows;
  logic        record_bad;
  logic        record_skip;
  logic        record_page_end;
  logic        record_pass_end;
  logic        record_new_chunk;
  logic [7:0]  record_chunk;

  // Dispatch to merge, merge to egress
  logic         merge_room;
  logic         blk_valid;
  logic [3:0]   blk_lane;
  logic [6:0]   blk_rows;
  logic         blk_page_end;
  logic         blk_pass_end;
  logic         chunk_valid;
  logic         chunk_ready;
  logic [119:0] chunk_rows;
  logic [4:0]   chunk_count;
  logic         chunk_page_end;
  logic         chunk_pass_end;

  // Bound memory write port
  logic        bound_write_en;
  logic [6:0]  bound_write_addr;
  logic [63:0] bound_write_data;

  // Slice pins, slice s in the s-th slot
  logic [3:0]   dn_valid;
  logic [7:0]   dn_kind;
  logic [7:0]   dn_lane;
  logic [511:0] dn_data;
  logic [15:0]  dn_credit;
  logic [3:0]   bnd_req_valid;
  logic [23:0]  bnd_req_index;
  logic [3:0]   bnd_req_ready;
  logic [3:0]   bnd_rsp_valid;
  logic [7:0]   bnd_rsp_word;
  logic [255:0] bnd_rsp_data;
  logic [3:0]   cbo_valid;
  logic [23:0]  cbo_index;
  logic [255:0] cbo_code;
  logic [27:0]  cbo_length;
  logic [3:0]   cbo_cut;
  logic [3:0]   cbo_ready;
  logic         cbi_valid;
  logic [5:0]   cbi_index;
  logic [63:0]  cbi_code;
  logic [6:0]   cbi_length;
  logic         cbi_cut;
  logic [15:0]  up_valid;
  logic [15:0]  up_last;
  logic [79:0]  up_result;
  logic [3:0]   sts_rebuild_done;
  logic [31:0]  sts_rebuild_chunk;
  logic [3:0]   sts_rebuild_bad;
  logic [63:0]  sts_rebuild_cycles;
  logic [63:0]  sts_rebuild_searches;
  logic [3:0]   sts_block_overrun;

  // Slice outputs as they leave the slices
  logic [15:0]  slice_up_valid;
  logic [15:0]  slice_up_last;
  logic [79:0]  slice_up_result;
  logic [3:0]   slice_sts_rebuild_done;
  logic [31:0]  slice_sts_rebuild_chunk;
  logic [3:0]   slice_sts_rebuild_bad;
  logic [63:0]  slice_sts_rebuild_cycles;
  logic [63:0]  slice_sts_rebuild_searches;
  logic [3:0]   slice_sts_block_overrun;

  // Slice output registers
  // Results and status cross up to 450 um of spine to the merge unit and the
  // register block, so each takes one register stage on its way. Results have
  // no back-pressure, since dispatch reserves their room in advance, and the
  // status only moves later by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      up_valid <= '0;
      sts_rebuild_done <= '0;
      sts_block_overrun <= '0;
    end else begin
      up_valid <= slice_up_valid;
      sts_rebuild_done <= slice_sts_rebuild_done;
      sts_block_overrun <= slice_sts_block_overrun;
    end
  end

  always_ff @(posedge clk) begin
    up_last <= slice_up_last;
    up_result <= slice_up_result;
    sts_rebuild_chunk <= slice_sts_rebuild_chunk;
    sts_rebuild_bad <= slice_sts_rebuild_bad;
    sts_rebuild_cycles <= slice_sts_rebuild_cycles;
    sts_rebuild_searches <= slice_sts_rebuild_searches;
  end

  // Register port, configuration and status
  rf_csr #(
    .PREDICATES(PREDICATES)
  ) u_csr (
    .reg_clk             (reg_clk),
    .reg_rst_early_n     (reg_rst_early_n),
    .reg_rst_late_n      (reg_rst_late_n),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_err             (csr_err),
    .csr_rdata           (csr_rdata),
    .bound_write_en      (bound_write_en),
    .bound_write_addr    (bound_write_addr),
    .bound_write_data    (bound_write_data),
    .clk                 (clk),
    .rst_early_n         (rst_early_n),
    .rst_late_n          (rst_late_n),
    .cfg_commit          (cfg_commit),
    .cfg_enable          (cfg_enable),
    .cfg_group           (cfg_group),
    .cfg_low_length      (cfg_low_length),
    .cfg_high_length     (cfg_high_length),
    .pass_done           (pass_done),
    .err_header          (err_header),
    .sts_rebuild_done    (sts_rebuild_done),
    .sts_rebuild_chunk   (sts_rebuild_chunk),
    .sts_rebuild_bad     (sts_rebuild_bad),
    .sts_rebuild_cycles  (sts_rebuild_cycles),
    .sts_rebuild_searches(sts_rebuild_searches),
    .sts_block_overrun   (sts_block_overrun)
  );

  // Bound memory
  rf_bound_server u_bound_server (
    .write_clk    (reg_clk),
    .write_en     (bound_write_en),
    .write_addr   (bound_write_addr),
    .write_data   (bound_write_data),
    .clk          (clk),
    .rst_early_n  (rst_early_n),
    .rst_late_n   (rst_late_n),
    .bnd_req_valid(bnd_req_valid),
    .bnd_req_index(bnd_req_index),
    .bnd_req_ready(bnd_req_ready),
    .bnd_rsp_valid(bnd_rsp_valid),
    .bnd_rsp_word (bnd_rsp_word),
    .bnd_rsp_data (bnd_rsp_data)
  );

  // Ingress port, buffer and table bus
  rf_ingress u_ingress (
    .clk           (clk),
    .rst_early_n   (rst_early_n),
    .rst_late_n    (rst_late_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .pass_start    (pass_start),
    .results_done  (results_done),
    .pass_done     (pass_done),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_slot     (beat_slot),
    .parser_release(parser_release),
    .reader_release(reader_release),
    .write_open    (write_open),
    .write_slot    (write_slot),
    .write_count   (write_count),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_beat     (read_beat),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .tbl_valid     (tbl_valid),
    .tbl_start     (tbl_start),
    .tbl_chunk     (tbl_chunk),
    .tbl_count     (tbl_count),
    .tbl_index     (tbl_index),
    .tbl_mask      (tbl_mask),
    .tbl_data      (tbl_data),
    .table_free    (table_free)
  );

  // Page headers
  rf_page_parser u_page_parser (
    .clk             (clk),
    .rst_n           (rst_late_n),
    .scan_en         (scan_en),
    .cfg_commit      (cfg_commit),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .beat_slot       (beat_slot),
    .err_header      (err_header),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_slot     (record_slot),
    .record_start    (record_start),
    .record_end      (record_end),
    .record_rows     (record_rows),
    .record_bad      (record_bad),
    .record_skip     (record_skip),
    .record_page_end (record_page_end),
    .record_pass_end (record_pass_end),
    .record_new_chunk(record_new_chunk),
    .record_chunk    (record_chunk),
    .parser_release  (parser_release)
  );

  // Dispatch to the lanes
  rf_dispatch #(
    .PREDICATES(PREDICATES)
  ) u_dispatch (
    .clk                 (clk),
    .rst_n               (rst_late_n),
    .scan_en             (scan_en),
    .cfg_commit          (cfg_commit),
    .cfg_enable          (cfg_enable),
    .cfg_group           (cfg_group),
    .cfg_low_length      (cfg_low_length),
    .cfg_high_length     (cfg_high_length),
    .pass_start          (pass_start),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_slot         (record_slot),
    .record_start        (record_start),
    .record_end          (record_end),
    .record_rows         (record_rows),
    .record_bad          (record_bad),
    .record_skip         (record_skip),
    .record_page_end     (record_page_end),
    .record_pass_end     (record_pass_end),
    .record_new_chunk    (record_new_chunk),
    .record_chunk        (record_chunk),
    .write_open          (write_open),
    .write_slot          (write_slot),
    .write_count         (write_count),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_beat           (read_beat),
    .read_grant          (read_grant),
    .read_data           (read_data),
    .reader_release      (reader_release),
    .table_free          (table_free),
    .merge_room          (merge_room),
    .blk_valid           (blk_valid),
    .blk_lane            (blk_lane),
    .blk_rows            (blk_rows),
    .blk_page_end        (blk_page_end),
    .blk_pass_end        (blk_pass_end),
    .dn_valid            (dn_valid),
    .dn_kind             (dn_kind),
    .dn_lane             (dn_lane),
    .dn_data             (dn_data),
    .dn_credit           (dn_credit),
    .cbo_valid           (cbo_valid),
    .cbo_index           (cbo_index),
    .cbo_code            (cbo_code),
    .cbo_length          (cbo_length),
    .cbo_cut             (cbo_cut),
    .cbo_ready           (cbo_ready),
    .cbi_valid           (cbi_valid),
    .cbi_index           (cbi_index),
    .cbi_code            (cbi_code),
    .cbi_length          (cbi_length),
    .cbi_cut             (cbi_cut),
    .sts_rebuild_done    (sts_rebuild_done),
    .sts_rebuild_chunk   (sts_rebuild_chunk),
    .sts_rebuild_bad     (sts_rebuild_bad),
    .up_valid            (up_valid),
    .up_last             (up_last)
  );

  // Reorder buffer and egress
  rf_merge u_merge (
    .clk           (clk),
    .rst_early_n   (rst_early_n),
    .rst_late_n    (rst_late_n),
    .blk_valid     (blk_valid),
    .blk_lane      (blk_lane),
    .blk_rows      (blk_rows),
    .blk_page_end  (blk_page_end),
    .blk_pass_end  (blk_pass_end),
    .merge_room    (merge_room),
    .up_valid      (up_valid),
    .up_last       (up_last),
    .up_result     (up_result),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_rows    (chunk_rows),
    .chunk_count   (chunk_count),
    .chunk_page_end(chunk_page_end),
    .chunk_pass_end(chunk_pass_end)
  );

  rf_egress u_egress (
    .clk           (clk),
    .rst_early_n   (rst_early_n),
    .rst_late_n    (rst_late_n),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_rows    (chunk_rows),
    .chunk_count   (chunk_count),
    .chunk_page_end(chunk_page_end),
    .chunk_pass_end(chunk_pass_end),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .pass_done     (results_done)
  );

  // Slices
  rf_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .slice_id            (2'd0),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (slice_scan_out[0]),
    .dn_valid            (dn_valid[0]),
    .dn_kind             (dn_kind[1:0]),
    .dn_lane             (dn_lane[1:0]),
    .dn_data             (dn_data[127:0]),
    .dn_credit           (dn_credit[3:0]),
    .tbl_valid           (tbl_valid),
    .tbl_start           (tbl_start),
    .tbl_chunk           (tbl_chunk),
    .tbl_count           (tbl_count),
    .tbl_index           (tbl_index),
    .tbl_mask            (tbl_mask),
    .tbl_data            (tbl_data),
    .bnd_req_valid       (bnd_req_valid[0]),
    .bnd_req_index       (bnd_req_index[5:0]),
    .bnd_req_ready       (bnd_req_ready[0]),
    .bnd_rsp_valid       (bnd_rsp_valid[0]),
    .bnd_rsp_word        (bnd_rsp_word[1:0]),
    .bnd_rsp_data        (bnd_rsp_data[63:0]),
    .cbo_valid           (cbo_valid[0]),
    .cbo_index           (cbo_index[5:0]),
    .cbo_code            (cbo_code[63:0]),
    .cbo_length          (cbo_length[6:0]),
    .cbo_cut             (cbo_cut[0]),
    .cbo_ready           (cbo_ready[0]),
    .cbi_valid           (cbi_valid),
    .cbi_index           (cbi_index),
    .cbi_code            (cbi_code),
    .cbi_length          (cbi_length),
    .cbi_cut             (cbi_cut),
    .up_valid            (slice_up_valid[3:0]),
    .up_last             (slice_up_last[3:0]),
    .up_result           (slice_up_result[19:0]),
    .sts_rebuild_done    (slice_sts_rebuild_done[0]),
    .sts_rebuild_chunk   (slice_sts_rebuild_chunk[7:0]),
    .sts_rebuild_bad     (slice_sts_rebuild_bad[0]),
    .sts_rebuild_cycles  (slice_sts_rebuild_cycles[15:0]),
    .sts_rebuild_searches(slice_sts_rebuild_searches[15:0]),
    .sts_block_overrun   (slice_sts_block_overrun[0])
  );

  rf_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .slice_id            (2'd1),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_out[0]),
    .scan_out            (slice_scan_out[1]),
    .dn_valid            (dn_valid[1]),
    .dn_kind             (dn_kind[3:2]),
    .dn_lane             (dn_lane[3:2]),
    .dn_data             (dn_data[255:128]),
    .dn_credit           (dn_credit[7:4]),
    .tbl_valid           (tbl_valid),
    .tbl_start           (tbl_start),
    .tbl_chunk           (tbl_chunk),
    .tbl_count           (tbl_count),
    .tbl_index           (tbl_index),
    .tbl_mask            (tbl_mask),
    .tbl_data            (tbl_data),
    .bnd_req_valid       (bnd_req_valid[1]),
    .bnd_req_index       (bnd_req_index[11:6]),
    .bnd_req_ready       (bnd_req_ready[1]),
    .bnd_rsp_valid       (bnd_rsp_valid[1]),
    .bnd_rsp_word        (bnd_rsp_word[3:2]),
    .bnd_rsp_data        (bnd_rsp_data[127:64]),
    .cbo_valid           (cbo_valid[1]),
    .cbo_index           (cbo_index[11:6]),
    .cbo_code            (cbo_code[127:64]),
    .cbo_length          (cbo_length[13:7]),
    .cbo_cut             (cbo_cut[1]),
    .cbo_ready           (cbo_ready[1]),
    .cbi_valid           (cbi_valid),
    .cbi_index           (cbi_index),
    .cbi_code            (cbi_code),
    .cbi_length          (cbi_length),
    .cbi_cut             (cbi_cut),
    .up_valid            (slice_up_valid[7:4]),
    .up_last             (slice_up_last[7:4]),
    .up_result           (slice_up_result[39:20]),
    .sts_rebuild_done    (slice_sts_rebuild_done[1]),
    .sts_rebuild_chunk   (slice_sts_rebuild_chunk[15:8]),
    .sts_rebuild_bad     (slice_sts_rebuild_bad[1]),
    .sts_rebuild_cycles  (slice_sts_rebuild_cycles[31:16]),
    .sts_rebuild_searches(slice_sts_rebuild_searches[31:16]),
    .sts_block_overrun   (slice_sts_block_overrun[1])
  );

  rf_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .slice_id            (2'd2),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_out[1]),
    .scan_out            (slice_scan_out[2]),
    .dn_valid            (dn_valid[2]),
    .dn_kind             (dn_kind[5:4]),
    .dn_lane             (dn_lane[5:4]),
    .dn_data             (dn_data[383:256]),
    .dn_credit           (dn_credit[11:8]),
    .tbl_valid           (tbl_valid),
    .tbl_start           (tbl_start),
    .tbl_chunk           (tbl_chunk),
    .tbl_count           (tbl_count),
    .tbl_index           (tbl_index),
    .tbl_mask            (tbl_mask),
    .tbl_data            (tbl_data),
    .bnd_req_valid       (bnd_req_valid[2]),
    .bnd_req_index       (bnd_req_index[17:12]),
    .bnd_req_ready       (bnd_req_ready[2]),
    .bnd_rsp_valid       (bnd_rsp_valid[2]),
    .bnd_rsp_word        (bnd_rsp_word[5:4]),
    .bnd_rsp_data        (bnd_rsp_data[191:128]),
    .cbo_valid           (cbo_valid[2]),
    .cbo_index           (cbo_index[17:12]),
    .cbo_code            (cbo_code[191:128]),
    .cbo_length          (cbo_length[20:14]),
    .cbo_cut             (cbo_cut[2]),
    .cbo_ready           (cbo_ready[2]),
    .cbi_valid           (cbi_valid),
    .cbi_index           (cbi_index),
    .cbi_code            (cbi_code),
    .cbi_length          (cbi_length),
    .cbi_cut             (cbi_cut),
    .up_valid            (slice_up_valid[11:8]),
    .up_last             (slice_up_last[11:8]),
    .up_result           (slice_up_result[59:40]),
    .sts_rebuild_done    (slice_sts_rebuild_done[2]),
    .sts_rebuild_chunk   (slice_sts_rebuild_chunk[23:16]),
    .sts_rebuild_bad     (slice_sts_rebuild_bad[2]),
    .sts_rebuild_cycles  (slice_sts_rebuild_cycles[47:32]),
    .sts_rebuild_searches(slice_sts_rebuild_searches[47:32]),
    .sts_block_overrun   (slice_sts_block_overrun[2])
  );

  rf_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .slice_id            (2'd3),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_out[2]),
    .scan_out            (slice_scan_out[3]),
    .dn_valid            (dn_valid[3]),
    .dn_kind             (dn_kind[7:6]),
    .dn_lane             (dn_lane[7:6]),
    .dn_data             (dn_data[511:384]),
    .dn_credit           (dn_credit[15:12]),
    .tbl_valid           (tbl_valid),
    .tbl_start           (tbl_start),
    .tbl_chunk           (tbl_chunk),
    .tbl_count           (tbl_count),
    .tbl_index           (tbl_index),
    .tbl_mask            (tbl_mask),
    .tbl_data            (tbl_data),
    .bnd_req_valid       (bnd_req_valid[3]),
    .bnd_req_index       (bnd_req_index[23:18]),
    .bnd_req_ready       (bnd_req_ready[3]),
    .bnd_rsp_valid       (bnd_rsp_valid[3]),
    .bnd_rsp_word        (bnd_rsp_word[7:6]),
    .bnd_rsp_data        (bnd_rsp_data[255:192]),
    .cbo_valid           (cbo_valid[3]),
    .cbo_index           (cbo_index[23:18]),
    .cbo_code            (cbo_code[255:192]),
    .cbo_length          (cbo_length[27:21]),
    .cbo_cut             (cbo_cut[3]),
    .cbo_ready           (cbo_ready[3]),
    .cbi_valid           (cbi_valid),
    .cbi_index           (cbi_index),
    .cbi_code            (cbi_code),
    .cbi_length          (cbi_length),
    .cbi_cut             (cbi_cut),
    .up_valid            (slice_up_valid[15:12]),
    .up_last             (slice_up_last[15:12]),
    .up_result           (slice_up_result[79:60]),
    .sts_rebuild_done    (slice_sts_rebuild_done[3]),
    .sts_rebuild_chunk   (slice_sts_rebuild_chunk[31:24]),
    .sts_rebuild_bad     (slice_sts_rebuild_bad[3]),
    .sts_rebuild_cycles  (slice_sts_rebuild_cycles[63:48]),
    .sts_rebuild_searches(slice_sts_rebuild_searches[63:48]),
    .sts_block_overrun   (slice_sts_block_overrun[3])
  );

endmodule
