// Unit testbench of rf_aligner: state after a reset, one overrun pulse a
// mini-block, and the words released with a mini-block's last row
module rf_aligner_rules_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         word_valid = 1'b0;
  logic [127:0] word_data = '0;
  logic         descriptor_valid = 1'b0;
  logic [31:0]  descriptor = '0;
  logic [1:0]   word_release;
  logic         row_valid;
  logic         row_last;
  logic         row_undecodable;
  logic [63:0]  row_code;
  logic [7:0]   row_length;
  logic         overrun;

  always #1 clk = !clk;

  rf_aligner dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .descriptor_valid(descriptor_valid),
    .descriptor      (descriptor),
    .word_release    (word_release),
    .row_valid       (row_valid),
    .row_last        (row_last),
    .row_undecodable (row_undecodable),
    .row_code        (row_code),
    .row_length      (row_length),
    .overrun         (overrun)
  );

  typedef struct packed {
    logic         descriptor;
    logic [127:0] data;
  } item_t;

  item_t items [$];
  int    block_words [$];
  int    errors = 0;

  function automatic int rand_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Mini-block of short and long rows. A cut block is shorter than its rows,
  // so it overruns and every row after the overrun is flushed.
  int expected_overruns = 0;
  bit block_bits [0:33279];

  task automatic build_block(input int cut_percent, input int bad_percent);
    int first;
    int rows;
    int position;
    int length;
    int words;
    bit bad;
    logic [31:0] word_descriptor;

    for (int i = 0; i < 33280; i++) begin
      block_bits[i] = 1'($urandom);
    end
    first = rand_range(0, 127);
    rows = rand_range(1, 40);
    position = first;
    for (int r = 0; r < rows; r++) begin
      int f;
      f = rand_range(0, 15);
      for (int i = 0; i < 4; i++) begin
        block_bits[position + i] = f[3-i];
      end
      if (f == 15) begin
        int code_length;
        code_length = rand_range(0, 120);
        for (int i = 0; i < 8; i++) begin
          block_bits[position + 4 + i] = code_length[7-i];
        end
        position += 12 + code_length;
      end else begin
        position += 5 + f;
      end
    end
    length = position - first;
    bad = rand_range(0, 99) < bad_percent;
    if (rand_range(0, 99) < cut_percent && rows > 1) begin
      length = rand_range(1, length - 1);
    end
    words = bad ? 0 : (first + length - 1) / 128 + 1;
    if (bad || length < position - first) begin
      expected_overruns += bad ? 0 : 1;
    end

    word_descriptor = {bad, 7'(rows), 1'b0, 15'(length), 1'b0, 7'(first)};
    items.push_back('{descriptor: 1'b1, data: {96'd0, word_descriptor}});
    for (int w = 0; w < words; w++) begin
      logic [127:0] data;
      for (int j = 0; j < 128; j++) begin
        data[j] = block_bits[128*w + j];
      end
      items.push_back('{descriptor: 1'b0, data: data});
    end
    block_words.push_back(words);
  endtask

  // Each cycle is sampled at its falling edge, where the lane's outputs are
  // settled, and the down link is driven there for the next rising edge
  int cycle = 0;
  int release_at [int];
  int released_before [int];
  int delivered_before [int];
  int released = 0;
  int delivered = 0;
  int credits = 8;
  int descriptors_out = 0;
  int stall_percent = 20;
  int blocks_done = 0;
  int words_done = 0;
  int overruns_seen = 0;
  int rows_checked = 0;
  bit running = 1'b0;

  task automatic clear_state();
    items.delete();
    block_words.delete();
    release_at.delete();
    released_before.delete();
    delivered_before.delete();
    released = 0;
    delivered = 0;
    credits = 8;
    descriptors_out = 0;
    blocks_done = 0;
    words_done = 0;
    expected_overruns = 0;
    overruns_seen = 0;
  endtask

  // After a block's last row every word left of it is stale, so the lane
  // releases the rest of that block, up to two words, in the last row's
  // cycle. The row leaves two cycles after that cycle.
  task automatic check_last_row();
    int jump;
    int remaining;
    int buffered;
    int want;
    jump = cycle - 2;
    words_done += block_words.pop_front();
    blocks_done++;
    if (!release_at.exists(jump)) begin
      return;
    end
    remaining = words_done - released_before[jump];
    buffered = delivered_before[jump] - released_before[jump];
    want = remaining < 0 ? 0 : remaining;
    want = want < buffered ? want : buffered;
    want = want < 2 ? want : 2;
    if (release_at[jump] != want) begin
      $display("ALIGNER FAIL block %0d: %0d words released with its last row, expected %0d (%0d of the block left, %0d buffered)",
               blocks_done, release_at[jump], want, remaining, buffered);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && running) begin
      release_at[cycle] = int'(word_release);
      released_before[cycle] = released;
      delivered_before[cycle] = delivered;
      released += int'(word_release);
      credits += int'(word_release);
      if (row_valid) begin
        rows_checked++;
        if (row_last) begin
          descriptors_out--;
          check_last_row();
        end
      end
      if (overrun) begin
        overruns_seen++;
      end

      word_valid = 1'b0;
      descriptor_valid = 1'b0;
      if (items.size() != 0 && rand_range(0, 99) >= stall_percent) begin
        if (items[0].descriptor && descriptors_out < 2) begin
          descriptor_valid = 1'b1;
          descriptor = items[0].data[31:0];
          descriptors_out++;
          void'(items.pop_front());
        end else if (!items[0].descriptor && credits > 0) begin
          word_valid = 1'b1;
          word_data = items[0].data;
          credits--;
          delivered++;
          void'(items.pop_front());
        end
      end
      cycle++;
    end
  end

  // Reset: every register of the lane is cleared, and each output holds its
  // reset value in the first cycle after the reset
  task automatic reset_lane(input int length);
    @(negedge clk);
    running = 1'b0;
    rst_n = 1'b0;
    word_valid = 1'b0;
    descriptor_valid = 1'b0;
    for (int t = 0; t < length; t++) begin
      @(negedge clk);
      word_valid = 1'($urandom);
      word_data = {4{$urandom}};
      descriptor_valid = 1'b0;
    end
    word_valid = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    if ({row_valid, row_last, row_undecodable, overrun, word_release} !== '0 || row_code !== '0 || row_length !== '0) begin
      $display("ALIGNER FAIL outputs in the first cycle after reset: valid %b last %b undecodable %b overrun %b release %0d code %h length %0d",
               row_valid, row_last, row_undecodable, overrun, word_release, row_code, row_length);
      errors++;
    end
    for (int k = 0; k < 8; k++) begin
      if (dut.buffer[k] !== '0) begin
        $display("ALIGNER FAIL word buffer entry %0d after reset: %h", k, dut.buffer[k]);
        errors++;
      end
    end
    clear_state();
    running = 1'b1;
  endtask

  task automatic run_blocks(input string name, input int blocks, input int cut_percent, input int bad_percent);
    int start;
    for (int b = 0; b < blocks; b++) begin
      build_block(cut_percent, bad_percent);
    end
    start = cycle;
    while ((items.size() != 0 || block_words.size() != 0) && cycle - start < 100000) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (block_words.size() != 0) begin
      $display("ALIGNER FAIL phase %s: %0d blocks unfinished", name, block_words.size());
      errors++;
    end
    if (overruns_seen != expected_overruns) begin
      $display("ALIGNER FAIL phase %s: %0d overrun pulses for %0d overrun mini-blocks", name, overruns_seen, expected_overruns);
      errors++;
    end
    $display("phase %s: %0d blocks, %0d rows, %0d overruns", name, blocks, rows_checked, overruns_seen);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset_lane(6);
    run_blocks("plain", 150, 0, 0);
    reset_lane(4);
    run_blocks("cut", 300, 40, 0);
    reset_lane(5);
    run_blocks("mixed", 300, 20, 5);
    reset_lane(4);
    if (errors == 0) begin
      $display("ALIGNER RULES PASS");
    end else begin
      $error("ALIGNER RULES FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
