// Host side of rf_top for the top-level unit benches, which set BENCH, PREDICATES and SEED first

  localparam real CLK_HALF = 344.8;
  localparam real REG_CLK_HALF = 2500.0;

  // Bench random numbers
  // A bench draws its own numbers, so that its inputs do not depend on the
  // simulator's seed or on the order of its processes.
  int unsigned random_state = SEED;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Clocks
  // reg_clk_stretch lengthens one low phase of reg_clk once, so a bench can
  // move the phase between the clocks while the register port is idle.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real  reg_clk_stretch = 0.0;

  initial begin
    #(0.8 * real'(SEED % 3000) + 0.4);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    forever begin
      #(REG_CLK_HALF + reg_clk_stretch);
      reg_clk_stretch = 0.0;
      reg_clk = 1'b1;
      #(REG_CLK_HALF);
      reg_clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [8:0]   csr_addr = '0;
  logic [63:0]  csr_wdata = '0;
  logic         csr_ack;
  logic         csr_err;
  logic [63:0]  csr_rdata;
  logic [4:0]   scan_out;

  rf_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .out_data (out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .csr_req  (csr_req),
    .csr_we   (csr_we),
    .csr_addr (csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack  (csr_ack),
    .csr_err  (csr_err),
    .csr_rdata(csr_rdata),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (5'd0),
    .scan_out (scan_out)
  );

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL %0t cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  task automatic finish(input string figures);
    if (failures == 0) begin
      $display("PASS %s %s", BENCH, figures);
    end else begin
      $display("FAIL %s failures=%0d %s", BENCH, failures, figures);
    end
    $finish;
  endtask

  // Register port
  localparam logic [8:0] ADDR_PREDICATE = 9'h100;
  localparam logic [8:0] ADDR_COMMIT = 9'h140;
  localparam logic [8:0] ADDR_STATUS = 9'h141;
  localparam logic [8:0] ADDR_ERRORS = 9'h142;
  localparam logic [8:0] ADDR_REBUILD = 9'h148;
  localparam logic [8:0] ADDR_WORST = 9'h150;

  task automatic access(input bit we, input logic [8:0] addr, input logic [63:0] wdata,
                        output bit err, output logic [63:0] rdata);
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 40);
    err = csr_err;
    rdata = csr_rdata;
    csr_req = 1'b0;
    if (waited >= 40) begin
      fail($sformatf("no answer to the access of %h", addr));
      err = 1'b1;
      return;
    end
    do begin
      @(negedge reg_clk);
    end while (csr_ack);
  endtask

  task automatic write(input logic [8:0] addr, input logic [63:0] wdata, input bit refused = 1'b0);
    bit err;
    logic [63:0] rdata;
    access(1'b1, addr, wdata, err, rdata);
    if (err != refused) begin
      fail($sformatf("write of %h to %h: csr_err %0d, expected %0d", wdata, addr, err, refused));
    end
  endtask

  task automatic read(input logic [8:0] addr, output logic [63:0] rdata);
    bit err;
    access(1'b0, addr, 64'd0, err, rdata);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
  endtask

  // Waits for status.pass active to read 0, at most limit reads
  task automatic wait_idle(input int limit, output bit idle);
    logic [63:0] status;
    idle = 1'b0;
    for (int k = 0; k < limit && !idle; k++) begin
      read(ADDR_STATUS, status);
      idle = !status[0];
    end
  endtask

  // Ingress driver
  // Beats are offered in queue order. The beat with overall number hold_beat
  // is not offered while hold_beat is set.
  logic [255:0] in_queue [$];
  int           beats_taken = 0;
  int           hold_beat = -1;
  int           last_beat_cycle = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(in_queue.pop_front());
      beats_taken <= beats_taken + 1;
      last_beat_cycle <= cycle;
    end
  end

  always @(negedge clk) begin
    if (in_queue.size() > 0 && beats_taken != hold_beat) begin
      in_valid <= 1'b1;
      in_data <= in_queue[0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Egress monitor
  // A beat of no rows fails unless empty_beat_allowed is set. Such beats are
  // counted with the rows before them, and beats after the last one too.
  logic [4:0]   out_rows [$];
  bit           empty_beat_allowed = 1'b0;
  int           empty_beats = 0;
  logic [127:0] empty_beat_data;
  int           empty_beat_rows = 0;
  int           beats_after_empty = 0;
  int           page_ends [$];
  int           pass_ends = 0;
  int           last_out_cycle = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      int count;
      count = int'(out_data[124:120]);
      last_out_cycle = cycle;
      if (empty_beats > 0) begin
        beats_after_empty++;
      end
      if (count == 0) begin
        empty_beats++;
        empty_beat_data = out_data;
        empty_beat_rows = out_rows.size();
        beats_after_empty = 0;
      end
      if ((count < 1 && !empty_beat_allowed) || count > 24 || out_data[127]) begin
        fail($sformatf("egress beat %h", out_data));
      end
      for (int i = 0; i < 24; i++) begin
        if (i < count) begin
          out_rows.push_back(out_data[5 * i +: 5]);
        end else if (out_data[5 * i +: 5] !== 5'd0) begin
          fail($sformatf("unused row %0d of an egress beat is not 0", i));
        end
      end
      if (out_data[125]) begin
        page_ends.push_back(out_rows.size());
      end
      if (out_data[126]) begin
        pass_ends++;
        if (!out_data[125]) begin
          fail("pass end without page end");
        end
      end
    end
  end

  // Page in the making
  logic [255:0] page [128];

  function automatic void page_clear();
    for (int b = 0; b < 128; b++) begin
      page[b] = '0;
    end
  endfunction

  // A field of width bits at stream bit position, most significant bit first
  function automatic void page_bits(input int position, input int width, input logic [63:0] value);
    for (int k = 0; k < width; k++) begin
      page[(position + k) / 256][(position + k) % 256] = value[width - 1 - k];
    end
  endfunction

  function automatic void page_send();
    for (int b = 0; b < 128; b++) begin
      in_queue.push_back(page[b]);
    end
  endfunction

  // Code tables
  // Table t has count[t] entries, each of one key byte (the rest 0), a code
  // and one consumed byte.
  localparam int TABLES = 4;

  logic [7:0]  table_key [TABLES][512];
  logic [15:0] table_code [TABLES][512];
  int          table_code_length [TABLES][512];
  int          table_count [TABLES];

  // count entries with key bytes step apart and codes of fixed length, which
  // keeps the code in string order
  function automatic void table_make(input int t, input int count, input int step, input int length);
    table_count[t] = count;
    for (int i = 0; i < count; i++) begin
      table_key[t][i] = 8'(step * i);
      table_code[t][i] = 16'(i);
      table_code_length[t][i] = length;
    end
  endfunction

  function automatic logic [127:0] table_entry(input int t, input int i);
    logic [127:0] entry;
    entry = '0;
    entry[95:88] = table_key[t][i];
    entry[111:96] = table_code[t][i] << (16 - table_code_length[t][i]);
    entry[116:112] = 5'(table_code_length[t][i]);
    entry[123:120] = 4'd1;
    return entry;
  endfunction

  // Sends table t for chunk in pages of up to 255 entries
  function automatic void table_send(input int t, input int chunk);
    int count;
    int first;
    int entries;
    count = table_count[t];
    first = 0;
    while (first < count) begin
      entries = (count - first > 255) ? 255 : count - first;
      page_clear();
      page[0][1:0] = 2'd1;
      page[0][15:8] = 8'(chunk);
      page[0][23:16] = 8'(entries);
      page[0][40:32] = 9'(first);
      page[0][57:48] = 10'(count);
      for (int e = 0; e < entries; e++) begin
        page[(e + 1) / 2][128 * ((e + 1) % 2) +: 128] = table_entry(t, first + e);
      end
      page_send();
      first += entries;
    end
  endfunction

  // Strings and their codes
  typedef struct {
    int         length;
    logic [7:0] bytes [24];
  } text_t;

  typedef struct {
    logic [63:0] prefix;
    int          length;
    bit          cut;
  } code_t;

  function automatic text_t text_random(input int low_length, input int high_length);
    text_t text;
    text.length = random_range(low_length, high_length);
    for (int k = 0; k < 24; k++) begin
      text.bytes[k] = (k < text.length) ? 8'(random_next()) : 8'd0;
    end
    return text;
  endfunction

  // The encoding of the Interface document, Code tables and the bound rebuild
  function automatic code_t encode(input int t, input text_t text);
    code_t code;
    int    position;
    int    index;
    int    length;
    logic [15:0] bits;
    code.prefix = '0;
    code.length = 0;
    code.cut = 1'b0;
    position = 0;
    while (position < text.length) begin
      index = 0;
      for (int i = 0; i < table_count[t]; i++) begin
        if (table_key[t][i] <= text.bytes[position]) begin
          index = i;
        end
      end
      length = table_code_length[t][index];
      bits = table_code[t][index];
      for (int k = 0; k < length; k++) begin
        if (code.length == 64) begin
          code.cut = 1'b1;
          break;
        end
        code.prefix[63 - code.length] = bits[length - 1 - k];
        code.length++;
      end
      position++;
      if (code.cut) begin
        break;
      end
      if (code.length == 64 && position < text.length) begin
        code.cut = 1'b1;
        break;
      end
    end
    return code;
  endfunction

  // Bounds and predicates as the host wrote them
  text_t bound_text [2 * PREDICATES];
  bit    predicate_enable [PREDICATES];
  int    predicate_group [PREDICATES];

  task automatic bound_write(input int b, input text_t text);
    logic [191:0] words;
    bound_text[b] = text;
    words = '0;
    for (int k = 0; k < text.length; k++) begin
      words[191 - 8 * k -: 8] = text.bytes[k];
    end
    write(9'(3 * b), words[191:128]);
    if (text.length > 8) begin
      write(9'(3 * b + 1), words[127:64]);
    end
    if (text.length > 16) begin
      write(9'(3 * b + 2), words[63:0]);
    end
  endtask

  task automatic predicate_write(input int p, input bit enable, input int group);
    logic [63:0] value;
    predicate_enable[p] = enable;
    predicate_group[p] = group;
    value = '0;
    value[0] = enable;
    value[5:4] = 2'(group);
    value[12:8] = 5'(bound_text[2 * p].length);
    value[20:16] = 5'(bound_text[2 * p + 1].length);
    write(ADDR_PREDICATE + 9'(p), enable ? value : 64'd0);
  endtask

  function automatic void predicates_clear();
    for (int p = 0; p < PREDICATES; p++) begin
      predicate_enable[p] = 1'b0;
      predicate_group[p] = 0;
    end
    for (int b = 0; b < 2 * PREDICATES; b++) begin
      bound_text[b].length = 0;
      for (int k = 0; k < 24; k++) begin
        bound_text[b].bytes[k] = 8'd0;
      end
    end
  endfunction

  // Compares of the Interface document, Compare and match
  localparam int LESS = 0;
  localparam int EQUAL = 1;
  localparam int GREATER = 2;
  localparam int UNKNOWN = 3;

  function automatic int compare(input code_t row, input code_t bound);
    if (row.prefix < bound.prefix) begin
      return LESS;
    end
    if (row.prefix > bound.prefix) begin
      return GREATER;
    end
    if (row.length > 64) begin
      return UNKNOWN;
    end
    if (bound.cut) begin
      return LESS;
    end
    if (row.length < bound.length) begin
      return LESS;
    end
    if (row.length == bound.length) begin
      return EQUAL;
    end
    return GREATER;
  endfunction

  // Result of a row whose string has code row under table t
  function automatic logic [4:0] expected_result(input int t, input code_t row);
    logic [3:0] sure;
    logic [3:0] possible;
    logic [4:0] result;
    int low;
    int high;
    bit low_fail;
    bit high_fail;
    sure = '0;
    possible = '0;
    for (int p = 0; p < PREDICATES; p++) begin
      if (predicate_enable[p]) begin
        low = compare(row, encode(t, bound_text[2 * p]));
        high = compare(row, encode(t, bound_text[2 * p + 1]));
        low_fail = low == LESS;
        high_fail = high == GREATER;
        if ((low == GREATER || low == EQUAL) && (high == LESS || high == EQUAL)) begin
          sure[predicate_group[p]] = 1'b1;
        end else if (!low_fail && !high_fail && (low == UNKNOWN || high == UNKNOWN)) begin
          possible[predicate_group[p]] = 1'b1;
        end
      end
    end
    result[3:0] = sure;
    result[4] = |(possible & ~sure);
    return result;
  endfunction

  // Data pages
  // Rows are placed in mini-blocks of 64 from the first bit after the header,
  // each as its length prefix and code.
  localparam int ROWS_MAX = 4064;

  code_t row_code [ROWS_MAX];

  function automatic void data_page_make(input int chunk, input int rows, input bit pass_end);
    int blocks;
    int header_beats;
    int position;
    int offset [64];
    blocks = (rows + 63) / 64;
    header_beats = 1 + ((blocks > 12) ? (blocks - 12 + 15) / 16 : 0);
    position = 256 * header_beats;
    page_clear();
    for (int r = 0; r < rows; r++) begin
      if (r % 64 == 0) begin
        offset[r / 64] = position;
      end
      if (row_code[r].length <= 15) begin
        page_bits(position, 4, 64'(row_code[r].length - 1));
        position += 4;
      end else begin
        page_bits(position, 4, 64'd15);
        page_bits(position + 4, 8, 64'(row_code[r].length));
        position += 12;
      end
      for (int k = 0; k < row_code[r].length; k++) begin
        page_bits(position + k, 1, 64'(row_code[r].prefix[63 - k]));
      end
      position += row_code[r].length;
    end
    page[0][1:0] = 2'd0;
    page[0][2] = pass_end;
    page[0][15:8] = 8'(chunk);
    page[0][27:16] = 12'(rows);
    page[0][38:32] = 7'(blocks);
    page[0][63:48] = 16'(position);
    for (int k = 0; k < blocks; k++) begin
      if (k < 12) begin
        page[0][64 + 16 * k +: 16] = 16'(offset[k]);
      end else begin
        page[1 + (k - 12) / 16][16 * ((k - 12) % 16) +: 16] = 16'(offset[k]);
      end
    end
  endfunction

  // Puts one header error into the data page in the making and gives the rows
  // that the page must then give, each with recheck set
  function automatic int header_error_make(input string fault);
    int rows;
    int blocks;
    rows = int'(page[0][27:16]);
    blocks = int'(page[0][38:32]);
    case (fault)
      "kind2": begin
        page[0][1:0] = 2'd2;
        return 0;
      end
      "kind3": begin
        page[0][1:0] = 2'd3;
        return 0;
      end
      "rows0": begin
        page[0][27:16] = 12'd0;
        return 0;
      end
      "rows4065": begin
        page[0][27:16] = 12'd4065;
        return ROWS_MAX;
      end
      "blocks": begin
        page[0][38:32] = 7'(blocks + 1);
      end
      "falling": begin
        logic [15:0] offset;
        if (blocks < 4) begin
          fail("a page of falling offsets needs four mini-blocks");
        end
        offset = page[0][64 + 32 +: 16];
        page[0][64 + 32 +: 16] = page[0][64 + 48 +: 16];
        page[0][64 + 48 +: 16] = offset;
      end
      "offset0": begin
        page[0][79:64] = 16'd128;
      end
      "end_high": begin
        page[0][63:48] = 16'd32769;
      end
      "end_low": begin
        if (blocks > 12) begin
          fail("end_low takes at most 12 mini-blocks");
        end
        page[0][63:48] = page[0][64 + 16 * (blocks - 1) +: 16];
      end
      default: begin
        fail({"no header error ", fault});
      end
    endcase
    return rows;
  endfunction

  // Expected results, in row order
  logic [4:0] expect_rows [$];
  int         expect_page_ends [$];

  // Rows of random strings under table t: the page's codes and their results
  function automatic void rows_random(input int t, input int rows, input int low_length, input int high_length);
    text_t text;
    for (int r = 0; r < rows; r++) begin
      text = text_random(low_length, high_length);
      row_code[r] = encode(t, text);
    end
  endfunction

  function automatic void rows_expect(input int t, input int rows);
    for (int r = 0; r < rows; r++) begin
      expect_rows.push_back(expected_result(t, row_code[r]));
    end
    if (rows > 0) begin
      expect_page_ends.push_back(expect_rows.size());
    end
  endfunction

  // Rows of a page with a header error: recheck, no match
  function automatic void rows_expect_recheck(input int rows);
    for (int r = 0; r < rows; r++) begin
      expect_rows.push_back(5'h10);
    end
    if (rows > 0) begin
      expect_page_ends.push_back(expect_rows.size());
    end
  endfunction

  // Compares the egress so far with the expected rows and page ends
  function automatic void egress_check(input string what);
    int wrong;
    wrong = 0;
    if (out_rows.size() != expect_rows.size()) begin
      fail($sformatf("%s: %0d rows out, %0d expected", what, out_rows.size(), expect_rows.size()));
    end
    for (int r = 0; r < out_rows.size() && r < expect_rows.size(); r++) begin
      if (out_rows[r] !== expect_rows[r]) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("%s: row %0d result %h, expected %h", what, r, out_rows[r], expect_rows[r]));
        end
      end
    end
    if (wrong > 5) begin
      fail($sformatf("%s: %0d rows wrong in all", what, wrong));
    end
    if (page_ends.size() != expect_page_ends.size()) begin
      fail($sformatf("%s: %0d page ends out, %0d expected", what, page_ends.size(), expect_page_ends.size()));
    end else begin
      foreach (page_ends[k]) begin
        if (page_ends[k] != expect_page_ends[k]) begin
          fail($sformatf("%s: page end %0d after row %0d, expected after row %0d", what, k, page_ends[k],
                         expect_page_ends[k]));
        end
      end
    end
  endfunction

  function automatic void egress_clear();
    out_rows.delete();
    page_ends.delete();
    expect_rows.delete();
    expect_page_ends.delete();
    pass_ends = 0;
    empty_beats = 0;
    beats_after_empty = 0;
  endfunction

  // Waits until limit cycles have passed or the egress holds rows rows and
  // passes pass ends
  task automatic wait_egress(input int rows, input int passes, input int limit, output bit done);
    int waited;
    waited = 0;
    while ((out_rows.size() < rows || pass_ends < passes) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    done = out_rows.size() >= rows && pass_ends >= passes;
  endtask
