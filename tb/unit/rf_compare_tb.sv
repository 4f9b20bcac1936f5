// Unit testbench of rf_compare_bank and rf_combiner: tie rules, bound sets, groups and recheck
module rf_compare_tb;

  localparam int P = 8;
  localparam int BOUNDS = 2 * P;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic              cbi_valid = 1'b0;
  logic [5:0]        cbi_index = '0;
  logic [63:0]       cbi_code = '0;
  logic [6:0]        cbi_length = '0;
  logic              cbi_cut = 1'b0;
  logic              marker = 1'b0;
  logic [3:0]        row_valid = '0;
  logic [3:0]        row_last = '0;
  logic [3:0]        row_undecodable = '0;
  logic [255:0]      row_code = '0;
  logic [31:0]       row_length = '0;
  logic [3:0]        cmp_valid;
  logic [3:0]        cmp_last;
  logic [3:0]        cmp_undecodable;
  logic [8*P-1:0]    cmp_less;
  logic [8*P-1:0]    cmp_greater;
  logic [P-1:0]      cfg_enable = '0;
  logic [2*P-1:0]    cfg_group = '0;
  logic              chunk_bad = 1'b0;
  logic [3:0]        up_valid;
  logic [3:0]        up_last;
  logic [19:0]       up_result;

  rf_compare_bank #(
    .PREDICATES(P)
  ) bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  rf_combiner #(
    .PREDICATES(P)
  ) combiner (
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

  // Compare outcomes: 0 less, 1 equal, 2 greater, 3 unknown
  localparam int LESS = 0;
  localparam int EQUAL = 1;
  localparam int GREATER = 2;
  localparam int UNKNOWN = 3;

  // Bound sets as the model sees them
  logic [63:0] model_shadow_code [BOUNDS];
  int          model_shadow_length [BOUNDS];
  bit          model_shadow_cut [BOUNDS];
  logic [63:0] model_code [BOUNDS];
  int          model_length [BOUNDS];
  bit          model_cut [BOUNDS];

  function automatic int compare(logic [63:0] row, int row_bits, logic [63:0] bound, int bound_bits, bit cut);
    if (row < bound) begin
      return LESS;
    end
    if (row > bound) begin
      return GREATER;
    end
    if (row_bits > 64) begin
      return UNKNOWN;
    end
    if (cut) begin
      return LESS;
    end
    if (row_bits < bound_bits) begin
      return LESS;
    end
    if (row_bits == bound_bits) begin
      return EQUAL;
    end
    return GREATER;
  endfunction

  function automatic logic [4:0] combine(int outcome [BOUNDS], bit undecodable);
    bit [3:0] match;
    bit [3:0] maybe;
    bit       recheck;
    if (undecodable || chunk_bad) begin
      return 5'b10000;
    end
    match = '0;
    maybe = '0;
    for (int p = 0; p < P; p++) begin
      int low;
      int high;
      int g;
      low = outcome[2*p];
      high = outcome[2*p+1];
      g = int'(cfg_group[2*p +: 2]);
      if (cfg_enable[p]) begin
        if ((low == GREATER || low == EQUAL) && (high == LESS || high == EQUAL)) begin
          match[g] = 1'b1;
        end else if (low != LESS && high != GREATER && (low == UNKNOWN || high == UNKNOWN)) begin
          maybe[g] = 1'b1;
        end
      end
    end
    recheck = (maybe & ~match) != 4'd0;
    return {recheck, match};
  endfunction

  // Expected results a lane
  typedef struct {
    int         outcome [BOUNDS];
    logic [4:0] result;
    bit         last;
    string      name;
    int         check_bound;
    int         check_outcome;
  } expect_t;

  expect_t queue_compare [4][$];
  expect_t queue_result [4][$];
  int errors = 0;
  int rows_checked = 0;
  int directed_checked = 0;

  task automatic write_bound(int index, logic [63:0] code, int length, bit cut);
    @(negedge clk);
    cbi_valid = 1'b1;
    cbi_index = 6'(index);
    cbi_code = code;
    cbi_length = 7'(length);
    cbi_cut = cut;
    model_shadow_code[index] = code;
    model_shadow_length[index] = length;
    model_shadow_cut[index] = cut;
    @(negedge clk);
    cbi_valid = 1'b0;
  endtask

  task automatic swap_sets();
    repeat (4) @(negedge clk);
    marker = 1'b1;
    for (int b = 0; b < BOUNDS; b++) begin
      model_code[b] = model_shadow_code[b];
      model_length[b] = model_shadow_length[b];
      model_cut[b] = model_shadow_cut[b];
    end
    @(negedge clk);
    marker = 1'b0;
    @(negedge clk);
  endtask

  // Drives one row on one lane in the present cycle; several lanes may be set
  // before the cycle is closed with next_cycle.
  task automatic put_row(int lane, logic [63:0] code, int length, bit undecodable, string name, int check_bound, int check_outcome);
    expect_t item;
    row_valid[lane] = 1'b1;
    row_last[lane] = 1'($urandom);
    row_undecodable[lane] = undecodable;
    row_code[64*lane +: 64] = code;
    row_length[8*lane +: 8] = 8'(length);
    for (int b = 0; b < BOUNDS; b++) begin
      item.outcome[b] = compare(code, length, model_code[b], model_length[b], model_cut[b]);
    end
    item.result = combine(item.outcome, undecodable);
    item.last = row_last[lane];
    item.name = name;
    item.check_bound = check_bound;
    item.check_outcome = check_outcome;
    queue_compare[lane].push_back(item);
    queue_result[lane].push_back(item);
  endtask

  task automatic next_cycle();
    @(negedge clk);
    row_valid = '0;
  endtask

  // Checkers
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (cmp_valid[l]) begin
          expect_t want;
          want = queue_compare[l].pop_front();
          for (int b = 0; b < BOUNDS; b++) begin
            int got;
            bit less_bit;
            bit greater_bit;
            less_bit = cmp_less[l*BOUNDS+b];
            greater_bit = cmp_greater[l*BOUNDS+b];
            got = less_bit && greater_bit ? UNKNOWN : less_bit ? LESS : greater_bit ? GREATER : EQUAL;
            if (!cmp_undecodable[l] && got != want.outcome[b]) begin
              $display("ERROR: %s lane %0d bound %0d got %0d want %0d", want.name, l, b, got, want.outcome[b]);
              errors++;
            end
          end
          if (want.check_bound >= 0) begin
            directed_checked++;
            if (want.outcome[want.check_bound] != want.check_outcome) begin
              $display("ERROR: %s: rule model gives %0d, directed %0d", want.name, want.outcome[want.check_bound], want.check_outcome);
              errors++;
            end
          end
        end
        if (up_valid[l]) begin
          expect_t want;
          want = queue_result[l].pop_front();
          rows_checked++;
          if (up_result[5*l +: 5] != want.result || up_last[l] != want.last) begin
            $display("ERROR: %s lane %0d result %b last %b, want %b %b", want.name, l, up_result[5*l +: 5], up_last[l], want.result, want.last);
            errors++;
          end
        end
      end
    end
  end

  // Code cut to its first bits
  function automatic logic [63:0] left_bits(logic [63:0] value, int bits);
    if (bits <= 0) begin
      return 64'd0;
    end
    if (bits >= 64) begin
      return value;
    end
    return value & ~({64{1'b1}} >> bits);
  endfunction

  // Directed ties. Predicate 0 has low bound 0110 then zeros (8 bits) and high
  // bound 0110 1 (5 bits); predicate 1 has cut bounds of 64 bits.
  localparam logic [63:0] PREFIX = 64'h6000_0000_0000_0000;
  localparam logic [63:0] HIGH0 = 64'h6800_0000_0000_0000;
  localparam logic [63:0] CUT_LOW = 64'h1234_5678_9ABC_DEF0;
  localparam logic [63:0] CUT_HIGH = 64'h1234_5678_9ABC_DEF8;

  task automatic directed();
    write_bound(0, PREFIX, 8, 1'b0);
    write_bound(1, HIGH0, 5, 1'b0);
    write_bound(2, CUT_LOW, 64, 1'b1);
    write_bound(3, CUT_HIGH, 64, 1'b1);
    write_bound(4, PREFIX, 4, 1'b0);
    write_bound(5, PREFIX, 4, 1'b0);
    write_bound(6, 64'h0, 0, 1'b0);
    write_bound(7, {64{1'b1}}, 64, 1'b0);
    swap_sets();
    cfg_enable = 8'b0000_1111;
    cfg_group = {8'd0, 2'd3, 2'd2, 2'd1, 2'd0};

    // Row a prefix of the low bound: 0110 (4 bits) is below 0110 0000 (8 bits)
    put_row(0, PREFIX, 4, 1'b0, "row prefix of low bound", 0, LESS);
    // Same code with the bound's length is equal, longer is greater
    put_row(1, PREFIX, 8, 1'b0, "row equal to low bound", 0, EQUAL);
    put_row(2, PREFIX, 12, 1'b0, "low bound prefix of row", 0, GREATER);
    next_cycle();
    // Bound a prefix of the row at the high bound: 01101 then zeros is above 01101
    put_row(0, HIGH0, 9, 1'b0, "high bound prefix of row", 1, GREATER);
    put_row(1, HIGH0, 5, 1'b0, "row equal to high bound", 1, EQUAL);
    put_row(2, 64'h6000_0000_0000_0000, 3, 1'b0, "row below high bound", 1, LESS);
    put_row(3, 64'h4000_0000_0000_0000, 2, 1'b0, "row prefix of high bound", 1, LESS);
    next_cycle();
    // Cut bounds: a row ending within 64 bits that ties sorts below
    put_row(0, CUT_LOW, 64, 1'b0, "tie with cut low bound", 2, LESS);
    put_row(1, CUT_HIGH, 64, 1'b0, "tie with cut high bound", 3, LESS);
    put_row(2, left_bits(CUT_LOW, 40), 40, 1'b0, "row prefix of cut low bound", 2, LESS);
    put_row(3, CUT_HIGH, 70, 1'b0, "long tie with cut high bound", 3, UNKNOWN);
    next_cycle();
    // Rows longer than 64 bits
    put_row(0, CUT_LOW, 65, 1'b0, "65-bit tie with low bound", 2, UNKNOWN);
    put_row(1, CUT_LOW, 255, 1'b0, "255-bit tie with low bound", 2, UNKNOWN);
    put_row(2, CUT_LOW + 64'd1, 100, 1'b0, "long row above low bound", 2, GREATER);
    put_row(3, CUT_HIGH - 64'd1, 100, 1'b0, "long row below high bound", 3, LESS);
    next_cycle();
    // Prefix ties where both lengths are 4
    put_row(0, PREFIX, 4, 1'b0, "equal 4-bit row", 4, EQUAL);
    put_row(1, PREFIX, 3, 1'b0, "row shorter than 4-bit bound", 4, LESS);
    put_row(2, 64'h0, 0, 1'b0, "empty row against empty bound", 6, EQUAL);
    put_row(3, {64{1'b1}}, 200, 1'b0, "long row tied with top bound", 7, UNKNOWN);
    next_cycle();
    // Undecodable rows and a bad chunk give recheck and no match
    put_row(0, CUT_LOW, 64, 1'b1, "undecodable row", -1, 0);
    put_row(1, HIGH0, 5, 1'b0, "row before bad chunk", -1, 0);
    next_cycle();
    repeat (6) next_cycle();
    chunk_bad = 1'b1;
    put_row(2, HIGH0, 5, 1'b0, "row in bad chunk", -1, 0);
    next_cycle();
    repeat (6) next_cycle();
    chunk_bad = 1'b0;
  endtask

  // Random bounds and rows sharing their prefixes
  task automatic random_pass(int rows);
    for (int b = 0; b < BOUNDS; b++) begin
      int length;
      bit cut;
      length = int'($urandom_range(0, 64));
      cut = length == 64 && $urandom_range(0, 1) == 1;
      write_bound(b, left_bits({$urandom, $urandom}, length), length, cut);
    end
    swap_sets();
    cfg_enable = P'($urandom);
    cfg_group = (2*P)'({$urandom, $urandom});
    for (int r = 0; r < rows; r++) begin
      for (int l = 0; l < 4; l++) begin
        if ($urandom_range(0, 9) != 0) begin
          int b;
          int length;
          logic [63:0] code;
          b = int'($urandom_range(0, BOUNDS - 1));
          case ($urandom_range(0, 3))
            0: length = int'($urandom_range(0, 64));
            1: length = model_length[b];
            2: length = int'($urandom_range(65, 255));
            default: length = model_length[b] + int'($urandom_range(0, 2)) - 1;
          endcase
          if (length < 0) begin
            length = 0;
          end
          code = left_bits(model_code[b], length);
          if ($urandom_range(0, 2) == 0) begin
            code = left_bits({$urandom, $urandom}, length);
          end
          put_row(l, code, length, $urandom_range(0, 30) == 0, "random", -1, 0);
        end
      end
      next_cycle();
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int b = 0; b < BOUNDS; b++) begin
      model_shadow_code[b] = '0;
      model_shadow_length[b] = 0;
      model_shadow_cut[b] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    swap_sets();
    directed();
    for (int pass = 0; pass < 20; pass++) begin
      random_pass(500);
    end
    repeat (10) next_cycle();
    for (int l = 0; l < 4; l++) begin
      if (queue_result[l].size() != 0) begin
        $display("ERROR: lane %0d has %0d results missing", l, queue_result[l].size());
        errors++;
      end
    end
    $display("rows %0d, directed cases %0d", rows_checked, directed_checked);
    if (directed_checked != 19) begin
      $display("ERROR: directed cases not all seen");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rf_compare_tb");
    end else begin
      $display("FAIL rf_compare_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
