// Reorder buffer between the sixteen lanes and the egress.
// Each lane owns sixteen words of the buffer (eight lines of the two register
// files) and writes its results into them as one running stream, twelve to a
// word. Every mini-block that dispatch announces is given its start and end in
// its lane's stream and queued in block order, and the reader takes the blocks
// back in that order once their lanes have committed them. Dispatch only sends a
// block while its lane has room for a full one, so results never wait.
module rf_merge (
  input  logic          clk,
  input  logic          rst_early_n,
  input  logic          rst_late_n,

  input  logic          blk_valid,
  input  logic [3:0]    blk_lane,
  input  logic [6:0]    blk_rows,
  input  logic          blk_page_end,
  input  logic          blk_pass_end,
  output logic          merge_room,

  input  logic [15:0]   up_valid,
  input  logic [15:0]   up_last,
  input  logic [79:0]   up_result,

  output logic          chunk_valid,
  input  logic          chunk_ready,
  output logic [119:0]  chunk_rows,
  output logic [4:0]    chunk_count,
  output logic          chunk_page_end,
  output logic          chunk_pass_end
);

  import rf_pkg::*;

  localparam int QUEUE_DEPTH = 52;
  localparam int LANE_RESULTS = 192;

  // Slice results, in top lane order
  // Slice s drives aligner a on its bit a, which is top lane 4a + s.
  logic [LANES-1:0] result_valid;
  logic [4:0]       result [LANES];

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      result_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int a = 0; a < LANES_PER_SLICE; a++) begin
          result_valid[4*a + s] <= up_valid[4*s + a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < LANES_PER_SLICE; a++) begin
        result[4*a + s] <= up_result[20*s + 5*a +: 5];
      end
    end
  end

  // Lanes
  logic [1:0]       request [LANES];
  logic [2:0]       request_line [LANES][2];
  logic [59:0]      request_data [LANES][2];
  logic [11:0]      request_slots [LANES][2];
  logic [1:0]       grant [LANES];
  logic [15:0][5:0] commit_word;
  logic [15:0][3:0] commit_slot;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rf_merge_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_late_n),
      .result_valid  (result_valid[l]),
      .result        (result[l]),
      .request       (request[l]),
      .request_line  (request_line[l]),
      .request_data  (request_data[l]),
      .request_slots (request_slots[l]),
      .grant         (grant[l]),
      .commit_word   (commit_word[l]),
      .commit_slot   (commit_slot[l])
    );
  end

  // Write arbitration
  // Bank 0 gives lane t first choice in cycle t and bank 1 lane t + 8, so every
  // lane has a slot on each bank once in sixteen cycles. A lane's word waits at
  // most that long, which is less than the 24 results that the lane needs to
  // fill the next word of the same bank.
  logic [3:0]  slot_lane;
  logic [15:0] slot_first [2];

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      slot_lane <= '0;
      slot_first[0] <= 16'hffff;
      slot_first[1] <= 16'hff00;
    end else begin
      slot_lane <= slot_lane + 4'd1;
      slot_first[0] <= (slot_lane == 4'd15) ? 16'hffff : {slot_first[0][14:0], 1'b0};
      slot_first[1] <= (slot_lane == 4'd7) ? 16'hffff : {slot_first[1][14:0], 1'b0};
    end
  end

  logic [15:0] bank_request [2];
  logic [15:0] bank_grant [2];
  logic [15:0] upper_request [2];
  logic [15:0] upper_grant [2];
  logic [15:0] lower_grant [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_request[b][l] = request[l][b];
      end
      upper_request[b] = bank_request[b] & slot_first[b];
      for (int l = 0; l < LANES; l++) begin
        upper_grant[b][l] = upper_request[b][l] && ((upper_request[b] & ((16'd1 << l) - 16'd1)) == 16'd0);
        lower_grant[b][l] = bank_request[b][l] && ((bank_request[b] & ((16'd1 << l) - 16'd1)) == 16'd0);
      end
      bank_grant[b] = (upper_request[b] != 16'd0) ? upper_grant[b] : lower_grant[b];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant[l] = {bank_grant[1][l], bank_grant[0][l]};
    end
  end

  // Write registers
  logic [6:0]  grant_line [2];
  logic [59:0] grant_data [2];
  logic [11:0] grant_slots [2];
  logic        write_valid [2];
  logic [6:0]  write_line [2];
  logic [59:0] write_data [2];
  logic [11:0] write_slots [2];
  logic [63:0] write_mask [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grant_line[b] = '0;
      grant_data[b] = '0;
      grant_slots[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[b][l]) begin
          grant_line[b] = grant_line[b] | {4'(l), request_line[l][b]};
          grant_data[b] = grant_data[b] | request_data[l][b];
          grant_slots[b] = grant_slots[b] | request_slots[l][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_early_n) begin
        write_valid[b] <= 1'b0;
      end else begin
        write_valid[b] <= (bank_request[b] != 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      write_line[b] <= grant_line[b];
      write_data[b] <= grant_data[b];
      write_slots[b] <= grant_slots[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_mask[b] = '0;
      for (int k = 0; k < 12; k++) begin
        write_mask[b][5*k +: 5] = {5{write_slots[b][k]}};
      end
    end
  end

  // Reorder buffer
  logic        read_en;
  logic [6:0]  read_line [2];
  logic [63:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rf_regfile_128x64 u_buffer (
      .write_clk  (clk),
      .write_en   (write_valid[b]),
      .write_addr (write_line[b]),
      .write_data ({4'd0, write_data[b]}),
      .write_mask (write_mask[b]),
      .read_clk   (clk),
      .read_en    (read_en),
      .read_addr  (read_line[b]),
      .read_data  (read_data[b])
    );
  end

  // Announced blocks
  logic       block_valid;
  logic [3:0] block_lane;
  logic [6:0] block_rows;
  logic       block_page_end;
  logic       block_pass_end;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= blk_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_lane <= blk_lane;
    block_rows <= blk_rows;
    block_page_end <= blk_page_end;
    block_pass_end <= blk_pass_end;
  end

  // Place in the lane's stream
  logic [5:0] append_word [LANES];
  logic [3:0] append_slot [LANES];
  logic [5:0] start_word;
  logic [3:0] start_slot;
  logic [2:0] rows_words;
  logic [3:0] rows_slots;
  logic [4:0] slot_sum;
  logic       slot_carry;
  logic [5:0] end_word;
  logic [3:0] end_slot;

  assign start_word = append_word[block_lane];
  assign start_slot = append_slot[block_lane];
  assign rows_words = 3'(block_rows / 7'd12);
  assign rows_slots = 4'(block_rows % 7'd12);
  assign slot_sum = 5'(start_slot) + 5'(rows_slots);
  assign slot_carry = (slot_sum >= 5'd12);
  assign end_slot = slot_carry ? 4'(slot_sum - 5'd12) : slot_sum[3:0];
  assign end_word = start_word + 6'(rows_words) + 6'(slot_carry);

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      for (int l = 0; l < LANES; l++) begin
        append_word[l] <= '0;
        append_slot[l] <= '0;
      end
    end else if (block_valid) begin
      append_word[block_lane] <= end_word;
      append_slot[block_lane] <= end_slot;
    end
  end

  // Block order
  logic       queue_pop;
  logic       queue_valid;
  logic [15:0] queue_head;
  logic [5:0] queue_count;

  rf_merge_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (16),
    .PW    (6)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_late_n),
    .push       (block_valid),
    .push_data  ({block_pass_end, block_page_end, end_slot, end_word, block_lane}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // Room
  // Mini-block n of a pass goes to lane n % 16, so merge_room only looks at the
  // lanes of the next two blocks: dispatch may announce one block in the cycle
  // after it sees merge_room, while a block granted a cycle earlier is still
  // unseen. Each lane counts the results that it holds or has been promised, and
  // a block that a count does not yet hold is taken as a full one. The lane after
  // a pass end is not checked, because a new pass only starts once the buffer
  // has drained.
  logic       free_valid;
  logic [3:0] free_lane;
  logic [6:0] free_rows;
  logic [7:0] used [LANES];
  logic [LANES-1:0] lane_room;
  logic [3:0] expected_lane;
  logic [3:0] upcoming_lane;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      for (int l = 0; l < LANES; l++) begin
        used[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [7:0] added;
        logic [7:0] removed;
        added = (block_valid && (block_lane == 4'(l))) ? 8'(block_rows) : 8'd0;
        removed = (free_valid && (free_lane == 4'(l))) ? 8'(free_rows) : 8'd0;
        used[l] <= used[l] + added - removed;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic first_hit;
      logic second_hit;
      first_hit = block_valid && (block_lane == 4'(l));
      second_hit = blk_valid && (blk_lane == 4'(l));
      if (first_hit && second_hit) begin
        lane_room[l] = (used[l] == 8'd0);
      end else if (first_hit || second_hit) begin
        lane_room[l] = (used[l] <= 8'(LANE_RESULTS - 2 * BLOCK_ROWS));
      end else begin
        lane_room[l] = (used[l] <= 8'(LANE_RESULTS - BLOCK_ROWS));
      end
    end
  end

  always_comb begin
    if (!blk_valid) begin
      upcoming_lane = expected_lane;
    end else if (blk_pass_end) begin
      upcoming_lane = 4'd0;
    end else begin
      upcoming_lane = blk_lane + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      expected_lane <= '0;
      merge_room <= 1'b0;
    end else begin
      expected_lane <= upcoming_lane;
      merge_room <= lane_room[upcoming_lane] && lane_room[upcoming_lane + 4'd1] && (queue_count <= 6'(QUEUE_DEPTH - 4));
    end
  end

`ifndef SYNTHESIS
  // The checks start once this domain has been in reset, because the state at
  // power-up is random.
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late_n && checked) begin
      assert (!blk_valid || (blk_lane == expected_lane));
    end
  end
`endif

  // Reader
  rf_merge_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_late_n),
    .rst_early_n    (rst_early_n),
    .head_valid     (queue_valid),
    .head_data      (queue_head),
    .pop            (queue_pop),
    .commit_word    (commit_word),
    .commit_slot    (commit_slot),
    .read_en        (read_en),
    .read_line0     (read_line[0]),
    .read_line1     (read_line[1]),
    .read_data0     (read_data[0]),
    .read_data1     (read_data[1]),
    .free_valid     (free_valid),
    .free_lane      (free_lane),
    .free_rows      (free_rows),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_rows     (chunk_rows),
    .chunk_count    (chunk_count),
    .chunk_page_end (chunk_page_end),
    .chunk_pass_end (chunk_pass_end)
  );

endmodule
