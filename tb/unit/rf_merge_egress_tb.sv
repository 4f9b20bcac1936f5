// Unit testbench of the reorder buffer and the egress packer
module rf_merge_egress_tb;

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
  logic         chunk_ready;
  logic [119:0] chunk_rows;
  logic [4:0]   chunk_count;
  logic         chunk_page_end;
  logic         chunk_pass_end;

  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         pass_done;

  always #0.3445 clk = !clk;

  rf_merge u_merge (
    .clk            (clk),
    .rst_early_n    (rst_early_n),
    .rst_late_n     (rst_late_n),
    .blk_valid      (blk_valid),
    .blk_lane       (blk_lane),
    .blk_rows       (blk_rows),
    .blk_page_end   (blk_page_end),
    .blk_pass_end   (blk_pass_end),
    .merge_room     (merge_room),
    .up_valid       (up_valid),
    .up_last        (up_last),
    .up_result      (up_result),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_rows     (chunk_rows),
    .chunk_count    (chunk_count),
    .chunk_page_end (chunk_page_end),
    .chunk_pass_end (chunk_pass_end)
  );

  rf_egress u_egress (
    .clk            (clk),
    .rst_early_n    (rst_early_n),
    .rst_late_n     (rst_late_n),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_rows     (chunk_rows),
    .chunk_count    (chunk_count),
    .chunk_page_end (chunk_page_end),
    .chunk_pass_end (chunk_pass_end),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .pass_done      (pass_done)
  );

  // Workload
  int           block_rows [$];
  bit           block_page_end [$];
  bit           block_pass_end [$];
  int           block_first [$];
  int           block_lane [$];
  logic [4:0]   results [$];
  logic [127:0] expected [$];
  int           expected_rows [$];
  int           expected_passes;
  int           pass_block;

  // Traffic settings
  int           dispatch_percent;
  int           lane_percent;
  int           ready_percent;

  // Lane models
  int           lane_queue [LANES][$];
  int           lane_start [LANES][$];
  int           lane_active [LANES];
  int           lane_row [LANES];
  int           lane_outstanding [LANES];
  int           slot_return [$];
  int           slot_return_time [$];

  // Progress
  longint       cycle;
  int           next_block;
  int           beat_index;
  int           passes_done;
  int           errors;
  bit           pass_beat_taken;
  bit           held_valid;
  logic [127:0] held_data;
  longint       page_end_cycle [$];
  longint       lane_idle;
  bit           count_idle;

  function automatic void add_page(int rows_in_blocks [$], bit pass_end);
    logic [4:0] page_results [$];
    int first;
    for (int b = 0; b < rows_in_blocks.size(); b++) begin
      first = results.size();
      block_first.push_back(first);
      block_rows.push_back(rows_in_blocks[b]);
      block_page_end.push_back(b == rows_in_blocks.size() - 1);
      block_pass_end.push_back(pass_end && (b == rows_in_blocks.size() - 1));
      block_lane.push_back(pass_block % LANES);
      pass_block++;
      for (int r = 0; r < rows_in_blocks[b]; r++) begin
        logic [4:0] value;
        value = 5'($urandom);
        results.push_back(value);
        page_results.push_back(value);
      end
    end
    for (int start = 0; start < page_results.size(); start += 24) begin
      logic [127:0] beat;
      int count;
      beat = '0;
      count = page_results.size() - start;
      if (count > 24) begin
        count = 24;
      end
      for (int i = 0; i < count; i++) begin
        beat[5*i +: 5] = page_results[start + i];
      end
      beat[124:120] = 5'(count);
      beat[125] = (start + count == page_results.size());
      beat[126] = pass_end && (start + count == page_results.size());
      expected.push_back(beat);
      expected_rows.push_back(count);
    end
    if (pass_end) begin
      expected_passes++;
      pass_block = 0;
    end
  endfunction

  function automatic void add_random_pass(int pages);
    for (int p = 0; p < pages; p++) begin
      int blocks;
      int rows [$];
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 2) begin
        blocks = 1;
      end else if (choice < 8) begin
        blocks = $urandom_range(1, 20);
      end else begin
        blocks = $urandom_range(40, 64);
      end
      for (int b = 0; b < blocks; b++) begin
        if ($urandom_range(0, 9) < 6) begin
          rows.push_back(64);
        end else begin
          rows.push_back($urandom_range(1, 64));
        end
      end
      add_page(rows, p == pages - 1);
    end
  endfunction

  function automatic void add_full_pass(int pages, int page_rows);
    for (int p = 0; p < pages; p++) begin
      int rows [$];
      for (int left = page_rows; left > 0; left -= 64) begin
        rows.push_back((left > 64) ? 64 : left);
      end
      add_page(rows, p == pages - 1);
    end
  endfunction

  task automatic measure_full_rate(int page_rows, bit required);
    longint span;
    real rate;
    clear_traffic();
    dispatch_percent = 100;
    lane_percent = 100;
    ready_percent = 100;
    add_full_pass(40, page_rows);
    lane_idle = 0;
    count_idle = 1;
    wait_for_stream($sformatf("full rate, %0d rows a page", page_rows), 100000);
    count_idle = 0;
    // Pages 4 to 37, between the page ends of pages 3 and 37. The lanes give 16
    // rows a cycle when none of them idles. Lanes in step finish their blocks
    // together, so the egress runs in bursts and its figure over a window moves
    // by a few hundredths with where the two page ends fall.
    span = page_end_cycle[36] - page_end_cycle[2];
    rate = real'(34 * page_rows) / real'(span);
    $display("full rate, %0d rows a page: %.3f rows per cycle over pages 4 to 37, %0d lane idle cycles after page 3",
             page_rows, rate, lane_idle);
    if (required && (lane_idle != 0 || rate < 15.95)) begin
      $display("ERROR full rate: %.3f rows per cycle, %0d lane idle cycles", rate, lane_idle);
      errors++;
    end
  endtask

  function automatic void clear_traffic();
    block_rows.delete();
    block_page_end.delete();
    block_pass_end.delete();
    block_first.delete();
    block_lane.delete();
    results.delete();
    expected.delete();
    expected_rows.delete();
    expected_passes = 0;
    pass_block = 0;
    next_block = 0;
    beat_index = 0;
    passes_done = 0;
    pass_beat_taken = 0;
    held_valid = 0;
    page_end_cycle.delete();
    slot_return.delete();
    slot_return_time.delete();
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
      lane_start[l].delete();
      lane_active[l] = -1;
      lane_row[l] = 0;
      lane_outstanding[l] = 0;
    end
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(0, 99) < percent);
  endfunction

  // Dispatch, lanes and the egress receiver, one clock at a time
  always @(posedge clk) begin
    logic [15:0] valid_now;
    logic [15:0] last_now;
    logic [79:0] result_now;
    cycle++;

    if (!rst_late_n) begin
      blk_valid <= 1'b0;
      up_valid <= '0;
      up_last <= '0;
      out_ready <= 1'b0;
    end else begin
      // Receiver
      if (held_valid && !(out_valid && out_data == held_data)) begin
        $display("ERROR cycle %0d: beat changed or dropped before it was taken", cycle);
        errors++;
      end
      if (pass_beat_taken != pass_done) begin
        $display("ERROR cycle %0d: pass_done %0b, expected %0b", cycle, pass_done, pass_beat_taken);
        errors++;
      end
      if (pass_done) begin
        passes_done++;
      end
      pass_beat_taken = 0;
      held_valid = out_valid && !out_ready;
      held_data = out_data;
      if (out_valid && out_ready) begin
        if (beat_index >= expected.size()) begin
          $display("ERROR cycle %0d: beat beyond the expected stream", cycle);
          errors++;
        end else if (out_data !== expected[beat_index]) begin
          $display("ERROR cycle %0d: beat %0d is %h, expected %h", cycle, beat_index, out_data, expected[beat_index]);
          errors++;
        end
        if (out_data[125]) begin
          page_end_cycle.push_back(cycle);
        end
        pass_beat_taken = out_data[126];
        beat_index++;
      end
      out_ready <= chance(ready_percent);

      // Slot returns seen by dispatch
      while (slot_return.size() > 0 && slot_return_time[0] <= cycle) begin
        lane_outstanding[slot_return[0]]--;
        void'(slot_return.pop_front());
        void'(slot_return_time.pop_front());
      end

      // Dispatch
      if (merge_room && next_block < block_rows.size()
          && lane_outstanding[block_lane[next_block]] < 2 && chance(dispatch_percent)) begin
        int lane;
        lane = block_lane[next_block];
        blk_valid <= 1'b1;
        blk_lane <= 4'(lane);
        blk_rows <= 7'(block_rows[next_block]);
        blk_page_end <= block_page_end[next_block];
        blk_pass_end <= block_pass_end[next_block];
        lane_queue[lane].push_back(next_block);
        lane_start[lane].push_back(int'(cycle) + LATENCY);
        lane_outstanding[lane]++;
        next_block++;
      end else begin
        blk_valid <= 1'b0;
        blk_lane <= 4'($urandom);
        blk_rows <= 7'($urandom);
      end

      // Lanes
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
        if (lane_active[l] < 0 && count_idle && page_end_cycle.size() >= 3 && next_block < block_rows.size()) begin
          lane_idle++;
        end
        if (lane_active[l] >= 0 && chance(lane_percent)) begin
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
        end else begin
          result_now[20*slice + 5*aligner +: 5] = 5'($urandom);
        end
      end
      up_valid <= valid_now;
      up_last <= last_now;
      up_result <= result_now;
    end
  end

  // Reset as the synchronizer gives it: the early output leads by one cycle
  task automatic apply_reset(int cycles);
    rst_early_n <= 1'b0;
    @(posedge clk);
    rst_late_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_early_n <= 1'b1;
    @(posedge clk);
    rst_late_n <= 1'b1;
    @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (!rst_early_n && !rst_late_n && out_valid) begin
      $display("ERROR cycle %0d: out_valid high in reset", cycle);
      errors++;
    end
  end

  task automatic wait_for_stream(string name, int limit);
    int waited;
    waited = 0;
    while ((beat_index < expected.size() || passes_done < expected_passes) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (beat_index != expected.size() || passes_done != expected_passes) begin
      $display("ERROR %s: %0d of %0d beats and %0d of %0d passes after %0d cycles",
               name, beat_index, expected.size(), passes_done, expected_passes, limit);
      errors++;
    end else begin
      $display("%s: %0d beats, %0d blocks, %0d rows, %0d passes checked", name, beat_index,
               block_rows.size(), results.size(), passes_done);
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    clear_traffic();

    // Random blocks, lane gaps and egress stalls
    dispatch_percent = 70;
    lane_percent = 85;
    ready_percent = 60;
    add_random_pass(12);
    add_random_pass(6);
    add_random_pass(1);
    apply_reset(16);
    wait_for_stream("random", 200000);

    // Egress stalls alone, in bursts
    clear_traffic();
    dispatch_percent = 100;
    lane_percent = 100;
    ready_percent = 25;
    add_random_pass(8);
    wait_for_stream("stalls", 200000);

    // Reset in mid-traffic, then a fresh pass
    clear_traffic();
    dispatch_percent = 90;
    lane_percent = 95;
    ready_percent = 80;
    add_random_pass(10);
    repeat (700) @(posedge clk);
    $display("reset: %0d beats taken before reset", beat_index);
    rst_early_n <= 1'b0;
    @(posedge clk);
    rst_late_n <= 1'b0;
    repeat (16) @(posedge clk);
    clear_traffic();
    add_random_pass(4);
    rst_early_n <= 1'b1;
    @(posedge clk);
    rst_late_n <= 1'b1;
    wait_for_stream("after reset", 100000);

    // Full rate with out_ready high
    // Pages of whole mini-blocks keep every lane busy. At 4064 rows each page's
    // short last block falls on lane 15, which then waits for dispatch order, so
    // that figure is reported but not held to 16.
    measure_full_rate(4032, 1);
    measure_full_rate(4064, 0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
