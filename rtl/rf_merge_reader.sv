// Read side of the reorder buffer.
// Mini-blocks are taken from the order queue into a look-ahead register, which
// waits until its lane's commit position has passed the block's end, and then
// into the current register, which reads two neighbouring words a cycle (one
// from each bank) until the block is done. The words go through a four-entry
// buffer, sized for the read latency, and are then aligned so that the block's
// rows start at row 0.
module rf_merge_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_early_n,

  input  logic              head_valid,
  input  logic [15:0]       head_data,
  output logic              pop,

  input  logic [15:0][5:0]  commit_word,
  input  logic [15:0][3:0]  commit_slot,

  output logic              read_en,
  output logic [6:0]        read_line0,
  output logic [6:0]        read_line1,
  input  logic [63:0]       read_data0,
  input  logic [63:0]       read_data1,

  output logic              free_valid,
  output logic [3:0]        free_lane,
  output logic [6:0]        free_rows,

  output logic              chunk_valid,
  input  logic              chunk_ready,
  output logic [119:0]      chunk_rows,
  output logic [4:0]        chunk_count,
  output logic              chunk_page_end,
  output logic              chunk_pass_end
);

  // Look-ahead block
  logic       next_valid;
  logic       next_ready;
  logic [3:0] next_lane;
  logic [5:0] next_end_word;
  logic [3:0] next_end_slot;
  logic       next_page_end;
  logic       next_pass_end;

  // Block being read
  logic       current_valid;
  logic [3:0] current_lane;
  logic [5:0] current_word;
  logic [3:0] current_slot;
  logic [5:0] current_end_word;
  logic [3:0] current_end_slot;
  logic [6:0] current_rows;
  logic       current_page_end;
  logic       current_pass_end;

  logic [2:0] reserved;
  logic       issue;
  logic       last;
  logic       promote;
  logic [5:0] span;
  logic [5:0] span_rows;
  logic [4:0] rows_now;
  logic [5:0] next_start_word;
  logic [3:0] next_start_slot;
  logic [5:0] next_span;
  logic [6:0] next_rows;
  logic [5:0] finished_word [16];
  logic [3:0] finished_slot [16];
  logic [5:0] lead;
  logic       reached;

  // Readiness of the look-ahead block
  assign lead = commit_word[next_lane] - next_end_word;
  assign reached = (lead == 6'd0) ? (commit_slot[next_lane] >= next_end_slot) : !lead[5];

  // Rows of this read
  assign span = current_end_word - current_word;
  assign last = (span == 6'd0) || (span == 6'd1) || ((span == 6'd2) && (current_end_slot == 4'd0));
  assign span_rows = (span[1] ? 6'd24 : (span[0] ? 6'd12 : 6'd0)) + 6'(current_end_slot) - 6'(current_slot);
  assign rows_now = last ? span_rows[4:0] : (5'd24 - 5'(current_slot));

  assign issue = current_valid && (reserved != 3'd4) && rst_early_n;
  assign promote = next_valid && next_ready && (!current_valid || (issue && last));
  assign pop = head_valid && (!next_valid || promote);

  // Start of the look-ahead block
  // A block starts where its lane's previous block ended. That block may be the
  // one being read, whose end is not yet in the table.
  always_comb begin
    if (current_valid && (current_lane == next_lane)) begin
      next_start_word = current_end_word;
      next_start_slot = current_end_slot;
    end else begin
      next_start_word = finished_word[next_lane];
      next_start_slot = finished_slot[next_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 16; l++) begin
        finished_word[l] <= '0;
        finished_slot[l] <= '0;
      end
    end else if (issue && last) begin
      finished_word[current_lane] <= current_end_word;
      finished_slot[current_lane] <= current_end_slot;
    end
  end

  assign next_span = next_end_word - next_start_word;
  assign next_rows = (7'(next_span) << 3) + (7'(next_span) << 2) + 7'(next_end_slot) - 7'(next_start_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (pop) begin
        next_valid <= 1'b1;
        next_ready <= 1'b0;
      end else if (promote) begin
        next_valid <= 1'b0;
        next_ready <= 1'b0;
      end else begin
        next_ready <= next_valid && reached;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      next_lane <= head_data[3:0];
      next_end_word <= head_data[9:4];
      next_end_slot <= head_data[13:10];
      next_page_end <= head_data[14];
      next_pass_end <= head_data[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (promote) begin
      current_valid <= 1'b1;
    end else if (issue && last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      current_lane <= next_lane;
      current_word <= next_start_word;
      current_slot <= next_start_slot;
      current_end_word <= next_end_word;
      current_end_slot <= next_end_slot;
      current_rows <= next_rows;
      current_page_end <= next_page_end;
      current_pass_end <= next_pass_end;
    end else if (issue) begin
      current_word <= current_word + 6'd2;
      current_slot <= 4'd0;
    end
  end

  // Buffer addresses
  assign read_en = issue;
  assign read_line1 = {current_lane, current_word[3:1]};
  assign read_line0 = {current_lane, current_word[3:1] + 3'(current_word[0])};

  // Space of a finished block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= issue && last;
    end
  end

  always_ff @(posedge clk) begin
    free_lane <= current_lane;
    free_rows <= current_rows;
  end

  // Read in flight
  logic       read_valid;
  logic       read_swap;
  logic [3:0] read_slot;
  logic [4:0] read_count;
  logic       read_page_end;
  logic       read_pass_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_swap <= current_word[0];
    read_slot <= current_slot;
    read_count <= rows_now;
    read_page_end <= last && current_page_end;
    read_pass_end <= last && current_pass_end;
  end

  // Word buffer
  logic [119:0] buffer_words [4];
  logic [3:0]   buffer_slot [4];
  logic [4:0]   buffer_count [4];
  logic [3:0]   buffer_page_end;
  logic [3:0]   buffer_pass_end;
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [2:0]   buffer_fill;
  logic         buffer_pop;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (read_swap) begin
        buffer_words[buffer_write] <= {read_data0[59:0], read_data1[59:0]};
      end else begin
        buffer_words[buffer_write] <= {read_data1[59:0], read_data0[59:0]};
      end
      buffer_slot[buffer_write] <= read_slot;
      buffer_count[buffer_write] <= read_count;
      buffer_page_end[buffer_write] <= read_page_end;
      buffer_pass_end[buffer_write] <= read_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_fill <= '0;
      reserved <= '0;
    end else begin
      if (read_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (read_valid && !buffer_pop) begin
        buffer_fill <= buffer_fill + 3'd1;
      end else if (buffer_pop && !read_valid) begin
        buffer_fill <= buffer_fill - 3'd1;
      end
      if (issue && !buffer_pop) begin
        reserved <= reserved + 3'd1;
      end else if (buffer_pop && !issue) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  // Row alignment
  logic [119:0] head_words;
  logic [3:0]   head_slot;
  logic [4:0]   head_count;
  logic [239:0] shift_by_one;
  logic [239:0] shift_by_two;
  logic [239:0] shift_by_four;
  logic [239:0] shift_by_eight;
  logic [119:0] row_mask;

  assign head_words = buffer_words[buffer_read];
  assign head_slot = buffer_slot[buffer_read];
  assign head_count = buffer_count[buffer_read];

  assign shift_by_one = head_slot[0] ? {120'd0, head_words} >> 5 : {120'd0, head_words};
  assign shift_by_two = head_slot[1] ? shift_by_one >> 10 : shift_by_one;
  assign shift_by_four = head_slot[2] ? shift_by_two >> 20 : shift_by_two;
  assign shift_by_eight = head_slot[3] ? shift_by_four >> 40 : shift_by_four;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      row_mask[5*i +: 5] = (5'(i) < head_count) ? 5'h1f : 5'h00;
    end
  end

  assign buffer_pop = (buffer_fill != 3'd0) && (!chunk_valid || chunk_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (buffer_pop) begin
      chunk_valid <= 1'b1;
    end else if (chunk_ready) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      chunk_rows <= shift_by_eight[119:0] & row_mask;
      chunk_count <= head_count;
      chunk_page_end <= buffer_page_end[buffer_read];
      chunk_pass_end <= buffer_pass_end[buffer_read];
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

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(read_valid && (buffer_fill == 3'd4) && !buffer_pop));
    end
  end
`endif

endmodule
