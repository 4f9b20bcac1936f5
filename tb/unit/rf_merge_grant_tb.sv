// Unit testbench of rf_merge: the write arbitration of the reorder buffer
// under sparse traffic, where one lane at a time has long mini-blocks
module rf_merge_grant_tb;

  localparam int LANES = 16;
  localparam int LATENCY = 6;
  localparam int SLOT_RETURN = 2;

  logic         clk = 1'b0;
  logic         rst_early_n = 1'b0;
  logic         rst_late_n = 1'b0;

  logic         blk_valid = 1'b0;
  logic [3:0]   blk_lane = '0;
  logic [6:0]   blk_rows = '0;
  logic         blk_page_end = 1'b0;
  logic         blk_pass_end = 1'b0;
  logic         merge_room;
  logic [15:0]  up_valid = '0;
  logic [15:0]  up_last = '0;
  logic [79:0]  up_result = '0;
  logic         chunk_valid;
  logic         chunk_ready = 1'b0;
  logic [119:0] chunk_rows;
  logic [4:0]   chunk_count;
  logic         chunk_page_end;
  logic         chunk_pass_end;

  always #1 clk = !clk;

  rf_merge dut (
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

  // Blocks in dispatch order; block n goes to lane n % 16
  int         block_rows [$];
  int         block_first [$];
  logic [4:0] results [$];
  int         rows_out = 0;
  int         errors = 0;

  function automatic void add_blocks(input int pages, input int long_lane, input int page_blocks);
    for (int n = 0; n < pages * page_blocks; n++) begin
      int rows;
      rows = (n % LANES == long_lane) ? 64 : $urandom_range(1, 3);
      block_first.push_back(results.size());
      block_rows.push_back(rows);
      for (int r = 0; r < rows; r++) begin
        results.push_back(5'($urandom));
      end
    end
  endfunction

  // Dispatch and lane models as the top drives them: two blocks at most in
  // each lane, results from LATENCY cycles after the announcement
  int     next_block = 0;
  int     lane_queue [LANES][$];
  int     lane_start [LANES][$];
  int     lane_active [LANES];
  int     lane_row [LANES];
  int     lane_outstanding [LANES];
  int     slot_return [$];
  int     slot_return_time [$];
  longint cycle = 0;
  int     lane_percent = 70;

  always @(posedge clk) begin
    logic [15:0] valid_now;
    logic [15:0] last_now;
    logic [79:0] result_now;
    cycle++;
    if (!rst_late_n) begin
      blk_valid <= 1'b0;
      up_valid <= '0;
      up_last <= '0;
      chunk_ready <= 1'b0;
    end else begin
      if (chunk_valid && chunk_ready) begin
        rows_out += int'(chunk_count);
      end
      chunk_ready <= $urandom_range(0, 99) < 80;

      while (slot_return.size() > 0 && slot_return_time[0] <= cycle) begin
        lane_outstanding[slot_return[0]]--;
        void'(slot_return.pop_front());
        void'(slot_return_time.pop_front());
      end

      if (merge_room && next_block < block_rows.size() && lane_outstanding[next_block % LANES] < 2
          && $urandom_range(0, 99) < 80) begin
        int lane;
        lane = next_block % LANES;
        blk_valid <= 1'b1;
        blk_lane <= 4'(lane);
        blk_rows <= 7'(block_rows[next_block] % 128);
        blk_page_end <= (next_block % 32) == 31;
        blk_pass_end <= next_block == block_rows.size() - 1;
        lane_queue[lane].push_back(next_block);
        lane_start[lane].push_back(int'(cycle) + LATENCY);
        lane_outstanding[lane]++;
        next_block++;
      end else begin
        blk_valid <= 1'b0;
      end

      valid_now = '0;
      last_now = '0;
      result_now = '0;
      for (int l = 0; l < LANES; l++) begin
        int slice;
        int aligner;
        slice = l % 4;
        aligner = l / 4;
        if (lane_active[l] < 0 && lane_queue[l].size() > 0 && lane_start[l][0] <= cycle) begin
          lane_active[l] = lane_queue[l].pop_front();
          void'(lane_start[l].pop_front());
          lane_row[l] = 0;
        end
        if (lane_active[l] >= 0 && $urandom_range(0, 99) < lane_percent) begin
          int block;
          block = lane_active[l];
          valid_now[4*slice + aligner] = 1'b1;
          result_now[20*slice + 5*aligner +: 5] = results[block_first[block] + lane_row[l]];
          lane_row[l]++;
          if (lane_row[l] == block_rows[block]) begin
            last_now[4*slice + aligner] = 1'b1;
            lane_active[l] = -1;
            slot_return.push_back(l);
            slot_return_time.push_back(int'(cycle) + SLOT_RETURN);
          end
        end
      end
      up_valid <= valid_now;
      up_last <= last_now;
      up_result <= result_now;
    end
  end

  // Bank 0 gives lane t first choice in cycle t and bank 1 lane t + 8. The
  // grant goes to the first requesting lane from there upwards, or else to the
  // lowest requesting lane, so a bank with a request always writes.
  int grants = 0;
  int fallbacks = 0;

  function automatic int first_from(input logic [15:0] request, input int start);
    for (int l = start; l < LANES; l++) begin
      if (request[l]) begin
        return l;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (rst_late_n) begin
      for (int b = 0; b < 2; b++) begin
        logic [15:0] request;
        logic [15:0] grant;
        int          start;
        int          want;
        request = dut.bank_request[b];
        grant = dut.bank_grant[b];
        start = (int'(dut.slot_lane) + 8 * b) % LANES;
        want = first_from(request, start);
        if (want < 0) begin
          want = first_from(request, 0);
          fallbacks += int'(want >= 0);
        end
        grants += int'(want >= 0);
        if (grant !== (want < 0 ? 16'd0 : 16'd1 << want)) begin
          if (errors < 10) begin
            $display("MERGE FAIL cycle %0d, bank %0d, slot lane %0d: requests %b, grant %b, expected lane %0d",
                     cycle, b, start, request, grant, want);
          end
          errors++;
        end
      end
    end
  end

  // A lane writes a part-filled word only with a result that no earlier
  // write of it holds, so that no write cycle of a bank goes to data that is
  // already in the buffer.
  logic [LANES-1:0] fresh = '0;
  int               partial_writes = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_fresh
    always @(negedge clk) begin
      if (!rst_late_n) begin
        fresh[l] = 1'b0;
      end else begin
        if (dut.g_lane[l].u_lane.partial_grant) begin
          partial_writes++;
          if (!fresh[l]) begin
            if (errors < 10) begin
              $display("MERGE FAIL cycle %0d, lane %0d: a part-filled word written again with no new result", cycle, l);
            end
            errors++;
          end
        end
        fresh[l] = dut.g_lane[l].u_lane.result_valid | (fresh[l] & ~dut.g_lane[l].u_lane.partial_grant);
      end
    end
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_active[l] = -1;
      lane_row[l] = 0;
      lane_outstanding[l] = 0;
    end
    repeat (4) @(posedge clk);
    rst_early_n <= 1'b1;
    @(posedge clk);
    rst_late_n <= 1'b1;

    for (int round = 0; round < 3; round++) begin
      for (int long_lane = 0; long_lane < LANES; long_lane++) begin
        add_blocks(2, long_lane, 32);
      end
    end
    while ((next_block < block_rows.size() || rows_out < results.size()) && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (rows_out != results.size()) begin
      $display("MERGE FAIL %0d rows left the buffer, %0d were sent", rows_out, results.size());
      errors++;
    end
    if (errors == 0) begin
      $display("MERGE GRANT PASS, %0d grants checked, %0d from below the slot lane, %0d rows, %0d part-filled writes", grants, fallbacks, rows_out, partial_writes);
    end else begin
      $error("MERGE GRANT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
