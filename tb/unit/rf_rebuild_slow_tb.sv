// The rebuild unit bench with a bound server 30 cycles away, so that bounds
// fetched ahead of the next rebuild are still in flight when the running
// rebuild hands on its last bound
module rf_rebuild_slow_tb;

  localparam int SLICES = 4;

  rf_rebuild_tb #(
    .LATENCY(30)
  ) bench ();

  // A slice raises done for a chunk when its last rebuilt bound has been
  // taken, so done rises at the edge that takes a cbo. A slice with no bound
  // is done one cycle after its start, with 1 cycle. A rebuild that has
  // handed on bounds and then gives neither a bound nor done for 2,000
  // cycles has stopped.
  localparam int STOPPED_CYCLES = 2000;

  int errors = 0;
  int rises = 0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic taken_before = 1'b0;
    logic done_before = 1'b0;
    int   last_taken = 0;
    bit   stopped = 1'b0;

    always @(posedge bench.clk) begin
      if (!bench.rst_n) begin
        taken_before <= 1'b0;
        done_before <= 1'b0;
      end else begin
        if (bench.sts_rebuild_done[s] && !done_before) begin
          rises++;
          if (!taken_before && bench.sts_rebuild_cycles[s] != 16'd1) begin
            $display("REBUILD FAIL slice %0d cycle %0d: done rose %0d cycles into the rebuild without a bound taken at that edge",
                     s, bench.cycle, bench.sts_rebuild_cycles[s]);
            errors++;
          end
        end
        if (bench.cbo_valid[s] === 1'b1 && bench.cbo_ready[s]) begin
          last_taken = bench.cycle;
        end
        if (!bench.sts_rebuild_done[s] && last_taken > 0 && bench.cycle - last_taken > STOPPED_CYCLES && !stopped) begin
          $display("REBUILD FAIL slice %0d cycle %0d: no done and no bound for %0d cycles after bound %0d was taken",
                   s, bench.cycle, STOPPED_CYCLES, bench.cbo_index[s]);
          stopped = 1'b1;
          errors++;
        end
        if (bench.sts_rebuild_done[s]) begin
          last_taken = 0;
        end
        taken_before <= bench.cbo_valid[s] === 1'b1 && bench.cbo_ready[s];
        done_before <= bench.sts_rebuild_done[s];
      end
    end
  end

  bit reported = 1'b0;

  always @(posedge bench.clk) begin
    if (errors != 0 && !reported) begin
      $error("REBUILD FAIL: a rebuild did not end with its last rebuilt bound");
      reported = 1'b1;
    end
  end

  final begin
    if (errors == 0 && bench.errors == 0 && rises != 0) begin
      $display("REBUILD SLOW PASS, %0d done rises checked", rises);
    end else begin
      $display("REBUILD SLOW FAIL: %0d errors here, %0d in the rebuild bench", errors, bench.errors);
    end
  end

endmodule
