// Bit aligner of one lane: strips one length-prefixed row a cycle from its mini-block.
// Words wait in an eight-word shift buffer whose first three entries form the bit
// window. The row loop reads the length prefix at the bit pointer and moves the
// pointer in the same cycle, while whole words leave the buffer as decided from the
// registered pointer. The code is cut out one stage later from a copy of the two words
// under the pointer, so that a block change may drop words in the same cycle.
module rf_aligner
  import rf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 descriptor_valid,
  input  logic [31:0]          descriptor,
  output logic [1:0]           word_release,

  output logic                 row_valid,
  output logic                 row_last,
  output logic                 row_undecodable,
  output logic [63:0]          row_code,
  output logic [7:0]           row_length,
  output logic                 overrun
);

  // Word buffer, entry 0 oldest
  logic [WORD_BITS-1:0] buffer [LANE_WORDS];
  logic [3:0]           count;

  // Current block, positions relative to bit 0 of buffer entry 0
  logic        block_valid;
  logic        block_bad;
  logic        block_tag;
  logic [6:0]  rows_left;
  logic [16:0] pointer;
  logic [15:0] coarse_select;
  logic [15:0] fine_select;
  logic [16:0] block_end;
  logic [9:0]  end_word;

  // Queued descriptor
  logic        queued_valid;
  logic        queued_bad;
  logic [6:0]  queued_first;
  logic [6:0]  queued_rows;
  logic [15:0] queued_end;
  logic [8:0]  queued_words;

  // Block dropped after an overrun
  logic dead;
  logic dead_tag;

  // Incoming descriptor
  logic [6:0]  descriptor_first;
  logic [14:0] descriptor_length;
  logic [6:0]  descriptor_rows;
  logic        descriptor_bad;
  logic [15:0] descriptor_end;
  logic [15:0] descriptor_last_bit;
  logic [8:0]  descriptor_words;

  assign descriptor_first = descriptor[6:0];
  assign descriptor_length = descriptor[22:8];
  assign descriptor_rows = descriptor[30:24];
  assign descriptor_bad = descriptor[31];
  assign descriptor_end = {9'd0, descriptor_first} + {1'b0, descriptor_length};
  assign descriptor_last_bit = descriptor_end - 16'd1;

  always_comb begin
    if (descriptor_bad || descriptor_length == 15'd0) begin
      descriptor_words = 9'd0;
    end else begin
      descriptor_words = descriptor_last_bit[15:7] + 9'd1;
    end
  end

  // Row control
  logic       flush;
  logic [1:0] need_words;
  logic       words_ready;
  logic       decode;
  logic       fire;
  logic       last;
  logic       jump;
  logic       load;

  assign flush = block_bad || (dead && dead_tag == block_tag);
  assign need_words = pointer[7] ? 2'd3 : 2'd2;
  assign words_ready = (count >= {2'b00, need_words}) || ({6'd0, count} >= end_word);
  assign decode = block_valid && !flush && pointer[16:8] == 9'd0 && words_ready;
  assign fire = block_valid && (flush || decode);
  assign last = rows_left <= 7'd1;
  assign jump = fire && last;
  assign load = queued_valid && (jump || !block_valid);

  // Words leaving the buffer. After a block's last row every word left of it is
  // stale, so two may go at once to reach the queued block without a gap.
  logic       release_all;
  logic [1:0] release_limit;
  logic [1:0] pop;
  logic       pop_behind;

  assign release_all = jump || !block_valid;
  assign pop_behind = pointer[16:7] != 10'd0 && count != 4'd0 && end_word != 10'd0;

  always_comb begin
    release_limit = release_all ? 2'd2 : {1'b0, pointer[16:7] != 10'd0};
    if (count < {2'b00, release_limit}) begin
      release_limit = count[1:0];
    end
    if (end_word < {8'd0, release_limit}) begin
      release_limit = end_word[1:0];
    end
    pop = release_limit;
  end

  assign word_release = pop;

  // Length prefix at the pointer
  logic [383:0] window;
  logic [383:0] window_shifted;
  logic [3:0]   prefix;
  logic [7:0]   long_length;
  logic         long_row;
  logic [7:0]   pointer_here;
  logic [9:0]   pointer_plus_short;
  logic [9:0]   pointer_plus_long;
  logic [9:0]   row_end;

  assign window = {buffer[2], buffer[1], buffer[0]};

  // Prefix select in two steps, 16 bits at a time and then bit by bit
  logic [26:0] chunk;

  always_comb begin
    chunk = '0;
    for (int k = 0; k < 16; k++) begin
      if (coarse_select[k]) begin
        chunk = chunk | window[16*k +: 27];
      end
    end
    window_shifted = '0;
    for (int j = 0; j < 16; j++) begin
      if (fine_select[j]) begin
        window_shifted[11:0] = window_shifted[11:0] | chunk[j +: 12];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      prefix[3-i] = window_shifted[i];
    end
    for (int i = 0; i < 8; i++) begin
      long_length[7-i] = window_shifted[4+i];
    end
  end

  assign long_row = prefix == 4'hF;

  // The word behind the pointer leaves while the row is read, so the sum is taken
  // against the pointer as it will stand after that word has gone.
  assign pointer_here = {pointer[7] && !pop_behind, pointer[6:0]};
  assign pointer_plus_short = {2'b00, pointer_here} + 10'd5;
  assign pointer_plus_long = {2'b00, pointer_here} + 10'd12;

  always_comb begin
    if (long_row) begin
      row_end = pointer_plus_long + {2'b00, long_length};
    end else begin
      row_end = pointer_plus_short + {6'd0, prefix};
    end
  end

  // Next block position
  logic [9:0]  stale_words;
  logic [16:0] stale_base;

  assign stale_words = end_word - {8'd0, pop};
  assign stale_base = {stale_words, 7'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_bad <= 1'b0;
      block_tag <= 1'b0;
      rows_left <= 7'd0;
      block_end <= 17'd0;
      end_word <= 10'd0;
    end else if (load) begin
      block_valid <= 1'b1;
      block_bad <= queued_bad;
      block_tag <= !block_tag;
      rows_left <= queued_rows;
      block_end <= stale_base + {1'b0, queued_end};
      end_word <= stale_words + {1'b0, queued_words};
    end else if (jump || !block_valid) begin
      block_valid <= 1'b0;
      block_end <= stale_base;
      end_word <= stale_words;
    end else begin
      if (fire) begin
        rows_left <= rows_left - 7'd1;
      end
      block_end <= block_end - {8'd0, pop, 7'd0};
      end_word <= end_word - {8'd0, pop};
    end
  end

  // Bit pointer. The row sum comes through the last select only, since it closes
  // the loop, and the reset is part of the other arm. The prefix select takes
  // one-hot copies of the low bits, so no decode or fan-out tree starts the loop.
  logic        pointer_from_row;
  logic [16:0] pointer_other;
  logic [16:0] pointer_next;

  assign pointer_from_row = rst_n && decode && !last;

  always_comb begin
    if (!rst_n) begin
      pointer_other = 17'd0;
    end else if (load) begin
      pointer_other = stale_base | {10'd0, queued_first};
    end else if (jump || !block_valid) begin
      pointer_other = stale_base;
    end else begin
      pointer_other = pointer - {8'd0, pop, 7'd0};
    end
  end

  assign pointer_next = pointer_from_row ? {7'd0, row_end} : pointer_other;

  always_ff @(posedge clk) begin
    pointer <= pointer_next;
    coarse_select <= 16'd1 << pointer_next[7:4];
    fine_select <= 16'd1 << pointer_next[3:0];
  end

  // Descriptor slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_bad <= 1'b0;
      queued_first <= 7'd0;
      queued_rows <= 7'd0;
      queued_end <= 16'd0;
      queued_words <= 9'd0;
    end else if (descriptor_valid) begin
      queued_valid <= 1'b1;
      queued_bad <= descriptor_bad;
      queued_first <= descriptor_first;
      queued_rows <= descriptor_rows;
      queued_end <= descriptor_end;
      queued_words <= descriptor_words;
    end else if (load) begin
      queued_valid <= 1'b0;
    end
  end

  // Buffer shift and fill
  logic [3:0] fill_index;

  assign fill_index = count - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      for (int k = 0; k < LANE_WORDS; k++) begin
        buffer[k] <= '0;
      end
    end else begin
      count <= fill_index + {3'd0, word_valid};
      for (int k = 0; k < LANE_WORDS; k++) begin
        if (word_valid && fill_index == k[3:0]) begin
          buffer[k] <= word_data;
        end else if (pop == 2'd1 && k + 1 < LANE_WORDS) begin
          buffer[k] <= buffer[k+1];
        end else if (pop == 2'd2 && k + 2 < LANE_WORDS) begin
          buffer[k] <= buffer[k+2];
        end
      end
    end
  end

  // Extract stage
  logic                 extract_valid;
  logic                 extract_last;
  logic                 extract_tag;
  logic                 extract_flush;
  logic                 extract_decode;
  logic [255:0]         extract_window;
  logic [7:0]           extract_start;
  logic [7:0]           extract_length;
  logic [9:0]           extract_row_end;
  logic                 extract_popped;
  logic [16:0]          extract_limit;
  logic [7:0]           start_short;
  logic [7:0]           start_long;

  assign start_short = {1'b0, pointer[6:0]} + 8'd4;
  assign start_long = {1'b0, pointer[6:0]} + 8'd12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
      extract_last <= 1'b0;
      extract_tag <= 1'b0;
      extract_flush <= 1'b0;
      extract_decode <= 1'b0;
      extract_window <= '0;
      extract_start <= 8'd0;
      extract_length <= 8'd0;
      extract_row_end <= 10'd0;
      extract_popped <= 1'b0;
      extract_limit <= 17'd0;
    end else begin
      extract_valid <= fire;
      extract_last <= last;
      extract_tag <= block_tag;
      extract_flush <= flush;
      extract_decode <= decode;
      extract_window <= pointer[7] ? {buffer[2], buffer[1]} : {buffer[1], buffer[0]};
      extract_start <= long_row ? start_long : start_short;
      extract_length <= long_row ? long_length : {4'd0, prefix} + 8'd1;
      extract_row_end <= row_end;
      extract_popped <= pop_behind;
      extract_limit <= block_end;
    end
  end

  logic [255:0] code_shifted;
  logic [63:0]  code_aligned;
  logic [63:0]  code_mask;
  logic [10:0]  row_stop;
  logic         row_overrun;
  logic         dead_here;

  assign code_shifted = extract_window >> extract_start;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      code_aligned[63-i] = code_shifted[i];
    end
  end

  assign code_mask = extract_length[7:6] != 2'b00 ? {64{1'b1}} : ~({64{1'b1}} >> extract_length[5:0]);
  assign row_stop = {1'b0, extract_row_end} + {3'd0, extract_popped, 7'd0};
  assign row_overrun = extract_decode && {6'd0, row_stop} > extract_limit;
  assign dead_here = dead && dead_tag == extract_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead <= 1'b0;
      dead_tag <= 1'b0;
    end else if (extract_valid) begin
      if (extract_last) begin
        dead <= 1'b0;
      end else if (row_overrun) begin
        dead <= 1'b1;
        dead_tag <= extract_tag;
      end
    end
  end

  // Row output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
      row_undecodable <= 1'b0;
      row_code <= 64'd0;
      row_length <= 8'd0;
      overrun <= 1'b0;
    end else begin
      row_valid <= extract_valid;
      row_last <= extract_last;
      row_undecodable <= extract_flush || row_overrun || dead_here;
      row_code <= code_aligned & code_mask;
      row_length <= extract_length;
      overrun <= extract_valid && row_overrun && !dead_here;
    end
  end

`ifndef SYNTHESIS
  // The checks start once this domain has been in reset, because the state at
  // power-up is random.
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  // Interface rules
  assert property (@(posedge clk) disable iff (!rst_n || !checked) word_valid |-> count - {2'b00, pop} < 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n || !checked) descriptor_valid |-> !queued_valid || load);

  // A queued block whose first two words are buffered starts in the cycle after
  // the last row, unless that row ran past the three-word window.
  logic next_words_buffered;

  assign next_words_buffered = {6'd0, count} >= end_word + {8'd0, queued_words > 9'd1 ? 2'd2 : queued_words[1:0]};

  assert property (@(posedge clk) disable iff (!rst_n || !checked)
    jump && queued_valid && end_word <= 10'd3 && next_words_buffered |=> fire);
`endif

endmodule
