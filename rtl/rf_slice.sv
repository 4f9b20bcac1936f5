// Filter slice: four lanes of aligners, the comparator bank, the combiner and the bound rebuild
module rf_slice
  import rf_pkg::*;
#(
  parameter int PREDICATES = PREDICATE_COUNT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         dn_valid,
  input  logic [1:0]   dn_kind,
  input  logic [1:0]   dn_lane,
  input  logic [127:0] dn_data,
  output logic [3:0]   dn_credit,

  input  logic         tbl_valid,
  input  logic         tbl_start,
  input  logic [7:0]   tbl_chunk,
  input  logic [9:0]   tbl_count,
  input  logic [8:0]   tbl_index,
  input  logic [1:0]   tbl_mask,
  input  logic [255:0] tbl_data,

  output logic         bnd_req_valid,
  output logic [5:0]   bnd_req_index,
  input  logic         bnd_req_ready,
  input  logic         bnd_rsp_valid,
  input  logic [1:0]   bnd_rsp_word,
  input  logic [63:0]  bnd_rsp_data,

  output logic         cbo_valid,
  output logic [5:0]   cbo_index,
  output logic [63:0]  cbo_code,
  output logic [6:0]   cbo_length,
  output logic         cbo_cut,
  input  logic         cbo_ready,

  input  logic         cbi_valid,
  input  logic [5:0]   cbi_index,
  input  logic [63:0]  cbi_code,
  input  logic [6:0]   cbi_length,
  input  logic         cbi_cut,

  output logic [3:0]   up_valid,
  output logic [3:0]   up_last,
  output logic [19:0]  up_result,

  output logic         sts_rebuild_done,
  output logic [7:0]   sts_rebuild_chunk,
  output logic         sts_rebuild_bad,
  output logic [15:0]  sts_rebuild_cycles,
  output logic [15:0]  sts_rebuild_searches,
  output logic         sts_block_overrun
);

  // Scan chains are stitched in the netlist
  assign scan_out = 4'd0;

  // Down link
  logic [3:0]              lane_word_valid;
  logic [3:0]              lane_descriptor_valid;
  logic [127:0]            lane_data;
  logic [7:0]              lane_release;
  logic                    marker;
  logic                    chunk_bad;
  logic [PREDICATES-1:0]   cfg_enable;
  logic [2*PREDICATES-1:0] cfg_group;
  logic [5*PREDICATES-1:0] cfg_low_length;
  logic [5*PREDICATES-1:0] cfg_high_length;
  logic                    cfg_load;

  rf_slice_link #(
    .PREDICATES(PREDICATES)
  ) u_link (
    .clk                  (clk),
    .rst_n                (rst_n),
    .dn_valid             (dn_valid),
    .dn_kind              (dn_kind),
    .dn_lane              (dn_lane),
    .dn_data              (dn_data),
    .dn_credit            (dn_credit),
    .lane_word_valid      (lane_word_valid),
    .lane_descriptor_valid(lane_descriptor_valid),
    .lane_data            (lane_data),
    .lane_release         (lane_release),
    .marker               (marker),
    .chunk_bad            (chunk_bad),
    .cfg_enable           (cfg_enable),
    .cfg_group            (cfg_group),
    .cfg_low_length       (cfg_low_length),
    .cfg_high_length      (cfg_high_length),
    .cfg_load             (cfg_load)
  );

  // Aligners
  logic [3:0]   row_valid;
  logic [3:0]   row_last;
  logic [3:0]   row_undecodable;
  logic [255:0] row_code;
  logic [31:0]  row_length;
  logic [3:0]   lane_overrun;

  for (genvar l = 0; l < LANES_PER_SLICE; l++) begin : g_lane
    rf_aligner u_aligner (
      .clk             (clk),
      .rst_n           (rst_n),
      .word_valid      (lane_word_valid[l]),
      .word_data       (lane_data),
      .descriptor_valid(lane_descriptor_valid[l]),
      .descriptor      (lane_data[31:0]),
      .word_release    (lane_release[2*l +: 2]),
      .row_valid       (row_valid[l]),
      .row_last        (row_last[l]),
      .row_undecodable (row_undecodable[l]),
      .row_code        (row_code[64*l +: 64]),
      .row_length      (row_length[8*l +: 8]),
      .overrun         (lane_overrun[l])
    );
  end

  // Comparators
  logic [3:0]              cmp_valid;
  logic [3:0]              cmp_last;
  logic [3:0]              cmp_undecodable;
  logic [8*PREDICATES-1:0] cmp_less;
  logic [8*PREDICATES-1:0] cmp_greater;

  rf_compare_bank #(
    .PREDICATES(PREDICATES)
  ) u_compare_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cbi_valid      (cbi_valid),
    .cbi_index      (cbi_index),
    .cbi_code       (cbi_code),
    .cbi_length     (cbi_length),
    .cbi_cut        (cbi_cut),
    .marker         (marker),
    .row_valid      (row_valid),
    .row_last       (row_last),
    .row_undecodable(row_undecodable),
    .row_code       (row_code),
    .row_length     (row_length),
    .cmp_valid      (cmp_valid),
    .cmp_last       (cmp_last),
    .cmp_undecodable(cmp_undecodable),
    .cmp_less       (cmp_less),
    .cmp_greater    (cmp_greater)
  );

  // Groups and recheck
  rf_combiner #(
    .PREDICATES(PREDICATES)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_group      (cfg_group),
    .chunk_bad      (chunk_bad),
    .cmp_valid      (cmp_valid),
    .cmp_last       (cmp_last),
    .cmp_undecodable(cmp_undecodable),
    .cmp_less       (cmp_less),
    .cmp_greater    (cmp_greater),
    .up_valid       (up_valid),
    .up_last        (up_last),
    .up_result      (up_result)
  );

  // Overrun pulses. Two lanes may overrun in the same cycle, so the pulses are
  // counted and sent one a cycle.
  logic [2:0] overrun_pending;
  logic [2:0] overrun_new;
  logic [2:0] overrun_total;

  assign overrun_new = {2'd0, lane_overrun[0]} + {2'd0, lane_overrun[1]} + {2'd0, lane_overrun[2]} + {2'd0, lane_overrun[3]};
  assign overrun_total = overrun_pending + overrun_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_pending <= 3'd0;
      sts_block_overrun <= 1'b0;
    end else begin
      sts_block_overrun <= overrun_total != 3'd0;
      overrun_pending <= overrun_total - {2'd0, overrun_total != 3'd0};
    end
  end

  // Slice number, tied at the top; registered so that it times as a plain input
  logic [1:0] slice_id_q;

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  // Table buffers and bound rebuild
  rf_rebuild #(
    .PREDICATES(PREDICATES)
  ) u_rebuild (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_id            (slice_id_q),
    .tbl_valid           (tbl_valid),
    .tbl_start           (tbl_start),
    .tbl_chunk           (tbl_chunk),
    .tbl_count           (tbl_count),
    .tbl_index           (tbl_index),
    .tbl_mask            (tbl_mask),
    .tbl_data            (tbl_data),
    .bnd_req_valid       (bnd_req_valid),
    .bnd_req_index       (bnd_req_index),
    .bnd_req_ready       (bnd_req_ready),
    .bnd_rsp_valid       (bnd_rsp_valid),
    .bnd_rsp_word        (bnd_rsp_word),
    .bnd_rsp_data        (bnd_rsp_data),
    .cbo_valid           (cbo_valid),
    .cbo_index           (cbo_index),
    .cbo_code            (cbo_code),
    .cbo_length          (cbo_length),
    .cbo_cut             (cbo_cut),
    .cbo_ready           (cbo_ready),
    .sts_rebuild_done    (sts_rebuild_done),
    .sts_rebuild_chunk   (sts_rebuild_chunk),
    .sts_rebuild_bad     (sts_rebuild_bad),
    .sts_rebuild_cycles  (sts_rebuild_cycles),
    .sts_rebuild_searches(sts_rebuild_searches),
    .cfg_enable          (cfg_enable),
    .cfg_low_length      (cfg_low_length),
    .cfg_high_length     (cfg_high_length),
    .cfg_load            (cfg_load),
    .marker              (marker)
  );

endmodule
