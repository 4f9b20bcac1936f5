// Code-table buffers and the bound rebuilder of one slice
module rf_rebuild #(
  parameter int PREDICATES = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              slice_id,

  // Table bus
  input  logic                    tbl_valid,
  input  logic                    tbl_start,
  input  logic [7:0]              tbl_chunk,
  input  logic [9:0]              tbl_count,
  input  logic [8:0]              tbl_index,
  input  logic [1:0]              tbl_mask,
  input  logic [255:0]            tbl_data,

  // Plain-text bounds
  output logic                    bnd_req_valid,
  output logic [5:0]              bnd_req_index,
  input  logic                    bnd_req_ready,
  input  logic                    bnd_rsp_valid,
  input  logic [1:0]              bnd_rsp_word,
  input  logic [63:0]             bnd_rsp_data,

  // Rebuilt bounds
  output logic                    cbo_valid,
  output logic [5:0]              cbo_index,
  output logic [63:0]             cbo_code,
  output logic [6:0]              cbo_length,
  output logic                    cbo_cut,
  input  logic                    cbo_ready,

  // Status
  output logic                    sts_rebuild_done,
  output logic [7:0]              sts_rebuild_chunk,
  output logic                    sts_rebuild_bad,
  output logic [15:0]             sts_rebuild_cycles,
  output logic [15:0]             sts_rebuild_searches,

  // Configuration and chunk marker
  input  logic [PREDICATES-1:0]   cfg_enable,
  input  logic [5*PREDICATES-1:0] cfg_low_length,
  input  logic [5*PREDICATES-1:0] cfg_high_length,
  input  logic                    cfg_load,
  input  logic                    marker
);

  logic         table_ready;
  logic [7:0]   table_chunk;
  logic [9:0]   table_count;
  logic [24:0]  table_first_word;
  logic         table_release;
  logic         read_active;
  logic         read_valid;
  logic [8:0]   read_index;
  logic [127:0] read_data;

  rf_table_loader u_loader (
    .clk              (clk),
    .rst_n            (rst_n),
    .tbl_valid        (tbl_valid),
    .tbl_start        (tbl_start),
    .tbl_chunk        (tbl_chunk),
    .tbl_count        (tbl_count),
    .tbl_index        (tbl_index),
    .tbl_mask         (tbl_mask),
    .tbl_data         (tbl_data),
    .table_ready      (table_ready),
    .table_chunk      (table_chunk),
    .table_count      (table_count),
    .table_first_word (table_first_word),
    .table_release    (table_release),
    .read_active      (read_active),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_data        (read_data)
  );

  rf_rebuilder #(
    .PREDICATES (PREDICATES)
  ) u_rebuilder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .slice_id             (slice_id),
    .table_ready          (table_ready),
    .table_chunk          (table_chunk),
    .table_count          (table_count),
    .table_first_word     (table_first_word),
    .table_release        (table_release),
    .read_active          (read_active),
    .read_valid           (read_valid),
    .read_index           (read_index),
    .read_data            (read_data),
    .bnd_req_valid        (bnd_req_valid),
    .bnd_req_index        (bnd_req_index),
    .bnd_req_ready        (bnd_req_ready),
    .bnd_rsp_valid        (bnd_rsp_valid),
    .bnd_rsp_word         (bnd_rsp_word),
    .bnd_rsp_data         (bnd_rsp_data),
    .cbo_valid            (cbo_valid),
    .cbo_index            (cbo_index),
    .cbo_code             (cbo_code),
    .cbo_length           (cbo_length),
    .cbo_cut              (cbo_cut),
    .cbo_ready            (cbo_ready),
    .sts_rebuild_done     (sts_rebuild_done),
    .sts_rebuild_chunk    (sts_rebuild_chunk),
    .sts_rebuild_bad      (sts_rebuild_bad),
    .sts_rebuild_cycles   (sts_rebuild_cycles),
    .sts_rebuild_searches (sts_rebuild_searches),
    .cfg_enable           (cfg_enable),
    .cfg_low_length       (cfg_low_length),
    .cfg_high_length      (cfg_high_length),
    .cfg_load             (cfg_load),
    .marker               (marker)
  );

endmodule
