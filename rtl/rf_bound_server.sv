// Plain-text bound memory and the slices' bound requests.
// The register port writes the memory on reg_clk, and the core reads it on clk.
// Each slice queues up to two requests, and the slices are served round robin
// one bound at a time, three words in three cycles, without a gap between
// bounds. A word reaches the slice pins two cycles after its request is seen
// at the top, and the response data register is shared by the four slices.
module rf_bound_server (
  // Write port, on reg_clk
  input  logic         write_clk,
  input  logic         write_en,
  input  logic [6:0]   write_addr,
  input  logic [63:0]  write_data,

  // Core
  input  logic         clk,
  input  logic         rst_early_n,
  input  logic         rst_late_n,

  // Slice bound requests and responses
  input  logic [3:0]   bnd_req_valid,
  input  logic [23:0]  bnd_req_index,
  output logic [3:0]   bnd_req_ready,
  output logic [3:0]   bnd_rsp_valid,
  output logic [7:0]   bnd_rsp_word,
  output logic [255:0] bnd_rsp_data
);

  // Requests registered from the slice pins
  logic [3:0]  request_valid;
  logic [5:0]  request_index [4];
  logic [3:0]  ready_last;
  logic [3:0]  push;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      request_valid <= 4'd0;
      ready_last <= 4'd0;
    end else begin
      request_valid <= bnd_req_valid;
      ready_last <= bnd_req_ready;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_request
    always_ff @(posedge clk) begin
      if (!rst_late_n) begin
        request_index[s] <= 6'd0;
      end else begin
        request_index[s] <= bnd_req_index[6*s+5:6*s];
      end
    end
  end

  // A request moved at the pins when valid and ready were both high
  assign push = request_valid & ready_last;

  // Issue state: the bound in service and its last word read
  logic       busy;
  logic [6:0] serve_addr;
  logic [1:0] serve_slice;
  logic [1:0] serve_word;
  logic       free;

  assign free = !busy | (serve_word == 2'd2);

  // Read tag, one cycle behind the issue
  logic       tag_valid;
  logic [1:0] tag_slice;
  logic [1:0] tag_word;

  // Request queues, two bound base addresses a slice
  // An entry leaves its queue when its bound is granted. The outstanding
  // count, which sets ready, holds it until its last word has been sent.
  logic [6:0] base_in [4];
  logic [6:0] entry0 [4];
  logic [6:0] entry1 [4];
  logic [1:0] count [4];
  logic [3:0] pop;
  logic [6:0] head [4];
  logic [3:0] available;
  logic [1:0] outstanding [4];
  logic [1:0] outstanding_next [4];
  logic [3:0] complete;
  logic [1:0] grant;
  logic       grant_valid;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    assign base_in[s] = {request_index[s][5:0], 1'b0} + {1'b0, request_index[s]};
    assign pop[s] = free & grant_valid & (grant == s);
    assign head[s] = (count[s] == 2'd0) ? base_in[s] : entry0[s];
    assign available[s] = (count[s] != 2'd0) | push[s];

    always_ff @(posedge clk) begin
      if (!rst_late_n) begin
        count[s] <= 2'd0;
        entry0[s] <= 7'd0;
        entry1[s] <= 7'd0;
      end else begin
        count[s] <= count[s] + {1'b0, push[s]} - {1'b0, pop[s]};
        if (pop[s] && (count[s] != 2'd0)) begin
          entry0[s] <= entry1[s];
        end
        if (push[s] && (count[s] == 2'd0) && !pop[s]) begin
          entry0[s] <= base_in[s];
        end
        if (push[s] && (count[s] == 2'd1) && pop[s]) begin
          entry0[s] <= base_in[s];
        end
        if (push[s] && (count[s] == 2'd1) && !pop[s]) begin
          entry1[s] <= base_in[s];
        end
        if (push[s] && (count[s] == 2'd2) && pop[s]) begin
          entry1[s] <= base_in[s];
        end
      end
    end

    // Outstanding requests, from the handshake to the last response word
    always_ff @(posedge clk) begin
      if (!rst_late_n) begin
        outstanding[s] <= 2'd0;
      end else begin
        outstanding[s] <= outstanding_next[s];
      end
    end

    assign complete[s] = tag_valid & (tag_word == 2'd2) & (tag_slice == s);
    assign outstanding_next[s] = outstanding[s] + {1'b0, push[s]} - {1'b0, complete[s]};

    // Ready assumes that a request moves in the cycle where ready is high,
    // because the top sees the slice's valid only one cycle later.
    always_ff @(posedge clk) begin
      if (!rst_early_n) begin
        bnd_req_ready[s] <= 1'b0;
      end else begin
        bnd_req_ready[s] <= ({1'b0, outstanding_next[s]} + {2'b00, bnd_req_ready[s]}) < 3'd2;
      end
    end
  end

  // Round robin from the slice after the last one served
  always_comb begin
    grant = serve_slice;
    grant_valid = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (available[2'(serve_slice + k)]) begin
        grant = 2'(serve_slice + k);
        grant_valid = 1'b1;
      end
    end
  end

  // Read issue
  // The macro's read port is driven straight from the grant, which saves a
  // cycle of bound latency in every rebuild. The enable is held off from the
  // early reset, with the other macro enables.
  logic       issue;
  logic [6:0] issue_addr;
  logic [1:0] issue_slice;
  logic [1:0] issue_word;
  logic       read_en;

  always_comb begin
    if (free) begin
      issue = grant_valid;
      issue_addr = head[grant];
      issue_slice = grant;
      issue_word = 2'd0;
    end else begin
      issue = 1'b1;
      issue_addr = serve_addr + 7'd1;
      issue_slice = serve_slice;
      issue_word = serve_word + 2'd1;
    end
  end

  assign read_en = issue & rst_early_n;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      busy <= 1'b0;
      serve_addr <= 7'd0;
      serve_slice <= 2'd3;
      serve_word <= 2'd0;
    end else begin
      busy <= issue;
      if (issue) begin
        serve_addr <= issue_addr;
        serve_slice <= issue_slice;
        serve_word <= issue_word;
      end
    end
  end

  // Bound memory
  logic [63:0] read_data;

  rf_regfile_128x64 u_memory (
    .write_clk (write_clk),
    .write_en  (write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_mask({64{1'b1}}),
    .read_clk  (clk),
    .read_en   (read_en),
    .read_addr (issue_addr),
    .read_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      tag_valid <= 1'b0;
      tag_slice <= 2'd0;
      tag_word <= 2'd0;
    end else begin
      tag_valid <= read_en;
      tag_slice <= issue_slice;
      tag_word <= issue_word;
    end
  end

  // Response registers
  logic [3:0]  response_valid;
  logic [1:0]  response_word;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      response_valid <= 4'd0;
      response_word <= 2'd0;
      response_data <= 64'd0;
    end else begin
      response_valid <= tag_valid ? (4'd1 << tag_slice) : 4'd0;
      if (tag_valid) begin
        response_word <= tag_word;
        response_data <= read_data;
      end
    end
  end

  assign bnd_rsp_valid = response_valid;
  assign bnd_rsp_word = {4{response_word}};
  assign bnd_rsp_data = {4{response_data}};

endmodule
