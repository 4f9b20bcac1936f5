// Page header parser and mini-block list. Headers and restart offsets are
// taken from the ingress write stream and kept per page slot, so nothing is
// read back from the buffer. A second process walks the parsed pages in slot
// order and hands out one mini-block record every other cycle: start and end
// bit, rows and bad flag, or a single skip record for a page with no rows. A
// page may be preceded by a marker record, which opens a chunk for it.
module rf_page_parser
  import rf_pkg::*;
(
  // Clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pass control
  input  logic         cfg_commit,

  // Beat stream from the ingress
  input  logic         beat_valid,
  input  logic [6:0]   beat_index,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_slot,

  // Header errors
  output logic         err_header,

  // Mini-block records
  output logic         record_valid,
  input  logic         record_ready,
  output logic [1:0]   record_slot,
  output logic [14:0]  record_start,
  output logic [15:0]  record_end,
  output logic [6:0]   record_rows,
  output logic         record_bad,
  output logic         record_skip,
  output logic         record_page_end,
  output logic         record_pass_end,
  output logic         record_new_chunk,
  output logic [7:0]   record_chunk,

  // Slot release
  output logic         parser_release
);

  localparam int OFFSETS = 64;
  localparam int GROUPS = 5;

  // Header beat fields
  logic        header_now;
  logic [1:0]  kind;
  logic [11:0] rows_field;
  logic [6:0]  blocks_field;
  logic [15:0] end_field;
  logic [6:0]  blocks_expected;
  logic [2:0]  header_beats;
  logic        fields_bad;

  assign header_now = beat_valid & (beat_index == 7'd0) & (beat_data[1:0] != KIND_TABLE);
  assign kind = beat_data[1:0];
  assign rows_field = beat_data[27:16];
  assign blocks_field = beat_data[38:32];
  assign end_field = beat_data[63:48];
  assign blocks_expected = 7'((13'(rows_field) + 13'd63) >> 6);

  always_comb begin
    if (blocks_field <= 7'd12) begin
      header_beats = 3'd1;
    end else begin
      header_beats = 3'd1 + 3'((blocks_field + 7'd3) >> 4);
    end
  end

  assign fields_bad = (kind != KIND_DATA) | (rows_field == 12'd0) | (rows_field > 12'(MAX_ROWS)) | (blocks_field != blocks_expected) | (end_field > 16'(PAGE_BITS));

  // Header parse context
  logic        parsing;
  logic [1:0]  parse_slot;
  logic [6:0]  parse_blocks;
  logic [15:0] parse_end;
  logic [2:0]  parse_beats;
  logic [15:0] parse_previous;
  logic        body_now;

  assign body_now = beat_valid & parsing & (beat_index != 7'd0) & (beat_index < {4'd0, parse_beats});

  // Offset checks of one beat
  // Each offset below the block count must rise above the one before it and
  // stay below data end, and offset 0 must clear the header beats.
  logic [15:0] beat_offset [16];
  logic [6:0]  beat_base;
  logic [6:0]  beat_blocks;
  logic [15:0] beat_end;
  logic [15:0] offset_bad;
  logic [15:0] beat_last_offset;

  always_comb begin
    beat_base = header_now ? 7'd0 : 7'd12 + {beat_index[2:0] - 3'd1, 4'd0};
    beat_blocks = header_now ? blocks_field : parse_blocks;
    beat_end = header_now ? end_field : parse_end;
    for (int i = 0; i < 16; i++) begin
      if (header_now) begin
        beat_offset[i] = i < 12 ? beat_data[64 + 16*i +: 16] : 16'd0;
      end else begin
        beat_offset[i] = beat_data[16*i +: 16];
      end
    end
    beat_last_offset = beat_offset[15];
    for (int i = 0; i < 16; i++) begin
      logic [15:0] previous;
      logic        counted;
      previous = i == 0 ? parse_previous : beat_offset[i-1];
      counted = (header_now ? i < 12 : 1'b1) && (beat_base + 7'(i) < beat_blocks);
      offset_bad[i] = counted & ((beat_offset[i] >= beat_end) | ((header_now && i == 0) ? beat_offset[0] < {5'd0, header_beats, 8'd0} : beat_offset[i] <= previous));
    end
    if (header_now) begin
      beat_last_offset = beat_offset[11];
    end
  end

  // Check pipeline
  logic       check_valid;
  logic       check_last;
  logic [1:0] check_slot;
  logic       check_bad;
  logic       check_skip;
  logic       parse_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parsing <= 1'b0;
      parse_slot <= 2'd0;
      parse_blocks <= 7'd0;
      parse_end <= 16'd0;
      parse_beats <= 3'd1;
      parse_previous <= 16'd0;
      check_valid <= 1'b0;
      check_last <= 1'b0;
      check_slot <= 2'd0;
      check_bad <= 1'b0;
      check_skip <= 1'b0;
    end else begin
      check_valid <= header_now | body_now;
      if (header_now) begin
        parsing <= ~fields_bad & (header_beats != 3'd1);
        parse_slot <= beat_slot;
        parse_blocks <= blocks_field;
        parse_end <= end_field;
        parse_beats <= header_beats;
        parse_previous <= beat_last_offset;
        check_last <= fields_bad | (header_beats == 3'd1);
        check_slot <= beat_slot;
        check_bad <= fields_bad | (|offset_bad);
        check_skip <= (kind != KIND_DATA) | (rows_field == 12'd0);
      end else if (body_now) begin
        parse_previous <= beat_last_offset;
        check_last <= beat_index[2:0] == parse_beats - 3'd1;
        check_bad <= |offset_bad;
        check_skip <= 1'b0;
        if (beat_index[2:0] == parse_beats - 3'd1) begin
          parsing <= 1'b0;
        end
      end
    end
  end

  // Page records per slot
  // A page starts a new chunk when its chunk number differs from the current
  // chunk's, or when it is the pass's first page to count. A good page always
  // counts. A page with a header error counts only when its chunk number is
  // that of the last code-table header taken in the pass, since that is the
  // one chunk that such a page can open: a chunk whose pages are all in error
  // still gets its marker. Any other page in error stays in the current chunk
  // and leaves it unchanged, with two exceptions for a last table whose chunk
  // no page has opened. When the next table's header is taken, that chunk
  // becomes the current chunk there: the next page to be published carries
  // its marker ahead of its own records (pre_open). When the pass-end page
  // has a header error, that page opens the chunk. So every table of the pass
  // gets its marker, and its bound set never stays in the way of the next.
  logic [3:0]  page_parsed;
  logic [3:0]  page_bad;
  logic [3:0]  page_skip;
  logic [3:0]  page_new_chunk;
  logic [3:0]  page_pass_end;
  logic [3:0]  page_pre_open;
  logic [7:0]  page_chunk [4];
  logic [7:0]  page_pre_chunk [4];
  logic [11:0] page_rows [4];
  logic [6:0]  page_blocks [4];
  logic [15:0] page_end [4];
  logic        last_chunk_valid;
  logic [7:0]  last_chunk;
  logic        table_header;
  logic        table_chunk_valid;
  logic [7:0]  table_chunk;
  logic        table_new;
  logic        table_open;
  logic        table_pending;
  logic        open_owed;
  logic [7:0]  open_owed_chunk;
  logic        publish;
  logic        publish_bad;
  logic        publish_takes_table;
  logic        publish_counts;
  logic [7:0]  publish_chunk;
  logic        publish_new;
  logic        pre_emit;
  logic        sequence_release;
  logic [1:0]  sequence_slot;

  assign publish = check_valid & check_last;
  assign publish_bad = parse_bad | check_bad;
  assign table_header = beat_valid & (beat_index == 7'd0) & (beat_data[1:0] == KIND_TABLE);
  assign table_new = table_header & (~table_chunk_valid | (beat_data[15:8] != table_chunk));
  assign table_pending = table_chunk_valid & ~table_open;
  assign publish_takes_table = publish_bad & page_pass_end[check_slot] & table_pending;
  assign publish_counts = ~publish_bad | (table_chunk_valid & (page_chunk[check_slot] == table_chunk)) | publish_takes_table;
  assign publish_chunk = publish_takes_table ? table_chunk : page_chunk[check_slot];
  assign publish_new = publish_counts & (~last_chunk_valid | (publish_chunk != last_chunk));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_bad <= 1'b0;
      err_header <= 1'b0;
      page_parsed <= 4'd0;
      page_bad <= 4'd0;
      page_skip <= 4'd0;
      page_new_chunk <= 4'd0;
      page_pre_open <= 4'd0;
      last_chunk_valid <= 1'b0;
      last_chunk <= 8'd0;
      table_chunk_valid <= 1'b0;
      table_chunk <= 8'd0;
      table_open <= 1'b0;
      open_owed <= 1'b0;
      open_owed_chunk <= 8'd0;
    end else begin
      err_header <= publish & publish_bad;
      if (check_valid) begin
        parse_bad <= check_last ? 1'b0 : publish_bad;
      end
      if (publish) begin
        page_parsed[check_slot] <= 1'b1;
        page_bad[check_slot] <= publish_bad;
        page_skip[check_slot] <= check_skip;
        page_new_chunk[check_slot] <= publish_new;
        page_pre_open[check_slot] <= open_owed;
      end
      if (pre_emit) begin
        page_pre_open[sequence_slot] <= 1'b0;
      end
      // A table header and a page's publish never meet: a publish comes one
      // cycle after a header beat of a data page, which is at most its fifth.
      if (cfg_commit) begin
        last_chunk_valid <= 1'b0;
      end else if (table_new & table_pending & ~open_owed) begin
        last_chunk_valid <= 1'b1;
        last_chunk <= table_chunk;
      end else if (publish & publish_counts) begin
        last_chunk_valid <= 1'b1;
        last_chunk <= publish_chunk;
      end
      if (cfg_commit) begin
        open_owed <= 1'b0;
      end else if (table_new & table_pending) begin
        open_owed <= 1'b1;
        if (!open_owed) begin
          open_owed_chunk <= table_chunk;
        end
      end else if (publish) begin
        open_owed <= 1'b0;
      end
      if (cfg_commit) begin
        table_chunk_valid <= 1'b0;
        table_open <= 1'b0;
      end else if (table_new) begin
        table_chunk_valid <= 1'b1;
        table_chunk <= beat_data[15:8];
        table_open <= 1'b0;
      end else if (publish & publish_counts & (publish_chunk == table_chunk)) begin
        table_open <= 1'b1;
      end
      if (sequence_release) begin
        page_parsed[sequence_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      page_chunk[beat_slot] <= beat_data[15:8];
      page_rows[beat_slot] <= rows_field;
      page_blocks[beat_slot] <= blocks_field;
      page_end[beat_slot] <= end_field;
      page_pass_end[beat_slot] <= beat_data[2];
    end else if (publish & publish_takes_table) begin
      page_chunk[check_slot] <= table_chunk;
    end
    if (publish) begin
      page_pre_chunk[check_slot] <= open_owed_chunk;
    end
  end

  // Offset store
  // One clock gate per slot and header beat. Beat 0 holds offsets 0 to 11,
  // beats 1 to 4 hold offsets 12 onwards, sixteen to a beat. Bit 15 is not
  // kept because an offset that uses it fails the data end check.
  logic [14:0] offset_store [4][OFFSETS];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int BASE = g == 0 ? 0 : 12 + 16 * (g - 1);
      localparam int COUNT = g == 0 ? 12 : (g == GROUPS - 1 ? OFFSETS - BASE : 16);
      localparam int LOW = g == 0 ? 64 : 0;

      logic write;
      logic gated_clk;

      assign write = beat_valid & (beat_index == 7'(g)) & (beat_slot == 2'(s)) & (g == 0 ? header_now : parsing);

      rf_clock_gate u_gate (
        .clk        (clk),
        .enable     (write | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      logic [14:0] group_q [COUNT];

      always_ff @(posedge gated_clk) begin
        for (int i = 0; i < COUNT; i++) begin
          group_q[i] <= beat_data[LOW + 16*i +: 15];
        end
      end

      for (genvar i = 0; i < COUNT; i++) begin : g_offset
        assign offset_store[s][BASE + i] = group_q[i];
      end
    end
  end

  // Mini-block sequence
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_FIRST,
    SEQ_FETCH,
    SEQ_EMIT
  } sequence_state_t;

  sequence_state_t sequence_state;
  logic [6:0]  sequence_block;
  logic [6:0]  sequence_count;
  logic [6:0]  sequence_last_rows;
  logic [14:0] sequence_start;
  logic [5:0]  read_block;
  logic [14:0] read_offset;
  logic [11:0] clipped_rows;
  logic        emit;
  logic        emit_last;
  logic        record_free;

  assign clipped_rows = page_rows[sequence_slot] > 12'(MAX_ROWS) ? 12'(MAX_ROWS) : page_rows[sequence_slot];
  assign record_free = ~record_valid | record_ready;
  // A page that carries a chunk's marker ahead of its own records first gives
  // a marker record: a skip record of that chunk without page end, which
  // deals nothing and releases no slot.
  assign pre_emit = (sequence_state == SEQ_IDLE) & page_parsed[sequence_slot] & page_pre_open[sequence_slot] & record_free;
  assign emit = (sequence_state == SEQ_EMIT) & record_free;
  assign emit_last = page_skip[sequence_slot] | (sequence_block == sequence_count - 7'd1);
  assign sequence_release = emit & emit_last;
  assign parser_release = sequence_release;

  always_ff @(posedge clk) begin
    read_offset <= offset_store[sequence_slot][read_block];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQ_IDLE;
      sequence_slot <= 2'd0;
      sequence_block <= 7'd0;
      sequence_count <= 7'd0;
      sequence_last_rows <= 7'd0;
      sequence_start <= 15'd0;
      read_block <= 6'd0;
    end else begin
      case (sequence_state)
        SEQ_IDLE: begin
          if (page_parsed[sequence_slot] && !page_pre_open[sequence_slot]) begin
            sequence_block <= 7'd0;
            read_block <= 6'd0;
            if (page_skip[sequence_slot]) begin
              sequence_count <= 7'd1;
              sequence_last_rows <= 7'd0;
              sequence_state <= SEQ_EMIT;
            end else if (page_bad[sequence_slot]) begin
              sequence_count <= 7'((13'(clipped_rows) + 13'd63) >> 6);
              sequence_last_rows <= clipped_rows[5:0] == 6'd0 ? 7'd64 : {1'b0, clipped_rows[5:0]};
              sequence_state <= SEQ_EMIT;
            end else begin
              sequence_count <= page_blocks[sequence_slot];
              sequence_last_rows <= page_rows[sequence_slot][5:0] == 6'd0 ? 7'd64 : {1'b0, page_rows[sequence_slot][5:0]};
              sequence_state <= SEQ_FIRST;
            end
          end
        end
        SEQ_FIRST: begin
          read_block <= 6'd1;
          sequence_state <= SEQ_FETCH;
        end
        SEQ_FETCH: begin
          if (sequence_block == 7'd0) begin
            sequence_start <= read_offset;
          end
          sequence_state <= SEQ_EMIT;
        end
        SEQ_EMIT: begin
          if (emit) begin
            sequence_block <= sequence_block + 7'd1;
            sequence_start <= read_offset;
            read_block <= read_block + 6'd1;
            if (emit_last) begin
              sequence_slot <= sequence_slot + 2'd1;
              sequence_state <= SEQ_IDLE;
            end else if (page_bad[sequence_slot]) begin
              sequence_state <= SEQ_EMIT;
            end else begin
              sequence_state <= SEQ_FETCH;
            end
          end
        end
        default: begin
          sequence_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Record register
  logic        block_last;

  assign block_last = sequence_block == sequence_count - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (emit | pre_emit) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_emit) begin
      record_slot <= sequence_slot;
      record_start <= 15'd0;
      record_end <= 16'd0;
      record_rows <= 7'd0;
      record_bad <= 1'b0;
      record_skip <= 1'b1;
      record_page_end <= 1'b0;
      record_pass_end <= 1'b0;
      record_new_chunk <= 1'b1;
      record_chunk <= page_pre_chunk[sequence_slot];
    end else if (emit) begin
      record_slot <= sequence_slot;
      record_start <= sequence_start;
      record_end <= block_last ? page_end[sequence_slot] : {1'b0, read_offset};
      record_rows <= block_last ? sequence_last_rows : 7'd64;
      record_bad <= page_bad[sequence_slot];
      record_skip <= page_skip[sequence_slot];
      record_page_end <= emit_last;
      record_pass_end <= emit_last & page_pass_end[sequence_slot];
      record_new_chunk <= (sequence_block == 7'd0) & page_new_chunk[sequence_slot];
      record_chunk <= page_chunk[sequence_slot];
    end
  end

endmodule
