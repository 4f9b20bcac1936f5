// Register port on reg_clk, with the predicate registers, errors and the
// register side's copy of the core status. Each access is decoded and answered
// at the first reg_clk edge that sees csr_req, and csr_ack then follows
// csr_req down. Writes that need an idle core are refused while a commit is in
// flight, a pass is active or the core is in reset, as seen through
// synchronizers. The core side of the commit and status crossings is rf_csr_core.
module rf_csr
  import rf_pkg::*;
#(
  parameter int PREDICATES = 13
) (
  // Register port
  input  logic                    reg_clk,
  input  logic                    reg_rst_early_n,
  input  logic                    reg_rst_late_n,
  input  logic                    csr_req,
  input  logic                    csr_we,
  input  logic [8:0]              csr_addr,
  input  logic [63:0]             csr_wdata,
  output logic                    csr_ack,
  output logic                    csr_err,
  output logic [63:0]             csr_rdata,

  // Bound memory write port, on reg_clk
  output logic                    bound_write_en,
  output logic [6:0]              bound_write_addr,
  output logic [63:0]             bound_write_data,

  // Core
  input  logic                    clk,
  input  logic                    rst_early_n,
  input  logic                    rst_late_n,
  output logic                    cfg_commit,
  output logic [PREDICATES-1:0]   cfg_enable,
  output logic [2*PREDICATES-1:0] cfg_group,
  output logic [5*PREDICATES-1:0] cfg_low_length,
  output logic [5*PREDICATES-1:0] cfg_high_length,
  input  logic                    pass_done,
  input  logic                    err_header,
  input  logic [3:0]              sts_rebuild_done,
  input  logic [31:0]             sts_rebuild_chunk,
  input  logic [3:0]              sts_rebuild_bad,
  input  logic [63:0]             sts_rebuild_cycles,
  input  logic [63:0]             sts_rebuild_searches,
  input  logic [3:0]              sts_block_overrun
);

  // Crossing signals
  logic         commit_request;
  logic         commit_acknowledge;
  logic         pass_active;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic [266:0] snapshot_data;

  logic [PREDICATES-1:0]   predicate_enable;
  logic [2*PREDICATES-1:0] predicate_group;
  logic [5*PREDICATES-1:0] predicate_low_length;
  logic [5*PREDICATES-1:0] predicate_high_length;

  rf_csr_core #(
    .PREDICATES(PREDICATES)
  ) u_core (
    .clk                  (clk),
    .rst_early_n          (rst_early_n),
    .rst_late_n           (rst_late_n),
    .commit_request       (commit_request),
    .commit_acknowledge   (commit_acknowledge),
    .predicate_enable     (predicate_enable),
    .predicate_group      (predicate_group),
    .predicate_low_length (predicate_low_length),
    .predicate_high_length(predicate_high_length),
    .cfg_commit           (cfg_commit),
    .cfg_enable           (cfg_enable),
    .cfg_group            (cfg_group),
    .cfg_low_length       (cfg_low_length),
    .cfg_high_length      (cfg_high_length),
    .pass_active          (pass_active),
    .pass_done            (pass_done),
    .err_header           (err_header),
    .sts_rebuild_done     (sts_rebuild_done),
    .sts_rebuild_chunk    (sts_rebuild_chunk),
    .sts_rebuild_bad      (sts_rebuild_bad),
    .sts_rebuild_cycles   (sts_rebuild_cycles),
    .sts_rebuild_searches (sts_rebuild_searches),
    .sts_block_overrun    (sts_block_overrun),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data)
  );

  // Core state seen from reg_clk
  // These synchronizers are never reset, so that the pass and the core reset
  // are known in the first cycle after a register-port reset.
  logic commit_acknowledge_sync;
  logic pass_active_sync;
  logic core_running_sync;
  logic snapshot_request_sync;
  logic core_in_reset;

  rf_sync u_commit_acknowledge_sync (
    .clk  (reg_clk),
    .rst_n(1'b1),
    .d    (commit_acknowledge),
    .q    (commit_acknowledge_sync)
  );

  rf_sync u_pass_active_sync (
    .clk  (reg_clk),
    .rst_n(1'b1),
    .d    (pass_active),
    .q    (pass_active_sync)
  );

  rf_sync u_core_running_sync (
    .clk  (reg_clk),
    .rst_n(1'b1),
    .d    (rst_early_n),
    .q    (core_running_sync)
  );

  rf_sync u_snapshot_request_sync (
    .clk  (reg_clk),
    .rst_n(1'b1),
    .d    (snapshot_request),
    .q    (snapshot_request_sync)
  );

  assign core_in_reset = !core_running_sync;

  // Pass as the host sees it
  logic commit_busy;
  logic status_pass_active;
  logic core_busy;

  assign commit_busy = commit_request | commit_acknowledge_sync;
  assign status_pass_active = (commit_busy | pass_active_sync) & !core_in_reset;
  assign core_busy = commit_busy | pass_active_sync | core_in_reset;

  // Address decode
  logic [5:0] predicate_index;
  logic [1:0] slice_index;
  logic       is_bound;
  logic       is_predicate;
  logic       is_commit;
  logic       is_status;
  logic       is_errors;
  logic       is_rebuild;
  logic       is_worst;

  assign predicate_index = csr_addr[5:0];
  assign slice_index = csr_addr[1:0];
  assign is_bound = csr_addr[8:7] == 2'b00;
  assign is_predicate = (csr_addr[8:6] == 3'b100) && ({26'd0, predicate_index} < PREDICATES);
  assign is_commit = csr_addr == 9'h140;
  assign is_status = csr_addr == 9'h141;
  assign is_errors = csr_addr == 9'h142;
  assign is_rebuild = csr_addr[8:2] == 7'h52;
  assign is_worst = csr_addr[8:2] == 7'h54;

  // Write checks
  logic [4:0] write_low_length;
  logic [4:0] write_high_length;
  logic       length_bad;
  logic       write_refused;

  assign write_low_length = csr_wdata[12:8];
  assign write_high_length = csr_wdata[20:16];
  // Lengths are checked only when the write enables the predicate, so that a
  // predicate can always be written back to 0.
  assign length_bad = csr_wdata[0] &&
                      ((write_low_length == 5'd0) || ({27'd0, write_low_length} > BOUND_BYTES) ||
                       (write_high_length == 5'd0) || ({27'd0, write_high_length} > BOUND_BYTES));
  assign write_refused = !(is_bound || is_predicate || is_commit || is_errors) ||
                         ((is_bound || is_predicate || is_commit) && core_busy) ||
                         (is_predicate && length_bad);

  // Access at the first edge that sees the request
  logic access;
  logic write_accept;

  assign access = csr_req & !csr_ack & reg_rst_early_n & reg_rst_late_n;
  assign write_accept = access & csr_we & !write_refused;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_early_n) begin
      csr_ack <= 1'b0;
    end else if (access) begin
      csr_ack <= 1'b1;
    end else if (!csr_req) begin
      csr_ack <= 1'b0;
    end
  end

  // Predicate registers
  for (genvar p = 0; p < PREDICATES; p++) begin : g_predicate
    always_ff @(posedge reg_clk) begin
      if (!reg_rst_late_n) begin
        predicate_enable[p] <= 1'b0;
        predicate_group[2*p+1:2*p] <= 2'd0;
        predicate_low_length[5*p+4:5*p] <= 5'd0;
        predicate_high_length[5*p+4:5*p] <= 5'd0;
      end else if (write_accept && is_predicate && (predicate_index == p)) begin
        predicate_enable[p] <= csr_wdata[0];
        predicate_group[2*p+1:2*p] <= csr_wdata[5:4];
        predicate_low_length[5*p+4:5*p] <= write_low_length;
        predicate_high_length[5*p+4:5*p] <= write_high_length;
      end
    end
  end

  // Bound memory write, one cycle after the access
  // The enable is cleared from the early reset, so a write accepted at the
  // last edge before the reset still lands and no later one does.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_early_n) begin
      bound_write_en <= 1'b0;
    end else begin
      bound_write_en <= write_accept & is_bound;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_late_n) begin
      bound_write_addr <= 7'd0;
      bound_write_data <= 64'd0;
    end else if (write_accept && is_bound) begin
      bound_write_addr <= csr_addr[6:0];
      bound_write_data <= csr_wdata;
    end
  end

  // Commit request
  // It is withdrawn from the early reset, one reg_clk cycle before the
  // predicate registers are cleared, so that the core never copies them while
  // they change. A core reset also withdraws it, and the core does not take it
  // after the reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_early_n) begin
      commit_request <= 1'b0;
    end else if (write_accept && is_commit && csr_wdata[0]) begin
      commit_request <= 1'b1;
    end else if (commit_acknowledge_sync || core_in_reset) begin
      commit_request <= 1'b0;
    end
  end

  // Status snapshot receiver
  logic         snapshot_take;
  logic         snapshot_armed;
  logic [7:0]   status_rebuild_count;
  logic [2:0]   snapshot_errors;
  logic [255:0] status_slices;

  assign snapshot_take = snapshot_request_sync & !snapshot_acknowledge;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_late_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_late_n) begin
      status_rebuild_count <= 8'd0;
      status_slices <= {4{16'h7fff, 48'd0}};
    end else if (snapshot_take) begin
      status_rebuild_count <= snapshot_data[263:256];
      status_slices <= snapshot_data[255:0];
    end
  end

  // The first snapshot after a register-port reset can carry errors from
  // before the reset, which the reset has cleared, so its errors are dropped.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_late_n) begin
      snapshot_armed <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_armed <= 1'b1;
    end
  end

  assign snapshot_errors = (snapshot_take && snapshot_armed) ? snapshot_data[266:264] : 3'd0;

  // Errors, write 1 to clear
  logic [2:0] errors;
  logic [2:0] errors_clear;

  assign errors_clear = (write_accept && is_errors) ? csr_wdata[2:0] : 3'd0;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_late_n) begin
      errors <= 3'd0;
    end else begin
      errors <= (errors & ~errors_clear) | snapshot_errors;
    end
  end

  // Read data
  logic [63:0] predicate_word;
  logic [63:0] slice_word;
  logic [63:0] read_value;

  always_comb begin
    predicate_word = 64'd0;
    for (int p = 0; p < PREDICATES; p++) begin
      if (predicate_index == 6'(p)) begin
        predicate_word[0] = predicate_enable[p];
        predicate_word[5:4] = predicate_group[2*p +: 2];
        predicate_word[12:8] = predicate_low_length[5*p +: 5];
        predicate_word[20:16] = predicate_high_length[5*p +: 5];
      end
    end
  end

  assign slice_word = status_slices[64*slice_index +: 64];

  always_comb begin
    read_value = 64'd0;
    if (is_predicate) begin
      read_value = predicate_word;
    end
    if (is_status) begin
      read_value[0] = status_pass_active;
      read_value[1] = core_in_reset;
      read_value[15:8] = status_rebuild_count;
    end
    if (is_errors) begin
      read_value[2:0] = errors;
    end
    if (is_rebuild) begin
      read_value[47:0] = slice_word[47:0];
    end
    if (is_worst) begin
      read_value[15:0] = slice_word[63:48];
    end
  end

  // Answer
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_late_n) begin
      csr_err <= 1'b0;
      csr_rdata <= 64'd0;
    end else if (access) begin
      csr_err <= csr_we & write_refused;
      csr_rdata <= csr_we ? 64'd0 : read_value;
    end
  end

endmodule
