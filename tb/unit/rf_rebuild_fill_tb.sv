// Where the rebuilder puts each bound it fetches, checked at its two search
// contexts throughout the rebuild unit bench
module rf_rebuild_fill_tb;

  localparam int SLICES = 4;

  rf_rebuild_tb bench ();

  // During a rebuild a bound goes to a free context, or else to a free
  // next-bound buffer, and ahead of a rebuild only the two contexts are
  // filled. A bound for the following rebuild, fetched once the running
  // one has requested its last bound, only goes to a next-bound buffer.
  int errors = 0;
  int loads = 0;
  int ahead_loads = 0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always @(negedge bench.clk) begin
      logic [1:0] loaded;
      logic [1:0] free;
      logic       into_next;
      logic       following;
      if (bench.rst_n) begin
        loaded = {bench.g_slice[s].u_dut.u_rebuilder.g_context[1].u_context.load_valid,
                  bench.g_slice[s].u_dut.u_rebuilder.g_context[0].u_context.load_valid};
        free = {bench.g_slice[s].u_dut.u_rebuilder.g_context[1].u_context.current_free,
                bench.g_slice[s].u_dut.u_rebuilder.g_context[0].u_context.current_free};
        into_next = bench.g_slice[s].u_dut.u_rebuilder.g_context[0].u_context.load_next;
        following = bench.g_slice[s].u_dut.u_rebuilder.rebuilding && bench.g_slice[s].u_dut.u_rebuilder.fetch_ahead;
        if (loaded != 2'b00) begin
          loads++;
          ahead_loads += int'(following);
          if (following ? !into_next : (into_next && free != 2'b00)) begin
            if (errors < 10) begin
              $display("REBUILD FAIL slice %0d cycle %0d: bound %0d into context %0d's %s with current slots free %b%s",
                       s, bench.cycle, bench.g_slice[s].u_dut.u_rebuilder.g_context[0].u_context.load_index, loaded[1],
                       into_next ? "next-bound buffer" : "current slot",
                       free, following ? ", fetched for the following rebuild" : "");
            end
            errors++;
          end
        end
      end
    end
  end

  bit reported = 1'b0;

  always @(negedge bench.clk) begin
    if (errors != 0 && !reported) begin
      $error("REBUILD FAIL: a bound went to the wrong place");
      reported = 1'b1;
    end
  end

  final begin
    if (errors == 0 && bench.errors == 0 && loads != 0) begin
      $display("REBUILD FILL PASS, %0d bounds placed, %0d for the following rebuild", loads, ahead_loads);
    end else begin
      $display("REBUILD FILL FAIL: %0d of %0d bounds misplaced, %0d errors in the rebuild bench", errors, loads, bench.errors);
    end
  end

endmodule
