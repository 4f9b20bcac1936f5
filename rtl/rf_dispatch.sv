// Mini-block dispatch. A block walker steps through the buffer beats of each
// page once, in order, and for every beat decides which words go to the block
// that ends in it and to the block that starts in it, so a shared word reaches
// both lanes from one read. The decisions travel with the read through a
// three-stage pipeline into per-slice queues, which send descriptors in block
// order against merge room, and words against lane credits. A long block is
// dealt its first beat, and a deferred reader sends the rest as its lane makes
// room. A chunk's first blocks are parked ahead of its marker. Chunk markers,
// the configuration items and the rebuilt-bound broadcast also leave here.
module rf_dispatch
  import rf_pkg::*;
#(
  parameter int PREDICATES = 13,
  parameter int QUEUE_DEPTH = 5,
  parameter int RANGES = 4
) (
  // Clock, reset and scan
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Pass configuration
  input  logic                    cfg_commit,
  input  logic [PREDICATES-1:0]   cfg_enable,
  input  logic [2*PREDICATES-1:0] cfg_group,
  input  logic [5*PREDICATES-1:0] cfg_low_length,
  input  logic [5*PREDICATES-1:0] cfg_high_length,
  output logic                    pass_start,

  // Mini-block records from the parser
  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [1:0]              record_slot,
  input  logic [14:0]             record_start,
  input  logic [15:0]             record_end,
  input  logic [6:0]              record_rows,
  input  logic                    record_bad,
  input  logic                    record_skip,
  input  logic                    record_page_end,
  input  logic                    record_pass_end,
  input  logic                    record_new_chunk,
  input  logic [7:0]              record_chunk,

  // Ingress buffer
  input  logic                    write_open,
  input  logic [1:0]              write_slot,
  input  logic [7:0]              write_count,
  output logic                    read_valid,
  output logic [1:0]              read_slot,
  output logic [6:0]              read_beat,
  input  logic                    read_grant,
  input  logic [255:0]            read_data,
  output logic                    reader_release,
  output logic                    table_free,

  // Merge
  input  logic                    merge_room,
  output logic                    blk_valid,
  output logic [3:0]              blk_lane,
  output logic [6:0]              blk_rows,
  output logic                    blk_page_end,
  output logic                    blk_pass_end,

  // Slice down links
  output logic [3:0]              dn_valid,
  output logic [7:0]              dn_kind,
  output logic [7:0]              dn_lane,
  output logic [511:0]            dn_data,
  input  logic [15:0]             dn_credit,

  // Rebuilt bounds up and broadcast
  input  logic [3:0]              cbo_valid,
  input  logic [23:0]             cbo_index,
  input  logic [255:0]            cbo_code,
  input  logic [27:0]             cbo_length,
  input  logic [3:0]              cbo_cut,
  output logic [3:0]              cbo_ready,
  output logic                    cbi_valid,
  output logic [5:0]              cbi_index,
  output logic [63:0]             cbi_code,
  output logic [6:0]              cbi_length,
  output logic                    cbi_cut,

  // Slice status and results
  input  logic [3:0]              sts_rebuild_done,
  input  logic [31:0]             sts_rebuild_chunk,
  input  logic [3:0]              sts_rebuild_bad,
  input  logic [15:0]             up_valid,
  input  logic [15:0]             up_last
);

  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic        valid;
    logic [1:0]  slice;
    logic        park;
    logic        tag;
    logic        descriptor;
    logic        empty;
    logic [31:0] descriptor_data;
    logic        page_end;
    logic        pass_end;
    logic [1:0]  aligner;
    logic [1:0]  words;
  } target_t;

  typedef struct packed {
    logic       valid;
    logic       read;
    logic       deferred;
    logic [1:0] slot;
    logic [6:0] beat;
    logic       release_slot;
    target_t    first;
    target_t    second;
  } step_t;

  // Slice output registers
  logic [3:0]  credit_q [SLICES];
  logic [3:0]  result_valid_q [SLICES];
  logic [3:0]  result_last_q [SLICES];
  logic [3:0]  done_q;
  logic [3:0]  done_previous;
  logic [7:0]  chunk_q [SLICES];
  logic [7:0]  chunk_previous [SLICES];
  logic [3:0]  bad_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 4'd0;
      done_previous <= 4'd0;
      bad_q <= 4'd0;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= 4'd0;
        result_valid_q[s] <= 4'd0;
        result_last_q[s] <= 4'd0;
        chunk_q[s] <= 8'd0;
        chunk_previous[s] <= 8'd0;
      end
    end else begin
      done_q <= sts_rebuild_done;
      done_previous <= done_q;
      bad_q <= sts_rebuild_bad;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= dn_credit[4*s +: 4];
        result_valid_q[s] <= up_valid[4*s +: 4];
        result_last_q[s] <= up_last[4*s +: 4];
        chunk_q[s] <= sts_rebuild_chunk[8*s +: 8];
        chunk_previous[s] <= chunk_q[s];
      end
    end
  end

  // Rebuild completion
  // A slice's rebuild counts once, when its done flag rises or its chunk
  // changes while done, so a done level left over from an earlier pass with
  // the same chunk number is never taken for a new rebuild.
  logic [3:0] rebuild_event;
  logic [3:0] rebuild_seen;
  logic [3:0] rebuild_seen_bad;
  logic [7:0] rebuild_seen_chunk;
  logic       rebuild_complete;
  logic       rebuilt_valid;
  logic [7:0] rebuilt_chunk;
  logic       rebuilt_bad;
  logic       marker_fire;

  for (genvar s = 0; s < SLICES; s++) begin : g_event
    assign rebuild_event[s] = done_q[s] & (~done_previous[s] | (chunk_q[s] != chunk_previous[s]));
  end

  assign rebuild_complete = &(rebuild_seen | rebuild_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_seen <= 4'd0;
      rebuild_seen_bad <= 4'd0;
      rebuild_seen_chunk <= 8'd0;
      rebuilt_valid <= 1'b0;
      rebuilt_chunk <= 8'd0;
      rebuilt_bad <= 1'b0;
      table_free <= 1'b0;
    end else begin
      table_free <= rebuild_complete;
      if (rebuild_event[0]) begin
        rebuild_seen_chunk <= chunk_q[0];
      end
      if (rebuild_complete) begin
        rebuild_seen <= 4'd0;
        rebuild_seen_bad <= 4'd0;
        rebuilt_valid <= 1'b1;
        rebuilt_chunk <= rebuild_event[0] ? chunk_q[0] : rebuild_seen_chunk;
        rebuilt_bad <= |(rebuild_seen_bad | (rebuild_event & bad_q));
      end else begin
        rebuild_seen <= rebuild_seen | rebuild_event;
        rebuild_seen_bad <= rebuild_seen_bad | (rebuild_event & bad_q);
        if (marker_fire) begin
          rebuilt_valid <= 1'b0;
        end
      end
    end
  end

  // Rebuilt-bound arbiter
  logic [3:0]  cbo_valid_q;
  logic [5:0]  cbo_index_q [SLICES];
  logic [63:0] cbo_code_q [SLICES];
  logic [6:0]  cbo_length_q [SLICES];
  logic [3:0]  cbo_cut_q;
  logic [3:0]  ready_seen;
  logic [3:0]  taken;
  logic [3:0]  candidate;
  logic [3:0]  grant;
  logic [1:0]  grant_pointer;
  logic [2:0]  cbi_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbo_valid_q <= 4'd0;
      ready_seen <= 4'd0;
    end else begin
      cbo_valid_q <= cbo_valid;
      ready_seen <= cbo_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      cbo_index_q[s] <= cbo_index[6*s +: 6];
      cbo_code_q[s] <= cbo_code[64*s +: 64];
      cbo_length_q[s] <= cbo_length[7*s +: 7];
      cbo_cut_q[s] <= cbo_cut[s];
    end
  end

  assign taken = cbo_valid_q & ready_seen;
  assign candidate = cbo_valid_q & ~ready_seen & ~cbo_ready;

  always_comb begin
    grant = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(grant_pointer + 2'(k))]) begin
        grant = 4'd0;
        grant[2'(grant_pointer + 2'(k))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbo_ready <= 4'd0;
      grant_pointer <= 2'd0;
      cbi_valid <= 1'b0;
      cbi_quiet <= 3'd4;
    end else begin
      cbo_ready <= grant;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[s]) begin
          grant_pointer <= 2'(s + 1);
        end
      end
      cbi_valid <= |taken;
      if (cbi_valid) begin
        cbi_quiet <= 3'd0;
      end else if (cbi_quiet != 3'd4) begin
        cbi_quiet <= cbi_quiet + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (taken[s]) begin
        cbi_index <= cbo_index_q[s];
        cbi_code <= cbo_code_q[s];
        cbi_length <= cbo_length_q[s];
        cbi_cut <= cbo_cut_q[s];
      end
    end
  end

  // Configuration and marker items for every slice
  logic         broadcast_valid;
  logic [1:0]   broadcast_kind;
  logic [127:0] broadcast_data;
  logic [1:0]   config_step;
  logic [127:0] config_item [3];

  always_comb begin
    config_item[0] = '0;
    config_item[0][PREDICATES-1:0] = cfg_enable;
    config_item[0][40 +: 2*PREDICATES] = cfg_group;
    config_item[1] = '0;
    config_item[1][5*PREDICATES-1:0] = cfg_low_length;
    config_item[1][127:120] = 8'd1;
    config_item[2] = '0;
    config_item[2][5*PREDICATES-1:0] = cfg_high_length;
    config_item[2][127:120] = 8'd2;
  end

  logic       a_valid;
  logic [7:0] a_chunk;
  logic [7:0] marker_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_step <= 2'd0;
      broadcast_valid <= 1'b0;
      broadcast_kind <= DN_CONFIG;
      pass_start <= 1'b0;
    end else begin
      pass_start <= config_step == 2'd3;
      broadcast_valid <= (config_step != 2'd0) | marker_fire;
      broadcast_kind <= marker_fire ? DN_MARKER : DN_CONFIG;
      if (cfg_commit) begin
        config_step <= 2'd1;
      end else if (config_step != 2'd0) begin
        config_step <= config_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (config_step)
      2'd1: broadcast_data <= config_item[0];
      2'd2: broadcast_data <= config_item[1];
      2'd3: broadcast_data <= config_item[2];
      default: broadcast_data <= {119'd0, rebuilt_bad, marker_chunk};
    endcase
  end

  // Block walker state
  logic        a_marked;
  logic        a_parking;
  logic [1:0]  a_slot;
  logic [14:0] a_start;
  logic [15:0] a_end;
  logic [6:0]  a_rows;
  logic        a_bad;
  logic        a_skip;
  logic        a_page_end;
  logic        a_pass_end;
  logic        a_new_chunk;
  logic [3:0]  a_lane;
  logic        a_described;
  logic [6:0]  a_beat;
  logic [3:0]  block_number;
  logic        last_read_valid;
  logic [1:0]  last_read_slot;
  logic [6:0]  last_read_beat;
  logic [RESERVE_BITS-1:0] reserved [SLICES];
  logic [3:0]  queue_pop;
  logic [3:0]  lanes_idle;

  // Words of the current beat
  logic [7:0]  low_word;
  logic [7:0]  high_word;
  logic [7:0]  a_first_word;
  logic [15:0] a_last_bit;
  logic [7:0]  a_last_word;
  logic [7:0]  b_first_word;
  logic [15:0] b_last_bit;
  logic [7:0]  b_last_word;
  logic [1:0]  a_words;
  logic [1:0]  b_words;
  logic        a_ends;
  logic        b_ends;
  logic        b_starts_here;

  assign low_word = {a_beat, 1'b0};
  assign high_word = {a_beat, 1'b1};
  assign a_first_word = a_start[14:7];
  assign a_last_bit = a_end - 16'd1;
  assign a_last_word = a_last_bit[14:7];
  assign b_first_word = record_start[14:7];
  assign b_last_bit = record_end - 16'd1;
  assign b_last_word = b_last_bit[14:7];
  assign a_words[0] = (low_word >= a_first_word) & (low_word <= a_last_word);
  assign a_words[1] = (high_word >= a_first_word) & (high_word <= a_last_word);
  assign b_words[0] = (low_word >= b_first_word) & (low_word <= b_last_word);
  assign b_words[1] = (high_word >= b_first_word) & (high_word <= b_last_word);
  assign a_ends = a_last_word[7:1] == a_beat;
  assign b_ends = b_last_word[7:1] == a_beat;
  assign b_starts_here = a_ends & ~a_page_end & (a_end[14:8] == a_beat);

  // Long and parkable blocks
  // A long block spans more than five beats, and only its first four are
  // dealt by the walker. A block can be parked when its words fit the lane.
  logic        a_has_words;
  logic        a_long;
  logic        a_defer_step;
  logic [7:0]  a_word_count;
  logic        a_parkable;

  assign a_has_words = ~a_bad & ~a_skip & (a_end > {1'b0, a_start});
  assign a_long = a_has_words & ({1'b0, a_last_word[7:1]} >= {1'b0, a_start[14:8]} + 8'd5);
  assign a_defer_step = a_long & (a_beat == a_start[14:8]);
  assign a_word_count = a_last_word - a_first_word + 8'd1;
  assign a_parkable = a_has_words & (a_word_count <= 8'(LANE_WORDS));

  // A long next block is never taken by a shared step, so that its first beat
  // is dealt by a step of its own, which opens its range.
  logic        b_long;

  assign b_long = ~record_bad & ~record_skip & (record_end > {1'b0, record_start})
                  & ({1'b0, b_last_word[7:1]} >= {1'b0, record_start[14:8]} + 8'd5);

  // Chunk start
  // From a chunk's first block up to its marker the walker parks blocks: it
  // deals them with the park flag, and their descriptors wait in the slice
  // queues' park registers. The first block that cannot be parked waits.
  logic        owed;
  logic [7:0]  owed_chunk;
  logic [4:0]  park_count;
  logic        epoch;
  logic        needs_marker;
  logic        park_ok;
  logic        park_first;
  logic        marker_needed;

  assign needs_marker = (a_new_chunk & ~a_marked) | owed;
  assign park_ok = a_parkable & (park_count != 5'd16) & ~(owed & a_new_chunk);
  assign park_first = ~a_described & needs_marker & park_ok;
  assign marker_needed = owed | (a_valid & a_new_chunk & ~a_marked);
  assign marker_chunk = owed ? owed_chunk : a_chunk;

  // Deferred ranges
  logic [RANGES-1:0] range_valid;
  logic [1:0]        range_slot [RANGES];
  logic [3:0]        range_lane [RANGES];
  logic [6:0]        range_next [RANGES];
  logic [6:0]        range_last [RANGES];
  logic [RANGES-1:0] range_last_low;
  logic [LANES-1:0]  lane_open;
  logic [3:0]        slot_open;
  logic              range_free;
  logic [$clog2(RANGES)-1:0] range_alloc;

  always_comb begin
    lane_open = '0;
    slot_open = '0;
    range_free = 1'b0;
    range_alloc = '0;
    for (int r = RANGES - 1; r >= 0; r--) begin
      if (range_valid[r]) begin
        lane_open[range_lane[r]] = 1'b1;
        slot_open[range_slot[r]] = 1'b1;
      end else begin
        range_free = 1'b1;
        range_alloc = r[$clog2(RANGES)-1:0];
      end
    end
  end

  // Lane space
  // Eight words less those dealt to the lane that its credits have not yet
  // returned. It counts at dealing, so words in the pipeline and the queues
  // are covered, and the walker may take it below zero.
  logic signed [6:0] space [LANES];

  // Deferred reader
  // It reads a range in pairs of beats once the lane has space for both, and
  // a single beat only at the range's end. The second beat of a pair follows
  // in the next step without a new space test.
  logic              pair_pending;
  logic [$clog2(RANGES)-1:0] pair_range;
  logic [RANGES-1:0] range_ready;
  logic [1:0]        range_words_first [RANGES];
  logic [1:0]        range_words_second [RANGES];
  logic              deferred_want;
  logic [$clog2(RANGES)-1:0] deferred_range;
  logic              deferred_fire;
  logic [1:0]        deferred_words;
  logic [3:0]        deferred_lane;

  for (genvar r = 0; r < RANGES; r++) begin : g_range
    logic       single;
    logic [6:0] upto;
    logic       written;
    logic signed [6:0] need;

    assign single = range_next[r] == range_last[r];
    assign upto = single ? range_next[r] : range_next[r] + 7'd1;
    assign written = ~(write_open & (write_slot == range_slot[r])) | ({1'b0, upto} < write_count);
    assign range_words_first[r] = (single & range_last_low[r]) ? 2'b01 : 2'b11;
    assign range_words_second[r] = ((range_next[r] + 7'd1 == range_last[r]) & range_last_low[r]) ? 2'b01 : 2'b11;
    assign need = 7'(32'(range_words_first[r][1]) + 1) + (single ? 7'sd0 : 7'(32'(range_words_second[r][1]) + 1));
    assign range_ready[r] = range_valid[r] & written & (space[range_lane[r]] >= need)
                            & (32'(reserved[range_lane[r][1:0]]) + (single ? 32'd1 : 32'd2) <= 32'(QUEUE_DEPTH));
  end

  always_comb begin
    deferred_want = 1'b0;
    deferred_range = '0;
    if (pair_pending) begin
      deferred_want = reserved[range_lane[pair_range][1:0]] != RESERVE_BITS'(QUEUE_DEPTH);
      deferred_range = pair_range;
    end else begin
      for (int r = RANGES - 1; r >= 0; r--) begin
        if (range_ready[r]) begin
          deferred_want = 1'b1;
          deferred_range = r[$clog2(RANGES)-1:0];
        end
      end
    end
  end

  assign deferred_lane = range_lane[deferred_range];
  assign deferred_words = range_words_first[deferred_range];

  // Walker decisions
  logic        step_free;
  logic        drained;
  logic        marker_wait;
  logic        read_needed;
  logic        beat_written;
  logic        a_room;
  logic        b_room;
  logic        a_lane_free;
  logic        b_lane_free;
  logic        dual;
  logic        walker_ready;
  logic        fire;
  logic        a_done;
  logic        load_next;
  logic [1:0]  b_slice;
  step_t       s1;
  step_t       s2;
  step_t       s3;
  step_t       step_next;
  logic        s1_advance;
  logic [255:0] s3_data;
  logic        old_in_flight;

  assign s1_advance = ~s1.valid | ~s1.read | read_grant;
  assign step_free = s1_advance;
  assign b_slice = block_number[1:0];

  // A step in flight that carries words of an ordinary block keeps the marker
  // back, a parked block's step does not.
  function automatic logic old_step(step_t step);
    return step.valid & ((step.first.valid & ~step.first.park) | (step.second.valid & ~step.second.park));
  endfunction

  assign old_in_flight = old_step(s1) | old_step(s2) | old_step(s3);

  always_comb begin
    drained = ~old_in_flight;
    for (int s = 0; s < SLICES; s++) begin
      drained = drained & lanes_idle[s];
    end
  end

  assign marker_wait = a_valid & ~a_described & needs_marker & ~park_ok;
  assign marker_fire = marker_needed & drained & rebuilt_valid & (rebuilt_chunk == marker_chunk) & (cbi_quiet == 3'd4) & ~broadcast_valid & (config_step == 2'd0);

  assign deferred_fire = deferred_want & step_free & ~marker_fire;

  assign read_needed = ~(last_read_valid & (last_read_slot == a_slot) & (last_read_beat == a_beat));
  assign beat_written = ~(write_open & (write_slot == a_slot)) | ({1'b0, a_beat} < write_count);
  assign a_room = reserved[a_lane[1:0]] != RESERVE_BITS'(QUEUE_DEPTH);
  assign b_room = reserved[b_slice] != RESERVE_BITS'(QUEUE_DEPTH);
  assign a_lane_free = ~lane_open[a_lane];
  assign b_lane_free = ~lane_open[block_number];
  assign dual = ~a_bad & ~a_skip & b_starts_here & record_valid & b_room & b_lane_free & ~b_long & ~owed & ~a_parking & ~needs_marker;

  // A page that gives no rows deals nothing, except at a pass end. There it
  // becomes an empty block, which only the merge unit sees, so that the egress
  // still closes the pass with a beat. The parser's marker record is a skip
  // record without page end: it waits for its chunk's marker, deals nothing
  // and releases no slot.
  always_comb begin
    if (!a_valid || marker_wait || marker_fire || deferred_fire) begin
      walker_ready = 1'b0;
    end else if (a_skip) begin
      walker_ready = ~a_pass_end | a_room;
    end else if (a_bad) begin
      walker_ready = a_room & a_lane_free;
    end else begin
      walker_ready = a_room & a_lane_free & (~read_needed | beat_written) & (~a_defer_step | range_free);
    end
  end

  assign fire = walker_ready & step_free;
  assign a_done = fire & (a_skip | a_bad | (~dual & a_ends) | a_defer_step);
  assign load_next = record_valid & (~a_valid | a_done);
  assign record_ready = load_next | (fire & dual);

  // Step built this cycle
  logic step_park;

  assign step_park = a_described ? a_parking : park_first;

  always_comb begin
    step_next = '0;
    if (deferred_fire) begin
      step_next.valid = 1'b1;
      step_next.read = 1'b1;
      step_next.deferred = 1'b1;
      step_next.slot = range_slot[deferred_range];
      step_next.beat = range_next[deferred_range];
      step_next.first.valid = 1'b1;
      step_next.first.slice = deferred_lane[1:0];
      step_next.first.aligner = deferred_lane[3:2];
      step_next.first.words = deferred_words;
    end else begin
      step_next.valid = fire;
      step_next.read = ~a_skip & ~a_bad & read_needed;
      step_next.slot = a_slot;
      step_next.beat = a_beat;
      step_next.release_slot = (a_skip & a_page_end) | (a_page_end & a_done) | (dual & b_ends & record_page_end);
      step_next.first.valid = ~a_skip | a_pass_end;
      step_next.first.slice = a_lane[1:0];
      step_next.first.park = step_park;
      step_next.first.tag = epoch;
      step_next.first.descriptor = a_bad | ~a_described;
      step_next.first.empty = a_skip;
      step_next.first.descriptor_data = a_bad ? {1'b1, a_rows, 24'd0} : {1'b0, a_rows, 1'b0, 15'(a_end - {1'b0, a_start}), 1'b0, a_start[6:0]};
      step_next.first.page_end = a_page_end;
      step_next.first.pass_end = a_pass_end;
      step_next.first.aligner = a_lane[3:2];
      step_next.first.words = (a_bad | a_skip) ? 2'b00 : a_words;
      step_next.second.valid = dual;
      step_next.second.slice = b_slice;
      step_next.second.tag = epoch;
      step_next.second.descriptor = 1'b1;
      step_next.second.descriptor_data = {1'b0, record_rows, 1'b0, 15'(record_end - {1'b0, record_start}), 1'b0, record_start[6:0]};
      step_next.second.page_end = record_page_end;
      step_next.second.pass_end = record_pass_end;
      step_next.second.aligner = block_number[3:2];
      step_next.second.words = b_words;
    end
  end

  // Walker registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_marked <= 1'b0;
      a_parking <= 1'b0;
      a_slot <= 2'd0;
      a_start <= 15'd0;
      a_end <= 16'd0;
      a_rows <= 7'd0;
      a_bad <= 1'b0;
      a_skip <= 1'b0;
      a_page_end <= 1'b0;
      a_pass_end <= 1'b0;
      a_new_chunk <= 1'b0;
      a_chunk <= 8'd0;
      a_lane <= 4'd0;
      a_described <= 1'b0;
      a_beat <= 7'd0;
      block_number <= 4'd0;
      last_read_valid <= 1'b0;
      last_read_slot <= 2'd0;
      last_read_beat <= 7'd0;
    end else begin
      if (marker_fire && !owed) begin
        a_marked <= 1'b1;
      end

      if (fire && step_next.read) begin
        last_read_valid <= 1'b1;
        last_read_slot <= a_slot;
        last_read_beat <= a_beat;
      end
      if (fire && step_next.release_slot) begin
        last_read_valid <= 1'b0;
      end

      if (fire && park_first) begin
        a_parking <= 1'b1;
      end

      if (load_next) begin
        a_valid <= 1'b1;
        a_marked <= 1'b0;
        a_parking <= 1'b0;
        a_slot <= record_slot;
        a_start <= record_start;
        a_end <= record_end;
        a_rows <= record_rows;
        a_bad <= record_bad;
        a_skip <= record_skip;
        a_page_end <= record_page_end;
        a_pass_end <= record_pass_end;
        a_new_chunk <= record_new_chunk;
        a_chunk <= record_chunk;
        a_lane <= block_number;
        a_described <= 1'b0;
        a_beat <= record_start[14:8];
        if (!record_skip) begin
          block_number <= block_number + 4'd1;
        end
      end else if (fire && dual) begin
        a_valid <= ~b_ends;
        a_parking <= 1'b0;
        a_slot <= record_slot;
        a_start <= record_start;
        a_end <= record_end;
        a_rows <= record_rows;
        a_bad <= 1'b0;
        a_skip <= 1'b0;
        a_page_end <= record_page_end;
        a_pass_end <= record_pass_end;
        a_new_chunk <= 1'b0;
        a_chunk <= record_chunk;
        a_lane <= block_number;
        a_described <= 1'b1;
        a_beat <= a_beat + 7'd1;
        block_number <= block_number + 4'd1;
      end else if (a_done) begin
        a_valid <= 1'b0;
      end else if (fire) begin
        a_described <= 1'b1;
        a_beat <= a_beat + 7'd1;
      end

      if (cfg_commit) begin
        block_number <= 4'd0;
      end
    end
  end

  // Parking state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 1'b0;
      owed_chunk <= 8'd0;
      park_count <= 5'd0;
      epoch <= 1'b0;
    end else begin
      if (marker_fire) begin
        owed <= 1'b0;
        park_count <= 5'd0;
        epoch <= ~epoch;
      end else if (fire && park_first) begin
        owed <= 1'b1;
        park_count <= park_count + 5'd1;
        if (!owed) begin
          owed_chunk <= a_chunk;
        end
      end
    end
  end

  // Range registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= '0;
      pair_pending <= 1'b0;
      pair_range <= '0;
    end else begin
      if (deferred_fire) begin
        range_next[deferred_range] <= range_next[deferred_range] + 7'd1;
        if (range_next[deferred_range] == range_last[deferred_range]) begin
          range_valid[deferred_range] <= 1'b0;
        end
        pair_pending <= ~pair_pending & (range_next[deferred_range] != range_last[deferred_range]);
        pair_range <= deferred_range;
      end
      if (fire && a_defer_step) begin
        range_valid[range_alloc] <= 1'b1;
        range_slot[range_alloc] <= a_slot;
        range_lane[range_alloc] <= a_lane;
        range_next[range_alloc] <= a_beat + 7'd1;
        range_last[range_alloc] <= a_last_word[7:1];
        range_last_low[range_alloc] <= ~a_last_word[0];
      end
    end
  end

  // Lane space registers
  logic [LANES-1:0] lane_credit;

  for (genvar l = 0; l < LANES; l++) begin : g_space
    logic [1:0] dealt;

    assign lane_credit[l] = credit_q[l % SLICES][l / SLICES];

    always_comb begin
      dealt = 2'd0;
      if (step_next.valid && step_next.first.valid && {step_next.first.aligner, step_next.first.slice} == 4'(l)) begin
        dealt = dealt + 2'(step_next.first.words[0]) + 2'(step_next.first.words[1]);
      end
      if (step_next.valid && step_next.second.valid && {step_next.second.aligner, step_next.second.slice} == 4'(l)) begin
        dealt = dealt + 2'(step_next.second.words[0]) + 2'(step_next.second.words[1]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        space[l] <= 7'(LANE_WORDS);
      end else begin
        space[l] <= space[l] + 7'(lane_credit[l]) - 7'(dealt);
      end
    end
  end

  // Read pipeline
  assign read_valid = s1.valid & s1.read;
  assign read_slot = s1.slot;
  assign read_beat = s1.beat;

  // Page release
  // The walker's last step of a page counts the page as passed. The oldest
  // passed page goes back to the ingress once no range lies in it and no
  // read of it waits at the buffer.
  logic [2:0] pages_passed;
  logic [1:0] release_pointer;
  logic       page_passed;
  logic       release_blocked;

  assign page_passed = s1.valid & s1.release_slot & s1_advance;
  assign release_blocked = slot_open[release_pointer] | (s1.valid & s1.read & (s1.slot == release_pointer) & ~s1_advance);
  assign reader_release = (pages_passed != 3'd0) & ~release_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_passed <= 3'd0;
      release_pointer <= 2'd0;
    end else begin
      pages_passed <= pages_passed + 3'(page_passed) - 3'(reader_release);
      if (reader_release) begin
        release_pointer <= release_pointer + 2'd1;
      end
    end
  end

  // Checker view
  logic read_deferred;

  assign read_deferred = s1.valid & s1.deferred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
    end else begin
      if (s1_advance) begin
        s1 <= step_next;
      end
      s2 <= s1;
      s2.valid <= s1.valid & s1_advance;
      s3 <= s2;
    end
  end

  // The walker's last beat stays apart from the deferred reader's, so that
  // the walker can deal a beat again without reading it again.
  logic [255:0] walker_data;
  logic [255:0] deferred_data;

  always_ff @(posedge clk) begin
    if (s2.valid && s2.read && !s2.deferred) begin
      walker_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (s2.valid && s2.deferred) begin
      deferred_data <= read_data;
    end
  end

  assign s3_data = s3.deferred ? deferred_data : walker_data;

  // Queue reservations
  // A slice's count covers the steps in flight towards it as well as its
  // queued entries, so a step is only started when its entry will fit.
  logic [3:0] reserve_first;
  logic [3:0] reserve_second;

  for (genvar s = 0; s < SLICES; s++) begin : g_reserve
    assign reserve_first[s] = step_next.valid & step_next.first.valid & (step_next.first.slice == 2'(s));
    assign reserve_second[s] = step_next.valid & step_next.second.valid & (step_next.second.slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        reserved[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        reserved[s] <= reserved[s] + RESERVE_BITS'(reserve_first[s]) + RESERVE_BITS'(reserve_second[s]) - RESERVE_BITS'(queue_pop[s]);
      end
    end
  end

  // Descriptor order across slices
  logic [1:0] descriptor_turn;
  logic [3:0] descriptor_send;
  logic [1:0] descriptor_aligner [SLICES];
  logic [6:0] descriptor_rows [SLICES];
  logic [3:0] descriptor_page_end;
  logic [3:0] descriptor_pass_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_turn <= 2'd0;
      blk_valid <= 1'b0;
      blk_lane <= 4'd0;
      blk_rows <= 7'd0;
      blk_page_end <= 1'b0;
      blk_pass_end <= 1'b0;
    end else begin
      blk_valid <= |descriptor_send;
      for (int s = 0; s < SLICES; s++) begin
        if (descriptor_send[s]) begin
          blk_lane <= {descriptor_aligner[s], 2'(s)};
          blk_rows <= descriptor_rows[s];
          blk_page_end <= descriptor_page_end[s];
          blk_pass_end <= descriptor_pass_end[s];
        end
      end
      if (cfg_commit) begin
        descriptor_turn <= 2'd0;
      end else if (|descriptor_send) begin
        descriptor_turn <= descriptor_turn + 2'd1;
      end
    end
  end

  // Slice queues
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic    push;
    target_t entry;

    assign push = s3.valid & ((s3.first.valid & (s3.first.slice == 2'(s))) | (s3.second.valid & (s3.second.slice == 2'(s))));
    assign entry = (s3.second.valid & (s3.second.slice == 2'(s))) ? s3.second : s3.first;

    rf_dispatch_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .push                 (push),
      .push_park            (entry.park),
      .push_tag             (entry.tag),
      .push_descriptor      (entry.descriptor),
      .push_empty           (entry.empty),
      .push_descriptor_data (entry.descriptor_data),
      .push_page_end        (entry.page_end),
      .push_pass_end        (entry.pass_end),
      .push_aligner         (entry.aligner),
      .push_words           (entry.words),
      .push_data            (s3_data),
      .pop                  (queue_pop[s]),
      .broadcast_valid      (broadcast_valid),
      .broadcast_kind       (broadcast_kind),
      .broadcast_data       (broadcast_data),
      .descriptor_allowed   ((descriptor_turn == 2'(s)) & merge_room & ~blk_valid),
      .descriptor_send      (descriptor_send[s]),
      .descriptor_aligner   (descriptor_aligner[s]),
      .descriptor_rows      (descriptor_rows[s]),
      .descriptor_page_end  (descriptor_page_end[s]),
      .descriptor_pass_end  (descriptor_pass_end[s]),
      .credit_return        (credit_q[s]),
      .block_return         (result_valid_q[s] & result_last_q[s]),
      .lanes_idle           (lanes_idle[s]),
      .dn_valid             (dn_valid[s]),
      .dn_kind              (dn_kind[2*s +: 2]),
      .dn_lane              (dn_lane[2*s +: 2]),
      .dn_data              (dn_data[128*s +: 128])
    );
  end

endmodule
