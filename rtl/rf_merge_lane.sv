// One lane's write side of the reorder buffer.
// Results are packed twelve to a word in the lane's own stream, which runs on
// across its mini-blocks, and each word goes to bank (word index bit 0). A full
// word waits in the pending register of its bank, and a partly filled word is
// written as it stands whenever the lane has nothing pending, so that the end of
// a mini-block reaches the buffer without waiting for the next one.
module rf_merge_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [4:0]  result,

  output logic [1:0]  request,
  output logic [2:0]  request_line [2],
  output logic [59:0] request_data [2],
  output logic [11:0] request_slots [2],
  input  logic [1:0]  grant,

  output logic [5:0]  commit_word,
  output logic [3:0]  commit_slot
);

  logic [5:0]  word;
  logic [3:0]  count;
  logic [54:0] gather;
  logic        dirty;
  logic [1:0]  pending;
  logic [59:0] pending_data [2];

  logic        bank;
  logic        word_done;
  logic        partial_request;
  logic        partial_grant;
  logic [5:0]  pending_word [2];
  logic [11:0] filled_slots;

  assign bank = word[0];
  assign word_done = result_valid && (count == 4'd11);

  // Words held for each bank
  // The bank of the current word holds word - 2 and the other bank word - 1.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (b == int'(bank)) begin
        pending_word[b] = word - 6'd2;
      end else begin
        pending_word[b] = word - 6'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      filled_slots[k] = (4'(k) < count);
    end
  end

  // Requests, oldest word first
  // A younger word may not overtake an older one, because the commit position
  // only ever moves forward over words that are in the buffer.
  assign partial_request = dirty && (pending == 2'b00);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (pending[b]) begin
        request[b] = (b == int'(bank)) || !pending[bank];
        request_line[b] = pending_word[b][3:1];
        request_data[b] = pending_data[b];
        request_slots[b] = 12'hfff;
      end else begin
        request[b] = partial_request && (b == int'(bank));
        request_line[b] = word[3:1];
        request_data[b] = {5'd0, gather};
        request_slots[b] = filled_slots;
      end
    end
  end

  assign partial_grant = grant[bank] && !pending[bank];

  // Gather
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      count <= '0;
      dirty <= 1'b0;
    end else begin
      if (word_done) begin
        word <= word + 6'd1;
        count <= '0;
        dirty <= 1'b0;
      end else if (result_valid) begin
        count <= count + 4'd1;
        dirty <= 1'b1;
      end else if (partial_grant) begin
        dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 11; k++) begin
      if (result_valid && (count == 4'(k))) begin
        gather[5*k +: 5] <= result;
      end
    end
  end

  // Pending words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (word_done && (b == int'(bank))) begin
          pending[b] <= 1'b1;
        end else if (grant[b] && pending[b]) begin
          pending[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (word_done && (b == int'(bank))) begin
        pending_data[b] <= {result, gather};
      end
    end
  end

  // Commit position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_word <= '0;
      commit_slot <= '0;
    end else if (partial_grant) begin
      commit_word <= word;
      commit_slot <= count;
    end else if (grant[0] && pending[0]) begin
      commit_word <= pending_word[0] + 6'd1;
      commit_slot <= '0;
    end else if (grant[1] && pending[1]) begin
      commit_word <= pending_word[1] + 6'd1;
      commit_slot <= '0;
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

  // The slot schedule makes these impossible; they would lose a result.
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(word_done && pending[bank] && !grant[bank]));
    end
  end
`endif

endmodule
