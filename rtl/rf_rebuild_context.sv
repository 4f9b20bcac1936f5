// One bound being rebuilt: its remaining bytes, the binary search over the
// table and the code built so far. The context probes the table only in the
// cycles where phase equals CONTEXT and compares in the cycle after, so that
// two contexts share one read port, each probe taking two cycles. A search
// starts at search_first, the highest power of two below the table's entry
// count, so a small table takes fewer probes than a full one. A second
// bound waits in the next-bound buffer and moves up in the cycle after the
// current result has been handed on. Searches run only while run is high, so
// bounds can be fetched ahead of their rebuild.
module rf_rebuild_context
  import rf_pkg::*;
#(
  parameter logic CONTEXT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic         run,
  input  logic         drop,
  input  logic         rebuild_end,

  // Table
  input  logic [9:0]   table_count,
  input  logic [24:0]  table_first_word,
  input  logic [8:0]   search_first,
  input  logic         first_in_table,
  output logic         probe_valid,
  output logic [8:0]   probe_index,
  input  logic [127:0] read_data,

  // Bound fetch
  input  logic         load_valid,
  input  logic         load_next,
  input  logic         load_ahead,
  input  logic [5:0]   load_index,
  input  logic [4:0]   load_length,
  input  logic         word_valid,
  input  logic         word_next,
  input  logic [1:0]   word_index,
  input  logic [63:0]  word_data,
  output logic         current_free,
  output logic         next_free,
  output logic         busy,

  // Events
  output logic         search_done,
  output logic         table_error,

  // Rebuilt bound
  output logic         result_valid,
  output logic [5:0]   result_index,
  output logic [63:0]  result_code,
  output logic [6:0]   result_length,
  output logic         result_cut,
  output logic         result_waiting,
  input  logic         result_grant
);

  localparam int BYTES_BITS = BOUND_BYTES * 8;

  // Bytes past the bound's length read as zero
  function automatic logic [63:0] byte_mask(input logic [1:0] word, input logic [4:0] length);
    logic [63:0] mask;
    for (int j = 0; j < 8; j++) begin
      mask[63 - 8 * j -: 8] = ({word, 3'(j)} < length) ? 8'hff : 8'h00;
    end
    return mask;
  endfunction

  // Current bound
  logic                  current_valid;
  logic [2:0]            current_words;
  logic [BYTES_BITS-1:0] current_bytes;
  logic [4:0]            current_remain;
  logic [5:0]            current_index;
  logic [63:0]           code;
  logic [6:0]            length;
  logic                  cut;
  logic                  searching;
  logic                  holding;

  // Next bound
  logic                  next_valid;
  logic                  next_ahead;
  logic [2:0]            next_words;
  logic [BYTES_BITS-1:0] next_bytes;
  logic [4:0]            next_remain;
  logic [5:0]            next_index;

  // Search
  logic [8:0]  probe_bit;
  logic [8:0]  candidate;
  logic [8:0]  low;
  logic        in_range;
  logic        accept;
  logic [24:0] probe_word;
  logic [24:0] best_word;
  logic [8:0]  candidate_accept;
  logic [8:0]  candidate_reject;
  logic        range_accept;
  logic        range_reject;

  // Word arrival
  logic        word_current;
  logic        word_next_slot;
  logic [2:0]  word_onehot;
  logic [2:0]  current_words_now;
  logic [63:0] word_masked;

  assign word_current = word_valid & ~word_next;
  assign word_next_slot = word_valid & word_next;
  assign word_onehot = 3'b001 << word_index;
  assign current_words_now = current_words | (word_current ? word_onehot : 3'b000);
  assign word_masked = word_data & byte_mask(word_index, word_next ? next_remain : current_remain);

  // Byte shift, one cycle after the finish
  // The finish cycle only registers the consumed byte count. The next cycle
  // writes the shifted bytes and compares the first probe against the same
  // shifter's output, so the shift never sits behind the last compare.
  logic [3:0]            shift_bytes;
  logic [BYTES_BITS-1:0] shifted_bytes;
  logic [KEY_BITS-1:0]   key;

  assign shifted_bytes = current_bytes << {shift_bytes, 3'd0};
  assign key = shifted_bytes[BYTES_BITS-1 -: KEY_BITS];

  // Probe control
  logic       turn;
  logic       probing;
  logic       at_finish;
  logic       can_start;
  logic       first_probe;
  logic [8:0] chosen_candidate;
  logic       chosen_range;

  assign turn = phase == CONTEXT;
  assign probing = searching & (probe_bit != 9'd0);
  assign at_finish = searching & (probe_bit == 9'd0);
  assign can_start = run & current_valid & ~searching & ~holding & current_words_now[0] & current_words_now[1];
  assign first_probe = at_finish | can_start;
  assign chosen_candidate = accept ? candidate_accept : candidate_reject;
  assign chosen_range = accept ? range_accept : range_reject;

  // The first probe of a search reads the same entry for every search of a
  // table, so it is issued in every finish cycle before we know whether
  // another search follows.
  assign probe_valid = turn & (probing ? chosen_range : first_probe & first_in_table);
  assign probe_index = probing ? chosen_candidate : search_first;

  // Found entry's code word
  logic [24:0] found;
  logic [15:0] found_code;
  logic [4:0]  found_length;
  logic [3:0]  found_consumed;

  assign found = accept ? probe_word : best_word;
  assign found_code = found[15:0];
  assign found_length = found[20:16];
  assign found_consumed = found[24:21];

  // Append the code
  logic       finish;
  logic       error;
  logic [15:0] code_bits;
  logic [63:0] placed;
  logic [7:0]  length_sum;
  logic        more_bytes;
  logic        ends;
  logic [63:0] next_code;
  logic [6:0]  next_length;
  logic        next_cut;
  logic [63:0] final_code;
  logic [6:0]  final_length;
  logic        final_cut;

  assign finish = turn & at_finish & (current_words == 3'b111);
  assign error = (found_consumed == 4'd0) | (found_length == 5'd0) | (found_length > 5'(TABLE_CODE_BITS));
  assign code_bits = found_code & ~(16'hffff >> found_length);
  assign placed = {code_bits, 48'd0} >> length;
  assign length_sum = {1'b0, length} + {3'd0, found_length};
  assign more_bytes = current_remain > {1'b0, found_consumed};
  assign ends = error | (length_sum >= 8'd64) | ~more_bytes;
  assign next_code = code | placed;
  assign next_length = (length_sum >= 8'd64) ? 7'd64 : length_sum[6:0];
  assign next_cut = (length_sum > 8'd64) | ((length_sum == 8'd64) & more_bytes);
  assign final_code = error ? code : next_code;
  assign final_length = error ? length : next_length;
  assign final_cut = error ? cut : next_cut;

  assign search_done = finish;
  assign table_error = finish & error;

  // Result out, straight from the finish cycle or held
  logic release_current;
  logic next_complete;
  logic transfer;
  logic start_search;

  assign result_valid = holding | (finish & ends);
  assign result_index = current_index;
  assign result_code = holding ? code : final_code;
  assign result_length = holding ? length : final_length;
  assign result_cut = holding ? cut : final_cut;
  assign result_waiting = holding;

  // A bound fetched for the following rebuild stays in the next-bound buffer
  // until this rebuild has ended.
  assign release_current = result_valid & result_grant;
  assign next_complete = next_valid & ~next_ahead & (next_words == 3'b111);
  assign transfer = next_complete & ~current_valid;
  assign start_search = turn & (can_start | (finish & ~ends));

  assign current_free = ~current_valid & ~next_valid;
  assign next_free = ~next_valid;
  assign busy = current_valid | (next_valid & ~next_ahead);

  // Current bound state
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      current_valid <= 1'b0;
      current_words <= 3'b000;
      searching <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (load_valid & ~load_next) begin
        current_valid <= 1'b1;
        current_words <= 3'b000;
      end else if (transfer) begin
        current_valid <= 1'b1;
        current_words <= 3'b111;
      end else if (release_current) begin
        current_valid <= 1'b0;
      end else if (word_current) begin
        current_words <= current_words_now;
      end

      if (start_search) begin
        searching <= 1'b1;
      end else if (finish | release_current) begin
        searching <= 1'b0;
      end

      if (finish & ends & ~result_grant) begin
        holding <= 1'b1;
      end else if (release_current) begin
        holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_bytes <= 4'd0;
    end else begin
      shift_bytes <= (finish & ~ends) ? found_consumed : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid & ~load_next) begin
      current_index <= load_index;
      current_remain <= load_length;
      code <= 64'd0;
      length <= 7'd0;
      cut <= 1'b0;
    end else if (transfer) begin
      current_index <= next_index;
      current_remain <= next_remain;
      code <= 64'd0;
      length <= 7'd0;
      cut <= 1'b0;
    end else if (finish) begin
      current_remain <= current_remain - {1'b0, found_consumed};
      code <= final_code;
      length <= final_length;
      cut <= final_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      current_bytes <= next_bytes;
    end else if (word_current) begin
      current_bytes[BYTES_BITS - 1 - 64 * word_index -: 64] <= word_masked;
    end else if (shift_bytes != 4'd0) begin
      current_bytes <= shifted_bytes;
    end
  end

  // Next bound state
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      next_valid <= 1'b0;
      next_ahead <= 1'b0;
      next_words <= 3'b000;
    end else begin
      if (load_valid & load_next) begin
        next_valid <= 1'b1;
        next_ahead <= load_ahead;
        next_words <= 3'b000;
      end else if (transfer) begin
        next_valid <= 1'b0;
      end else begin
        if (word_next_slot) begin
          next_words <= next_words | word_onehot;
        end
        if (rebuild_end) begin
          next_ahead <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid & load_next) begin
      next_index <= load_index;
      next_remain <= load_length;
    end
    if (word_next_slot) begin
      next_bytes[BYTES_BITS - 1 - 64 * word_index -: 64] <= word_masked;
    end
  end

  // Probe issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_bit <= 9'd0;
      in_range <= 1'b0;
    end else if (turn) begin
      if (start_search) begin
        probe_bit <= search_first >> 1;
        in_range <= first_in_table;
      end else if (probing) begin
        probe_bit <= probe_bit >> 1;
        in_range <= chosen_range;
      end else begin
        in_range <= 1'b0;
      end
    end
  end

  // A search that has ended but waits for its bound's last word keeps its
  // last compare in best_word, because accept is overwritten in the next
  // compare cycle.
  always_ff @(posedge clk) begin
    if (turn) begin
      if (start_search) begin
        candidate <= search_first;
        low <= 9'd0;
        best_word <= table_first_word;
      end else if (searching) begin
        candidate <= chosen_candidate;
        low <= accept ? candidate : low;
        best_word <= accept ? probe_word : best_word;
      end
    end
  end

  // Compare, and both candidates for the next probe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else if (~turn) begin
      accept <= in_range & (read_data[KEY_BITS-1:0] <= key);
    end
  end

  always_ff @(posedge clk) begin
    if (~turn) begin
      probe_word <= {read_data[123:120], read_data[116:96]};
      candidate_accept <= candidate | probe_bit;
      candidate_reject <= low | probe_bit;
      range_accept <= {1'b0, candidate | probe_bit} < table_count;
      range_reject <= {1'b0, low | probe_bit} < table_count;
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

  // A bound that goes on searching never shares a cycle with a word or a
  // new bound, so the deferred shift has the register to itself
  a_shift_alone : assert property (@(posedge clk) disable iff (!rst_n || !checked)
    shift_bytes != 4'd0 |-> !transfer && !word_current);
`endif

endmodule
