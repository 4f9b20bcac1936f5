// Unit testbench of rf_aligner against a row model of the mini-block format
module rf_aligner_tb;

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

  // Expected rows and down-link items
  typedef struct packed {
    logic        last;
    logic        undecodable;
    logic [63:0] code;
    logic [7:0]  length;
  } row_t;

  typedef struct packed {
    logic         descriptor;
    logic [127:0] data;
  } item_t;

  row_t  expected [$];
  item_t items [$];
  int    expected_overruns = 0;
  int    seen_overruns = 0;
  int    blocks_built = 0;
  int    rows_seen = 0;
  int    errors = 0;

  // Block generation modes
  int mode_long_percent = 25;
  int mode_huge_percent = 0;
  int mode_bad_percent = 0;
  int mode_cut_percent = 0;
  int mode_odd_percent = 0;

  bit block_bits [0:33279];

  function automatic int rand_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic put_field(inout int position, input int width, input int value);
    for (int i = 0; i < width; i++) begin
      block_bits[position + i] = value[width-1-i];
    end
    position += width;
  endtask

  task automatic build_block();
    int first;
    int rows;
    int position;
    int row_bits;
    int length;
    int words;
    int end_bit;
    bit bad;
    bit dead;
    logic [31:0] word_descriptor;

    for (int i = 0; i < 33280; i++) begin
      block_bits[i] = 1'($urandom);
    end
    first = rand_range(0, 127);
    rows = rand_range(1, 64);
    position = first;

    // Rows in stream order
    for (int r = 0; r < rows; r++) begin
      int pick;
      pick = rand_range(0, 99);
      if (pick < mode_huge_percent) begin
        int code_length;
        code_length = rand_range(89, 255);
        put_field(position, 4, 15);
        put_field(position, 8, code_length);
        for (int i = 0; i < code_length; i++) begin
          block_bits[position + i] = 1'($urandom);
        end
        position += code_length;
      end else if (pick < mode_huge_percent + mode_long_percent) begin
        int code_length;
        code_length = rand_range(0, 88);
        put_field(position, 4, 15);
        put_field(position, 8, code_length);
        for (int i = 0; i < code_length; i++) begin
          block_bits[position + i] = 1'($urandom);
        end
        position += code_length;
      end else begin
        int f;
        f = rand_range(0, 14);
        put_field(position, 4, f);
        for (int i = 0; i <= f; i++) begin
          block_bits[position + i] = 1'($urandom);
        end
        position += f + 1;
      end
    end
    row_bits = position - first;
    length = row_bits;

    // Malformed blocks
    bad = rand_range(0, 99) < mode_bad_percent;
    if (rand_range(0, 99) < mode_cut_percent) begin
      length = rand_range(0, row_bits - 1);
    end else if (rand_range(0, 99) < mode_odd_percent) begin
      length = row_bits + rand_range(0, 300);
    end
    end_bit = first + length;
    words = (bad || length == 0) ? 0 : (end_bit - 1) / 128 + 1;

    // Model decode
    position = first;
    dead = bad;
    for (int r = 0; r < rows; r++) begin
      row_t row;
      int f;
      int code_length;
      int header;
      row.last = r == rows - 1;
      row.undecodable = 1'b1;
      row.code = '0;
      row.length = '0;
      if (!dead) begin
        header = 4;
        code_length = 0;
        if (position + 4 > end_bit) begin
          dead = 1'b1;
        end else begin
          f = 0;
          for (int i = 0; i < 4; i++) begin
            f = f * 2 + int'(block_bits[position + i]);
          end
          if (f != 15) begin
            code_length = f + 1;
          end else if (position + 12 > end_bit) begin
            dead = 1'b1;
          end else begin
            for (int i = 0; i < 8; i++) begin
              code_length = code_length * 2 + int'(block_bits[position + 4 + i]);
            end
            header = 12;
          end
          if (position + header + code_length > end_bit) begin
            dead = 1'b1;
          end
        end
        if (dead) begin
          expected_overruns++;
        end else begin
          row.undecodable = 1'b0;
          row.length = 8'(code_length);
          for (int i = 0; i < 64 && i < code_length; i++) begin
            row.code[63-i] = block_bits[position + header + i];
          end
          position += header + code_length;
        end
      end
      expected.push_back(row);
    end

    // Items
    word_descriptor = {bad, 7'(rows), 1'b0, 15'(length), 1'b0, 7'(first)};
    items.push_back('{descriptor: 1'b1, data: {96'd0, word_descriptor}});
    for (int w = 0; w < words; w++) begin
      logic [127:0] data;
      for (int j = 0; j < 128; j++) begin
        data[j] = block_bits[128*w + j];
      end
      items.push_back('{descriptor: 1'b0, data: data});
    end
    blocks_built++;
  endtask

  // Down-link driver following the top's credit and slot rules
  int credits = 8;
  int descriptors_out = 0;
  int stall_percent = 0;
  longint cycles = 0;
  longint busy_cycles = 0;
  longint gap_hits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (row_valid) begin
        busy_cycles <= busy_cycles + 1;
      end
      if (dut.jump && dut.queued_valid && dut.end_word <= 10'd3 && dut.next_words_buffered) begin
        gap_hits <= gap_hits + 1;
      end
    end
  end

  // Items are driven at the falling edge. The release of the present cycle is
  // counted before the choice, since the freed entry is written at the same edge.
  task automatic drive_cycle();
    item_t head;
    @(negedge clk);
    credits += int'(word_release);
    word_valid = 1'b0;
    descriptor_valid = 1'b0;
    if (items.size() != 0 && rand_range(0, 99) >= stall_percent) begin
      head = items[0];
      if (head.descriptor && descriptors_out < 2) begin
        descriptor_valid = 1'b1;
        descriptor = head.data[31:0];
        descriptors_out++;
        void'(items.pop_front());
      end else if (!head.descriptor && credits > 0) begin
        word_valid = 1'b1;
        word_data = head.data;
        credits--;
        void'(items.pop_front());
      end
    end
  endtask

  // Row checker
  always @(posedge clk) begin
    if (rst_n && row_valid) begin
      row_t want;
      rows_seen <= rows_seen + 1;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected row");
        errors <= errors + 1;
      end else begin
        want = expected.pop_front();
        if (row_last != want.last || row_undecodable != want.undecodable
            || (!want.undecodable && (row_code != want.code || row_length != want.length))) begin
          $display("ERROR: row %0d got last %b undecodable %b length %0d code %h, want last %b undecodable %b length %0d code %h",
                   rows_seen, row_last, row_undecodable, row_length, row_code,
                   want.last, want.undecodable, want.length, want.code);
          errors <= errors + 1;
        end
        if (row_last) begin
          descriptors_out--;
        end
      end
    end
    if (rst_n && overrun) begin
      seen_overruns <= seen_overruns + 1;
    end
  end

  task automatic run_phase(string name, int blocks, bit measure);
    longint start_cycles;
    longint start_busy;
    real rate;
    for (int b = 0; b < blocks; b++) begin
      build_block();
    end
    start_cycles = cycles;
    start_busy = busy_cycles;
    while (items.size() != 0 && cycles - start_cycles < 200000) begin
      drive_cycle();
    end
    if (items.size() != 0) begin
      $display("ERROR: phase %s stopped with %0d items unsent", name, items.size());
      errors++;
      items.delete();
    end
    for (int i = 0; i < 400 && expected.size() != 0; i++) begin
      drive_cycle();
    end
    rate = real'(busy_cycles - start_busy) / real'(cycles - start_cycles);
    $display("phase %s: %0d blocks, rows/cycle %0.3f, left %0d", name, blocks, rate, expected.size());
    if (expected.size() != 0) begin
      $display("ERROR: phase %s left %0d rows", name, expected.size());
      errors++;
      expected.delete();
    end
    if (measure && rate < 0.97) begin
      $display("ERROR: phase %s below one row a cycle", name);
      errors++;
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Sustained short rows, averaging 12 bits
    mode_long_percent = 0;
    run_phase("short", 200, 1'b1);

    // Rows of 5 to 100 bits
    mode_long_percent = 25;
    run_phase("mixed", 200, 1'b0);

    // Long rows, stalls, malformed blocks
    mode_huge_percent = 5;
    mode_bad_percent = 8;
    mode_cut_percent = 10;
    mode_odd_percent = 5;
    stall_percent = 30;
    run_phase("malformed", 600, 1'b0);

    repeat (20) @(posedge clk);
    $display("rows %0d, overruns %0d of %0d, no-gap cases %0d", rows_seen, seen_overruns, expected_overruns, gap_hits);
    if (seen_overruns != expected_overruns) begin
      $display("ERROR: overrun pulses %0d, expected %0d", seen_overruns, expected_overruns);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rf_aligner_tb");
    end else begin
      $display("FAIL rf_aligner_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
