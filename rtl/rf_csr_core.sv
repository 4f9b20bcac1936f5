// Core side of the register port: commit, pass state and the status snapshot.
// A commit request from the register side is taken at its synchronized rising
// edge, which copies the predicate registers into the core's own cfg_* copy and
// sets pass active. After a core reset a request is only taken once it has been
// seen low, so that a commit cut by the reset is never taken late. Rebuild
// figures and error events go back to the register side as one snapshot word
// that is sent again whenever the previous one has been acknowledged.
module rf_csr_core #(
  parameter int PREDICATES = 13
) (
  input  logic                    clk,
  input  logic                    rst_early_n,
  input  logic                    rst_late_n,

  // Commit handshake and the register side's predicate registers
  input  logic                    commit_request,
  output logic                    commit_acknowledge,
  input  logic [PREDICATES-1:0]   predicate_enable,
  input  logic [2*PREDICATES-1:0] predicate_group,
  input  logic [5*PREDICATES-1:0] predicate_low_length,
  input  logic [5*PREDICATES-1:0] predicate_high_length,

  // Core configuration
  output logic                    cfg_commit,
  output logic [PREDICATES-1:0]   cfg_enable,
  output logic [2*PREDICATES-1:0] cfg_group,
  output logic [5*PREDICATES-1:0] cfg_low_length,
  output logic [5*PREDICATES-1:0] cfg_high_length,
  output logic                    pass_active,
  input  logic                    pass_done,

  // Error and status sources
  input  logic                    err_header,
  input  logic [3:0]              sts_rebuild_done,
  input  logic [31:0]             sts_rebuild_chunk,
  input  logic [3:0]              sts_rebuild_bad,
  input  logic [63:0]             sts_rebuild_cycles,
  input  logic [63:0]             sts_rebuild_searches,
  input  logic [3:0]              sts_block_overrun,

  // Snapshot handshake
  output logic                    snapshot_request,
  input  logic                    snapshot_acknowledge,
  output logic [266:0]            snapshot_data
);

  // Commit request
  logic commit_request_sync;
  logic commit_armed;
  logic commit_take;

  rf_sync u_commit_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (commit_request),
    .q    (commit_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      commit_armed <= 1'b0;
    end else if (!commit_request_sync) begin
      commit_armed <= 1'b1;
    end
  end

  assign commit_take = commit_request_sync & commit_armed & !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= commit_request_sync & commit_armed;
    end
  end

  // Configuration copy
  // The predicate registers are on reg_clk. They are held from the commit
  // write until the acknowledge returns, so they are stable when taken here.
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      cfg_commit <= 1'b0;
      cfg_enable <= '0;
      cfg_group <= '0;
      cfg_low_length <= '0;
      cfg_high_length <= '0;
    end else begin
      cfg_commit <= commit_take;
      if (commit_take) begin
        cfg_enable <= predicate_enable;
        cfg_group <= predicate_group;
        cfg_low_length <= predicate_low_length;
        cfg_high_length <= predicate_high_length;
      end
    end
  end

  // Pass state
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      pass_active <= 1'b0;
    end else if (commit_take) begin
      pass_active <= 1'b1;
    end else if (pass_done) begin
      pass_active <= 1'b0;
    end
  end

  // Per-slice rebuild figures
  logic [47:0] figures [4];
  logic [15:0] worst [4];
  logic [3:0]  rebuild_event;
  logic [3:0]  table_error;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    rf_csr_rebuild u_rebuild (
      .clk                 (clk),
      .rst_n               (rst_late_n),
      .sts_rebuild_done    (sts_rebuild_done[s]),
      .sts_rebuild_chunk   (sts_rebuild_chunk[8*s+7:8*s]),
      .sts_rebuild_bad     (sts_rebuild_bad[s]),
      .sts_rebuild_cycles  (sts_rebuild_cycles[16*s+15:16*s]),
      .sts_rebuild_searches(sts_rebuild_searches[16*s+15:16*s]),
      .figures             (figures[s]),
      .worst               (worst[s]),
      .rebuild_event       (rebuild_event[s]),
      .table_error         (table_error[s])
    );
  end

  // Rebuilds done by every slice
  logic [3:0] slice_done;
  logic [7:0] rebuild_count;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      slice_done <= 4'd0;
      rebuild_count <= 8'd0;
    end else if (&(slice_done | rebuild_event)) begin
      slice_done <= 4'd0;
      rebuild_count <= rebuild_count + 8'd1;
    end else begin
      slice_done <= slice_done | rebuild_event;
    end
  end

  // Error events
  logic [3:0] overrun_in;
  logic [2:0] error_event;
  logic [2:0] error_pending;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      overrun_in <= 4'd0;
    end else begin
      overrun_in <= sts_block_overrun;
    end
  end

  assign error_event = {|overrun_in, |table_error, err_header};

  // Snapshot sender
  // The payload is never loaded in reset, and after a core reset it is held
  // for 15 more cycles. The register side can still act on a request that the
  // reset withdrew for up to three reg_clk cycles, and the payload must not
  // change under it.
  logic [3:0] settle;
  logic       snapshot_acknowledge_sync;
  logic       snapshot_load;

  rf_sync u_snapshot_acknowledge_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (snapshot_acknowledge),
    .q    (snapshot_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      settle <= 4'd0;
    end else if (settle != 4'hf) begin
      settle <= settle + 4'd1;
    end
  end

  assign snapshot_load = rst_early_n & !snapshot_request & !snapshot_acknowledge_sync & (settle == 4'hf);

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      error_pending <= 3'd0;
    end else if (snapshot_load) begin
      error_pending <= error_event;
    end else begin
      error_pending <= error_pending | error_event;
    end
  end

  // The payload has no reset because a reset must never change it while the
  // register side may sample it. It is loaded only between handshakes.
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_data <= {error_pending, rebuild_count,
                        worst[3], figures[3], worst[2], figures[2],
                        worst[1], figures[1], worst[0], figures[0]};
    end
  end

endmodule
