// Slice-level smoke test of the datapath: link, four aligners, comparators and combiner
module rf_slice_dp_tb;

  localparam int P = 16;
  localparam int BOUNDS = 2 * P;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dn_valid = 1'b0;
  logic [1:0]   dn_kind = '0;
  logic [1:0]   dn_lane = '0;
  logic [127:0] dn_data = '0;
  logic [3:0]   dn_credit;
  logic         cbi_valid = 1'b0;
  logic [5:0]   cbi_index = '0;
  logic [63:0]  cbi_code = '0;
  logic [6:0]   cbi_length = '0;
  logic         cbi_cut = 1'b0;
  logic [3:0]   up_valid;
  logic [3:0]   up_last;
  logic [19:0]  up_result;
  logic [3:0]   scan_out;
  logic         sts_block_overrun;
  logic         bnd_req_valid;
  logic [5:0]   bnd_req_index;
  logic         cbo_valid;
  logic [5:0]   cbo_index;
  logic [63:0]  cbo_code;
  logic [6:0]   cbo_length;
  logic         cbo_cut;
  logic         sts_rebuild_done;
  logic [7:0]   sts_rebuild_chunk;
  logic         sts_rebuild_bad;
  logic [15:0]  sts_rebuild_cycles;
  logic [15:0]  sts_rebuild_searches;

  always #1 clk = !clk;

  rf_slice #(
    .PREDICATES(P)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_id            (2'd0),
    .scan_en             (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out),
    .dn_valid            (dn_valid),
    .dn_kind             (dn_kind),
    .dn_lane             (dn_lane),
    .dn_data             (dn_data),
    .dn_credit           (dn_credit),
    .tbl_valid           (1'b0),
    .tbl_start           (1'b0),
    .tbl_chunk           (8'd0),
    .tbl_count           (10'd0),
    .tbl_index           (9'd0),
    .tbl_mask            (2'd0),
    .tbl_data            (256'd0),
    .bnd_req_valid       (bnd_req_valid),
    .bnd_req_index       (bnd_req_index),
    .bnd_req_ready       (1'b0),
    .bnd_rsp_valid       (1'b0),
    .bnd_rsp_word        (2'd0),
    .bnd_rsp_data        (64'd0),
    .cbo_valid           (cbo_valid),
    .cbo_index           (cbo_index),
    .cbo_code            (cbo_code),
    .cbo_length          (cbo_length),
    .cbo_cut             (cbo_cut),
    .cbo_ready           (1'b1),
    .cbi_valid           (cbi_valid),
    .cbi_index           (cbi_index),
    .cbi_code            (cbi_code),
    .cbi_length          (cbi_length),
    .cbi_cut             (cbi_cut),
    .up_valid            (up_valid),
    .up_last             (up_last),
    .up_result           (up_result),
    .sts_rebuild_done    (sts_rebuild_done),
    .sts_rebuild_chunk   (sts_rebuild_chunk),
    .sts_rebuild_bad     (sts_rebuild_bad),
    .sts_rebuild_cycles  (sts_rebuild_cycles),
    .sts_rebuild_searches(sts_rebuild_searches),
    .sts_block_overrun   (sts_block_overrun)
  );

  // Configuration and bounds of the model
  bit [P-1:0]   enable;
  bit [2*P-1:0] group;
  logic [63:0]  shadow_code [BOUNDS];
  int           shadow_length [BOUNDS];
  bit           shadow_cut [BOUNDS];
  logic [63:0]  bound_code [BOUNDS];
  int           bound_length [BOUNDS];
  bit           bound_cut [BOUNDS];
  bit           chunk_bad = 1'b0;

  localparam int LESS = 0;
  localparam int EQUAL = 1;
  localparam int GREATER = 2;
  localparam int UNKNOWN = 3;

  function automatic int compare(logic [63:0] row, int row_bits, logic [63:0] bound, int bound_bits, bit cut);
    if (row != bound) begin
      return row < bound ? LESS : GREATER;
    end
    if (row_bits > 64) begin
      return UNKNOWN;
    end
    if (cut || row_bits < bound_bits) begin
      return LESS;
    end
    return row_bits == bound_bits ? EQUAL : GREATER;
  endfunction

  function automatic logic [4:0] result_of(logic [63:0] code, int length, bit undecodable);
    bit [3:0] match;
    bit [3:0] maybe;
    if (undecodable || chunk_bad) begin
      return 5'b10000;
    end
    match = '0;
    maybe = '0;
    for (int p = 0; p < P; p++) begin
      int low;
      int high;
      low = compare(code, length, bound_code[2*p], bound_length[2*p], bound_cut[2*p]);
      high = compare(code, length, bound_code[2*p+1], bound_length[2*p+1], bound_cut[2*p+1]);
      if (enable[p]) begin
        if (low != LESS && low != UNKNOWN && high != GREATER && high != UNKNOWN) begin
          match[group[2*p +: 2]] = 1'b1;
        end else if (low != LESS && high != GREATER && (low == UNKNOWN || high == UNKNOWN)) begin
          maybe[group[2*p +: 2]] = 1'b1;
        end
      end
    end
    return {(maybe & ~match) != 4'd0, match};
  endfunction

  // Lane traffic
  typedef struct packed {
    logic         descriptor;
    logic [127:0] data;
  } item_t;

  typedef struct {
    logic [63:0] code;
    int          length;
    bit          undecodable;
    bit          last;
  } row_t;

  item_t items [4][$];
  row_t  rows [4][$];
  int    credits [4];
  int    descriptors_out [4];
  int    words_sent = 0;
  int    credits_seen = 0;
  int    overruns_expected = 0;
  int    overruns_seen = 0;
  int    results_checked = 0;
  int    matches_seen = 0;
  int    rechecks_seen = 0;
  int    errors = 0;
  bit    block_bits [0:16383];

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // A block of rows near the bounds, so that matches, ties and rechecks occur
  task automatic build_block(int lane, bit bad, bit cut_short);
    int first;
    int count;
    int position;
    int length;
    int end_bit;
    int words;
    bit dead;
    logic [31:0] descriptor;
    for (int i = 0; i < 16384; i++) begin
      block_bits[i] = 1'($urandom);
    end
    first = pick(0, 127);
    count = pick(1, 64);
    position = first;
    for (int r = 0; r < count; r++) begin
      int code_length;
      logic [63:0] code;
      int b;
      b = pick(0, BOUNDS - 1);
      case (pick(0, 3))
        0: code_length = pick(1, 15);
        1: code_length = bound_length[b] == 0 ? 1 : bound_length[b];
        2: code_length = pick(65, 90);
        default: code_length = pick(0, 64);
      endcase
      code = {$urandom, $urandom};
      if (pick(0, 1) == 1) begin
        code = bound_code[b] ^ (pick(0, 3) == 0 ? 64'd1 << pick(0, 63) : 64'd0);
      end
      if (code_length <= 15 && code_length >= 1) begin
        for (int i = 0; i < 4; i++) begin
          block_bits[position + i] = 1'((code_length - 1) >> (3 - i));
        end
        position += 4;
      end else begin
        for (int i = 0; i < 4; i++) begin
          block_bits[position + i] = 1'b1;
        end
        for (int i = 0; i < 8; i++) begin
          block_bits[position + 4 + i] = 1'(code_length >> (7 - i));
        end
        position += 12;
      end
      for (int i = 0; i < code_length; i++) begin
        block_bits[position + i] = i < 64 ? code[63-i] : 1'($urandom);
      end
      position += code_length;
    end
    length = position - first;
    if (cut_short) begin
      length = pick(0, length - 1);
    end
    end_bit = first + length;
    words = (bad || length == 0) ? 0 : (end_bit - 1) / 128 + 1;

    // Expected rows
    position = first;
    dead = bad;
    for (int r = 0; r < count; r++) begin
      row_t row;
      int f;
      int header;
      int code_length;
      row.last = r == count - 1;
      row.undecodable = 1'b1;
      row.code = '0;
      row.length = 0;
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
          overruns_expected++;
        end else begin
          row.undecodable = 1'b0;
          row.length = code_length;
          for (int i = 0; i < 64 && i < code_length; i++) begin
            row.code[63-i] = block_bits[position + header + i];
          end
          position += header + code_length;
        end
      end
      rows[lane].push_back(row);
    end

    descriptor = {bad, 7'(count), 1'b0, 15'(length), 1'b0, 7'(first)};
    items[lane].push_back('{descriptor: 1'b1, data: {96'd0, descriptor}});
    for (int w = 0; w < words; w++) begin
      logic [127:0] data;
      for (int j = 0; j < 128; j++) begin
        data[j] = block_bits[128*w + j];
      end
      items[lane].push_back('{descriptor: 1'b0, data: data});
    end
  endtask

  // Link driver, one item a cycle, lanes in turn
  int turn = 0;

  task automatic send(logic [1:0] kind, logic [1:0] lane, logic [127:0] data);
    @(negedge clk);
    dn_valid = 1'b1;
    dn_kind = kind;
    dn_lane = lane;
    dn_data = data;
    @(negedge clk);
    dn_valid = 1'b0;
  endtask

  task automatic drive_lanes();
    int guard;
    guard = 0;
    while ((items[0].size() + items[1].size() + items[2].size() + items[3].size()) != 0 && guard < 100000) begin
      @(negedge clk);
      guard++;
      dn_valid = 1'b0;
      for (int k = 0; k < 4; k++) begin
        int l;
        l = (turn + k) % 4;
        if (items[l].size() != 0 && !dn_valid) begin
          if (items[l][0].descriptor && descriptors_out[l] < 2) begin
            dn_valid = 1'b1;
            dn_kind = 2'd1;
            dn_lane = 2'(l);
            dn_data = items[l].pop_front().data;
            descriptors_out[l]++;
          end else if (!items[l][0].descriptor && credits[l] > 0) begin
            dn_valid = 1'b1;
            dn_kind = 2'd0;
            dn_lane = 2'(l);
            dn_data = items[l].pop_front().data;
            credits[l]--;
            words_sent++;
          end
        end
      end
      turn = (turn + 1) % 4;
    end
    @(negedge clk);
    dn_valid = 1'b0;
    guard = 0;
    while ((rows[0].size() + rows[1].size() + rows[2].size() + rows[3].size()) != 0 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 1000) begin
      $display("ERROR: rows still missing");
      errors++;
    end
  endtask

  // Credits, results and overruns
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (dn_credit[l]) begin
          credits[l]++;
          credits_seen++;
        end
        if (up_valid[l]) begin
          row_t want;
          logic [4:0] expected;
          if (rows[l].size() == 0) begin
            $display("ERROR: lane %0d gave an unexpected result", l);
            errors++;
          end else begin
            want = rows[l].pop_front();
            expected = result_of(want.code, want.length, want.undecodable);
            results_checked++;
            if (expected[3:0] != 4'd0) begin
              matches_seen++;
            end
            if (expected[4]) begin
              rechecks_seen++;
            end
            if (up_result[5*l +: 5] != expected || up_last[l] != want.last) begin
              $display("ERROR: lane %0d result %b last %b, want %b last %b (length %0d)", l, up_result[5*l +: 5], up_last[l], expected, want.last, want.length);
              errors++;
            end
            if (want.last) begin
              descriptors_out[l]--;
            end
          end
        end else if (up_result[5*l +: 5] != 5'd0 || up_last[l]) begin
          $display("ERROR: lane %0d result without valid", l);
          errors++;
        end
      end
      if (sts_block_overrun) begin
        overruns_seen++;
      end
      if (scan_out != 4'd0) begin
        errors++;
      end
      if ($isunknown({up_valid, up_last, up_result, dn_credit, sts_block_overrun, scan_out})) begin
        $display("ERROR: unknown value on a datapath output after reset");
        errors++;
      end
    end
  end

  // Configuration items and bound broadcast
  task automatic configure();
    logic [127:0] part;
    enable = P'($urandom) | P'(1);
    group = (2*P)'({$urandom, $urandom});
    part = '0;
    part[P-1:0] = enable;
    part[40 +: 2*P] = group;
    send(2'd3, 2'd0, part);
    part = '0;
    part[127:120] = 8'd1;
    part[5*P-1:0] = (5*P)'({$urandom, $urandom, $urandom});
    send(2'd3, 2'd0, part);
    part[127:120] = 8'd2;
    send(2'd3, 2'd0, part);
    repeat (2) @(negedge clk);
    if (dut.cfg_enable != enable || dut.cfg_group != group || dut.cfg_low_length != part[5*P-1:0] || dut.cfg_high_length != part[5*P-1:0]) begin
      $display("ERROR: configuration registers");
      errors++;
    end
  endtask

  task automatic broadcast_bounds();
    for (int b = 0; b < BOUNDS; b++) begin
      int length;
      logic [63:0] code;
      length = pick(0, 64);
      code = {$urandom, $urandom};
      if (length < 64) begin
        code = code & ~({64{1'b1}} >> length);
      end
      if (length == 0) begin
        code = '0;
      end
      shadow_code[b] = code;
      shadow_length[b] = length;
      shadow_cut[b] = length == 64 && pick(0, 1) == 1;
      @(negedge clk);
      cbi_valid = 1'b1;
      cbi_index = 6'(b);
      cbi_code = code;
      cbi_length = 7'(length);
      cbi_cut = shadow_cut[b];
    end
    @(negedge clk);
    cbi_valid = 1'b0;
  endtask

  task automatic chunk_marker(int chunk, bit bad);
    repeat (4) @(negedge clk);
    send(2'd2, 2'd0, {119'd0, bad, 8'(chunk)});
    chunk_bad = bad;
    for (int b = 0; b < BOUNDS; b++) begin
      bound_code[b] = shadow_code[b];
      bound_length[b] = shadow_length[b];
      bound_cut[b] = shadow_cut[b];
    end
  endtask

  task automatic run_chunk(int chunk, bit bad, int blocks);
    broadcast_bounds();
    chunk_marker(chunk, bad);
    for (int k = 0; k < blocks; k++) begin
      for (int l = 0; l < 4; l++) begin
        build_block(l, pick(0, 19) == 0, pick(0, 19) == 0);
      end
    end
    drive_lanes();
    $display("chunk %0d: results %0d, matches %0d, rechecks %0d", chunk, results_checked, matches_seen, rechecks_seen);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int l = 0; l < 4; l++) begin
      credits[l] = 8;
      descriptors_out[l] = 0;
    end
    for (int b = 0; b < BOUNDS; b++) begin
      bound_code[b] = '0;
      bound_length[b] = 0;
      bound_cut[b] = 1'b0;
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    configure();
    run_chunk(1, 1'b0, 12);
    run_chunk(2, 1'b1, 4);
    configure();
    run_chunk(3, 1'b0, 12);
    repeat (20) @(negedge clk);
    $display("results %0d, words %0d, credits %0d, overruns %0d of %0d", results_checked, words_sent, credits_seen, overruns_seen, overruns_expected);
    if (credits_seen != words_sent) begin
      $display("ERROR: %0d credits for %0d words", credits_seen, words_sent);
      errors++;
    end
    if (overruns_seen != overruns_expected) begin
      $display("ERROR: overrun pulses");
      errors++;
    end
    if (matches_seen == 0 || rechecks_seen == 0) begin
      $display("ERROR: no match or no recheck was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rf_slice_dp_tb");
    end else begin
      $display("FAIL rf_slice_dp_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
