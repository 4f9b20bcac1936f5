// Rebuilds this slice's share of the predicate bounds with a chunk's code
// table. Bound b (b % 4 = slice_id, enabled predicates only, rising b) is
// fetched from the top, and two bounds run at once in two search contexts that
// take turns at the table's read port. The first two bounds of a rebuild are
// fetched before it starts, after a configuration load and again once the
// rebuild before has requested its last bound, so that its first searches do
// not wait for the top. Rebuilt bounds leave on cbo in the order they finish.
// The done flag falls at every start and at a configuration load, and the
// figures of the last rebuild stay on sts until the next one starts.
module rf_rebuilder
  import rf_pkg::*;
#(
  parameter int PREDICATES = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              slice_id,

  // Table
  input  logic                    table_ready,
  input  logic [7:0]              table_chunk,
  input  logic [9:0]              table_count,
  input  logic [24:0]             table_first_word,
  output logic                    table_release,
  output logic                    read_active,
  output logic                    read_valid,
  output logic [8:0]              read_index,
  input  logic [127:0]            read_data,

  // Plain-text bounds
  output logic                    bnd_req_valid,
  output logic [5:0]              bnd_req_index,
  input  logic                    bnd_req_ready,
  input  logic                    bnd_rsp_valid,
  input  logic [1:0]              bnd_rsp_word,
  input  logic [63:0]             bnd_rsp_data,

  // Rebuilt bounds
  output logic                    cbo_valid,
  output logic [5:0]              cbo_index,
  output logic [63:0]             cbo_code,
  output logic [6:0]              cbo_length,
  output logic                    cbo_cut,
  input  logic                    cbo_ready,

  // Status
  output logic                    sts_rebuild_done,
  output logic [7:0]              sts_rebuild_chunk,
  output logic                    sts_rebuild_bad,
  output logic [15:0]             sts_rebuild_cycles,
  output logic [15:0]             sts_rebuild_searches,

  // Configuration
  input  logic [PREDICATES-1:0]   cfg_enable,
  input  logic [5*PREDICATES-1:0] cfg_low_length,
  input  logic [5*PREDICATES-1:0] cfg_high_length,
  input  logic                    cfg_load,
  input  logic                    marker
);

  // Slot j of the slice stands for bound 4j + slice_id
  localparam int SLOTS = (2 * PREDICATES + SLICES - 1) / SLICES;

  // Slice's bounds
  logic [SLOTS-1:0] slot_enable;
  logic [4:0]       slot_length [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_enable[j] = 1'b0;
      slot_length[j] = 5'd0;
      for (int q = 0; q < 2; q++) begin
        if (2 * j + q < PREDICATES && slice_id[1] == q[0]) begin
          slot_enable[j] = cfg_enable[2 * j + q];
          slot_length[j] = slice_id[0] ? cfg_high_length[5 * (2 * j + q) +: 5] : cfg_low_length[5 * (2 * j + q) +: 5];
        end
      end
    end
  end

  // Rebuild control
  // pending holds the slots not yet requested for the rebuild being fetched.
  // Once the running rebuild has requested its last bound, fetch_ahead is set
  // and pending starts over for the following rebuild.
  logic             rebuilding;
  logic             shadow_busy;
  logic [SLOTS-1:0] pending;
  logic             fetch_ahead;
  logic             start;
  logic             finished;
  logic             nothing_left;
  logic             drop;
  logic             ahead_begin;
  logic             empty_start;
  logic             empty_done;

  // Configuration load
  // cfg_load comes with each of the three parts, in the cycle where that part
  // is first seen. Every pulse drops the bounds fetched or on their way,
  // because the host may have rewritten the bound memory under an unchanged
  // configuration. The last pulse sees the whole configuration, so fetching
  // starts again in the cycle after it.
  assign drop = cfg_load & ~rebuilding;
  assign start = ~rebuilding & ~shadow_busy & table_ready;
  assign empty_start = start & ~(|slot_enable);
  assign ahead_begin = rebuilding & ~fetch_ahead & ~(|pending);

  // First pending slot
  logic [SLOTS-1:0] first_onehot;
  logic [5:0]       first_index;
  logic [4:0]       first_length;

  always_comb begin
    first_onehot = '0;
    first_index = 6'd0;
    first_length = 5'd0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (pending[j]) begin
        first_onehot = '0;
        first_onehot[j] = 1'b1;
        first_index = 6'(4 * j) | {4'd0, slice_id};
        first_length = slot_length[j];
      end
    end
  end

  // Request issue
  // During a rebuild a bound goes to a free context, or else to a free
  // next-bound buffer. Ahead of a rebuild only the two contexts are filled,
  // and a bound for the following rebuild only goes to a next-bound buffer.
  logic       phase;
  logic [1:0] outstanding;
  logic [1:0] route_context;
  logic [1:0] route_next;
  logic [1:0] route_keep;
  logic [1:0] route_ahead;
  logic       request_free;
  logic       issue;
  logic       issue_context;
  logic       issue_next;
  logic       destination;
  logic       issue_ahead;
  logic [1:0] current_free;
  logic [1:0] next_free;
  logic [1:0] busy;

  assign request_free = ~bnd_req_valid | bnd_req_ready;

  always_comb begin
    issue_context = 1'b0;
    issue_next = 1'b0;
    destination = 1'b0;
    if (rebuilding & fetch_ahead) begin
      destination = next_free[0] | next_free[1];
      issue_context = ~next_free[0];
      issue_next = 1'b1;
    end else if (current_free[0]) begin
      destination = 1'b1;
    end else if (current_free[1]) begin
      destination = 1'b1;
      issue_context = 1'b1;
    end else if (rebuilding) begin
      destination = next_free[0] | next_free[1];
      issue_context = ~next_free[0];
      issue_next = 1'b1;
    end
  end

  assign issue = ~cfg_load & (|pending) & request_free & (outstanding != 2'd2) & destination;
  assign issue_ahead = rebuilding & fetch_ahead & ~finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bnd_req_valid <= 1'b0;
    end else if (issue) begin
      bnd_req_valid <= 1'b1;
    end else if (bnd_req_ready) begin
      bnd_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bnd_req_index <= first_index;
    end
  end

  // Response register and routing
  // Words come back in request order, so a two-entry queue of the requests'
  // destinations routes them. An entry is taken off with its word 2, and the
  // words of an entry dropped by a configuration load are thrown away.
  logic        response_valid;
  logic [1:0]  response_word;
  logic [63:0] response_data;
  logic        response_take;
  logic        response_last;
  logic        issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= bnd_rsp_valid & (bnd_rsp_word != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    response_word <= bnd_rsp_word;
    response_data <= bnd_rsp_data;
  end

  assign response_take = response_valid & (outstanding != 2'd0);
  assign response_last = response_take & (response_word == 2'd2);
  assign issue_slot = (outstanding == 2'd2) || (outstanding == 2'd1 && !response_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + {1'b0, issue} - {1'b0, response_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_keep <= 2'b00;
      route_ahead <= 2'b00;
    end else begin
      if (response_last) begin
        route_keep[0] <= route_keep[1];
        route_ahead[0] <= route_ahead[1];
      end
      if (issue) begin
        route_keep[issue_slot] <= 1'b1;
        route_ahead[issue_slot] <= issue_ahead;
      end
      if (drop) begin
        route_keep <= 2'b00;
      end
      if (finished) begin
        route_ahead <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_last) begin
      route_context[0] <= route_context[1];
      route_next[0] <= route_next[1];
    end
    if (issue) begin
      route_context[issue_slot] <= issue_context;
      route_next[issue_slot] <= issue_next;
    end
  end

  // First probe of every search of this table
  // A search over N entries needs one probe for each bit of N - 1, and one
  // for a table of one or two entries, so it starts at the top bit of N - 1.
  // The count holds still through a rebuild, and no search starts before the
  // cycle after the rebuild's start, so the register is in time.
  logic [9:0] count_less;
  logic [8:0] top_bit;
  logic [8:0] search_first;
  logic       first_in_table;

  assign count_less = table_count - 10'd1;

  always_comb begin
    top_bit = 9'd1;
    for (int k = 1; k < 9; k++) begin
      if ((count_less >> k) != 10'd0) begin
        top_bit = 9'd1 << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    search_first <= top_bit;
    first_in_table <= table_count > 10'd1;
  end

  // Search contexts
  logic [1:0]   probe_valid;
  logic [8:0]   probe_index [2];
  logic [1:0]   search_done;
  logic [1:0]   table_error;
  logic [1:0]   result_valid;
  logic [5:0]   result_index [2];
  logic [63:0]  result_code [2];
  logic [6:0]   result_length [2];
  logic [1:0]   result_cut;
  logic [1:0]   result_waiting;
  logic [1:0]   result_grant;
  logic         cbo_free;

  for (genvar c = 0; c < 2; c++) begin : g_context
    rf_rebuild_context #(
      .CONTEXT (1'(c))
    ) u_context (
      .clk              (clk),
      .rst_n            (rst_n),
      .phase            (phase),
      .run              (rebuilding),
      .drop             (drop),
      .rebuild_end      (finished),
      .table_count      (table_count),
      .table_first_word (table_first_word),
      .search_first     (search_first),
      .first_in_table   (first_in_table),
      .probe_valid      (probe_valid[c]),
      .probe_index      (probe_index[c]),
      .read_data        (read_data),
      .load_valid       (issue & (issue_context == 1'(c))),
      .load_next        (issue_next),
      .load_ahead       (issue_ahead),
      .load_index       (first_index),
      .load_length      (first_length),
      .word_valid       (response_take & route_keep[0] & (route_context[0] == 1'(c))),
      .word_next        (route_next[0]),
      .word_index       (response_word),
      .word_data        (response_data),
      .current_free     (current_free[c]),
      .next_free        (next_free[c]),
      .busy             (busy[c]),
      .search_done      (search_done[c]),
      .table_error      (table_error[c]),
      .result_valid     (result_valid[c]),
      .result_index     (result_index[c]),
      .result_code      (result_code[c]),
      .result_length    (result_length[c]),
      .result_cut       (result_cut[c]),
      .result_waiting   (result_waiting[c]),
      .result_grant     (result_grant[c])
    );
  end

  // Table read port, one context a cycle
  assign read_active = rebuilding;
  assign read_valid = phase ? probe_valid[1] : probe_valid[0];
  assign read_index = phase ? probe_index[1] : probe_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Rebuilt bound out, a result that had to wait first
  logic grant_select;

  assign cbo_free = ~cbo_valid | cbo_ready;
  assign result_grant[0] = cbo_free & result_valid[0] & (result_waiting[0] | ~result_waiting[1]);
  assign result_grant[1] = cbo_free & result_valid[1] & ~result_grant[0];
  assign grant_select = result_grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbo_valid <= 1'b0;
    end else if (|result_grant) begin
      cbo_valid <= 1'b1;
    end else if (cbo_ready) begin
      cbo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|result_grant) begin
      cbo_index <= result_index[grant_select];
      cbo_code <= result_code[grant_select];
      cbo_length <= result_length[grant_select];
      cbo_cut <= result_cut[grant_select];
    end
  end

  // End of the rebuild
  // Requests for the following rebuild sit behind every request of this one
  // in the route queue, so only entry 0 needs looking at.
  logic rebuild_requests;

  assign rebuild_requests = (outstanding != 2'd0) & ~route_ahead[0];
  assign nothing_left = (fetch_ahead | ~(|pending)) & ~rebuild_requests & ~(|busy);
  assign finished = rebuilding & nothing_left & cbo_valid & cbo_ready;
  assign table_release = finished | empty_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuilding <= 1'b0;
      shadow_busy <= 1'b0;
      pending <= '0;
      fetch_ahead <= 1'b0;
      empty_done <= 1'b0;
    end else begin
      empty_done <= empty_start;

      if (start) begin
        rebuilding <= |slot_enable;
      end else if (finished) begin
        rebuilding <= 1'b0;
      end

      if (start) begin
        shadow_busy <= 1'b1;
      end else if (marker) begin
        shadow_busy <= 1'b0;
      end

      if (drop) begin
        pending <= slot_enable;
        fetch_ahead <= 1'b0;
      end else if (finished) begin
        pending <= fetch_ahead ? pending & ~(issue ? first_onehot : '0) : slot_enable;
        fetch_ahead <= 1'b0;
      end else if (ahead_begin) begin
        pending <= slot_enable;
        fetch_ahead <= 1'b1;
      end else if (issue) begin
        pending <= pending & ~first_onehot;
      end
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

  // The core's configuration is held for a pass, and a pass's rebuilds never
  // see it loaded
  a_config_held : assert property (@(posedge clk) disable iff (!rst_n || !checked)
    rebuilding |-> !cfg_load);
`endif

  // Status
  // Done falls for at least one cycle at every start, so the top sees each
  // rebuild as a rising edge even when the chunk number repeats. A slice with
  // no bound is done one cycle after its start, and that cycle is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_rebuild_done <= 1'b0;
      sts_rebuild_chunk <= 8'd0;
      sts_rebuild_bad <= 1'b0;
      sts_rebuild_cycles <= 16'd0;
      sts_rebuild_searches <= 16'd0;
    end else if (start) begin
      sts_rebuild_done <= 1'b0;
      sts_rebuild_chunk <= table_chunk;
      sts_rebuild_bad <= 1'b0;
      sts_rebuild_cycles <= 16'd0;
      sts_rebuild_searches <= 16'd0;
    end else if (cfg_load) begin
      sts_rebuild_done <= 1'b0;
    end else begin
      if (finished | empty_done) begin
        sts_rebuild_done <= 1'b1;
      end
      if (|table_error) begin
        sts_rebuild_bad <= 1'b1;
      end
      if ((rebuilding | empty_done) && sts_rebuild_cycles != 16'hffff) begin
        sts_rebuild_cycles <= sts_rebuild_cycles + 16'd1;
      end
      if ((|search_done) && sts_rebuild_searches != 16'hffff) begin
        sts_rebuild_searches <= sts_rebuild_searches + 16'd1;
      end
    end
  end

endmodule
