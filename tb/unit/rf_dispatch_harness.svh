// Ingress, parser and dispatch with a four-slice lane model, for the body of a dispatch bench

  localparam int P = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Design signals
  logic [255:0]   in_data;
  logic           in_valid;
  logic           in_ready;
  logic           cfg_commit;
  logic [P-1:0]   cfg_enable;
  logic [2*P-1:0] cfg_group;
  logic [5*P-1:0] cfg_low_length;
  logic [5*P-1:0] cfg_high_length;
  logic           pass_start;
  logic           beat_valid;
  logic [6:0]     beat_index;
  logic [255:0]   beat_data;
  logic [1:0]     beat_slot;
  logic           parser_release;
  logic           reader_release;
  logic           write_open;
  logic [1:0]     write_slot;
  logic [7:0]     write_count;
  logic           read_valid;
  logic [1:0]     read_slot;
  logic [6:0]     read_beat;
  logic           read_grant;
  logic [255:0]   read_data;
  logic           tbl_valid;
  logic           tbl_start;
  logic [7:0]     tbl_chunk;
  logic [9:0]     tbl_count;
  logic [8:0]     tbl_index;
  logic [1:0]     tbl_mask;
  logic [255:0]   tbl_data;
  logic           table_free;
  logic           err_header;
  logic           record_valid;
  logic           record_ready;
  logic [1:0]     record_slot;
  logic [14:0]    record_start;
  logic [15:0]    record_end;
  logic [6:0]     record_rows;
  logic           record_bad;
  logic           record_skip;
  logic           record_page_end;
  logic           record_pass_end;
  logic           record_new_chunk;
  logic [7:0]     record_chunk;
  logic           merge_room;
  logic           blk_valid;
  logic [3:0]     blk_lane;
  logic [6:0]     blk_rows;
  logic           blk_page_end;
  logic           blk_pass_end;
  logic [3:0]     dn_valid;
  logic [7:0]     dn_kind;
  logic [7:0]     dn_lane;
  logic [511:0]   dn_data;
  logic [15:0]    dn_credit;
  logic [3:0]     cbo_valid;
  logic [23:0]    cbo_index;
  logic [255:0]   cbo_code;
  logic [27:0]    cbo_length;
  logic [3:0]     cbo_cut;
  logic [3:0]     cbo_ready;
  logic           cbi_valid;
  logic [5:0]     cbi_index;
  logic [63:0]    cbi_code;
  logic [6:0]     cbi_length;
  logic           cbi_cut;
  logic [3:0]     sts_rebuild_done;
  logic [31:0]    sts_rebuild_chunk;
  logic [3:0]     sts_rebuild_bad;
  logic [15:0]    up_valid;
  logic [15:0]    up_last;
  logic           rst_early_n;
  logic           rst_late_n;

  rf_reset_sync u_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (1'b0),
    .rst_early_n(rst_early_n),
    .rst_late_n (rst_late_n)
  );

  rf_ingress u_ingress (
    .clk(clk), .rst_early_n(rst_early_n), .rst_late_n(rst_late_n),
    .in_data(in_data), .in_valid(in_valid), .in_ready(in_ready),
    .pass_start(pass_start), .results_done(1'b0), .pass_done(),
    .beat_valid(beat_valid), .beat_index(beat_index), .beat_data(beat_data), .beat_slot(beat_slot),
    .parser_release(parser_release), .reader_release(reader_release),
    .write_open(write_open), .write_slot(write_slot), .write_count(write_count),
    .read_valid(read_valid), .read_slot(read_slot), .read_beat(read_beat), .read_grant(read_grant), .read_data(read_data),
    .tbl_valid(tbl_valid), .tbl_start(tbl_start), .tbl_chunk(tbl_chunk), .tbl_count(tbl_count),
    .tbl_index(tbl_index), .tbl_mask(tbl_mask), .tbl_data(tbl_data),
    .table_free(table_free)
  );

  rf_page_parser u_parser (
    .clk(clk), .rst_n(rst_late_n), .scan_en(scan_en), .cfg_commit(cfg_commit),
    .beat_valid(beat_valid), .beat_index(beat_index), .beat_data(beat_data), .beat_slot(beat_slot),
    .err_header(err_header),
    .record_valid(record_valid), .record_ready(record_ready), .record_slot(record_slot),
    .record_start(record_start), .record_end(record_end), .record_rows(record_rows),
    .record_bad(record_bad), .record_skip(record_skip), .record_page_end(record_page_end),
    .record_pass_end(record_pass_end), .record_new_chunk(record_new_chunk), .record_chunk(record_chunk),
    .parser_release(parser_release)
  );

  rf_dispatch #(.PREDICATES(P)) u_dispatch (
    .clk(clk), .rst_n(rst_late_n), .scan_en(scan_en),
    .cfg_commit(cfg_commit), .cfg_enable(cfg_enable), .cfg_group(cfg_group),
    .cfg_low_length(cfg_low_length), .cfg_high_length(cfg_high_length), .pass_start(pass_start),
    .record_valid(record_valid), .record_ready(record_ready), .record_slot(record_slot),
    .record_start(record_start), .record_end(record_end), .record_rows(record_rows),
    .record_bad(record_bad), .record_skip(record_skip), .record_page_end(record_page_end),
    .record_pass_end(record_pass_end), .record_new_chunk(record_new_chunk), .record_chunk(record_chunk),
    .write_open(write_open), .write_slot(write_slot), .write_count(write_count),
    .read_valid(read_valid), .read_slot(read_slot), .read_beat(read_beat), .read_grant(read_grant),
    .read_data(read_data), .reader_release(reader_release), .table_free(table_free),
    .merge_room(merge_room), .blk_valid(blk_valid), .blk_lane(blk_lane), .blk_rows(blk_rows),
    .blk_page_end(blk_page_end), .blk_pass_end(blk_pass_end),
    .dn_valid(dn_valid), .dn_kind(dn_kind), .dn_lane(dn_lane), .dn_data(dn_data), .dn_credit(dn_credit),
    .cbo_valid(cbo_valid), .cbo_index(cbo_index), .cbo_code(cbo_code), .cbo_length(cbo_length),
    .cbo_cut(cbo_cut), .cbo_ready(cbo_ready),
    .cbi_valid(cbi_valid), .cbi_index(cbi_index), .cbi_code(cbi_code), .cbi_length(cbi_length), .cbi_cut(cbi_cut),
    .sts_rebuild_done(sts_rebuild_done), .sts_rebuild_chunk(sts_rebuild_chunk), .sts_rebuild_bad(sts_rebuild_bad),
    .up_valid(up_valid), .up_last(up_last)
  );

  logic [3:0] park_valid [4];

  assign park_valid[0] = u_dispatch.g_queue[0].u_queue.park_valid;
  assign park_valid[1] = u_dispatch.g_queue[1].u_queue.park_valid;
  assign park_valid[2] = u_dispatch.g_queue[2].u_queue.park_valid;
  assign park_valid[3] = u_dispatch.g_queue[3].u_queue.park_valid;

  // Stimulus pages
  typedef logic [255:0] beat_t;

  beat_t pages [$];
  logic  page_is_data [$];
  int    page_pause [$];

  // A mini-block: rows of one width, the last row of its own width
  typedef struct {
    int rows;
    int width;
    int last_width;
  } shape_t;

  // A block as the lanes must see it
  typedef struct {
    int   ordinal;
    int   chunk;
    int   first;
    int   length;
    int   rows;
    int   width;
    int   last_width;
    int   words;
    int   beats;
    logic bad;
    logic page_end;
    logic pass_end;
  } block_t;

  block_t       blocks [$];
  int           expect_block [16][$];
  logic [127:0] expect_word [16][$];
  int           expect_word_block [16][$];
  logic [13:0]  expect_merge [$];
  int           pass_blocks = 0;
  int           chunk_ordinal = -1;
  int           chunk_first_block [$];
  int           last_chunk = -1;
  int           rebuild_delays [$];
  int           expect_markers = 0;

  function automatic shape_t shape(input int rows, input int width, input int last_width = -1);
    shape_t result;
    result.rows = rows;
    result.width = width;
    result.last_width = last_width < 0 ? width : last_width;
    return result;
  endfunction

  function automatic int shape_bits(input shape_t s);
    return (s.rows - 1) * s.width + s.last_width;
  endfunction

  function automatic int header_beats(input int count);
    return count <= 12 ? 1 : 1 + (count - 12 + 15) / 16;
  endfunction

  function automatic void add_block(input int chunk, input int rows, input int first, input int length,
                                    input shape_t s, input logic bad, input logic page_end, input logic pass_end,
                                    ref beat_t page [128]);
    block_t block;
    int lane;
    lane = pass_blocks % 16;
    block.ordinal = pass_blocks;
    block.chunk = chunk;
    block.first = first;
    block.length = length;
    block.rows = rows;
    block.width = s.width;
    block.last_width = s.last_width;
    block.bad = bad;
    block.page_end = page_end;
    block.pass_end = pass_end;
    block.words = bad ? 0 : (first + length - 1) / 128 - first / 128 + 1;
    block.beats = bad ? 0 : (first + length - 1) / 256 - first / 256 + 1;
    blocks.push_back(block);
    expect_block[lane].push_back(block.ordinal);
    expect_merge.push_back({4'(lane), 7'(rows), page_end, pass_end, 1'b0});
    if (!bad) begin
      for (int w = first / 128; w <= (first + length - 1) / 128; w++) begin
        expect_word[lane].push_back(page[w / 2][128 * (w % 2) +: 128]);
        expect_word_block[lane].push_back(block.ordinal);
      end
    end
    pass_blocks++;
  endfunction

  function automatic bit page_fits(input shape_t shapes [$], input int start_gap);
    int bits;
    int rows;
    bits = 256 * header_beats(shapes.size()) + start_gap;
    rows = 0;
    foreach (shapes[k]) begin
      bits += shape_bits(shapes[k]);
      rows += shapes[k].rows;
    end
    return bits <= 32768 && rows <= 4064;
  endfunction

  // Blocks of the given widths in turn, as many as the page holds before tail
  function automatic void fill_page(ref shape_t shapes [$], input int widths [$], input shape_t tail [$],
                                    input int start_gap);
    shape_t trial [$];
    for (int k = 0; ; k++) begin
      trial = shapes;
      trial.push_back(shape(64, widths[k % widths.size()]));
      foreach (tail[t]) begin
        trial.push_back(tail[t]);
      end
      if (!page_fits(trial, start_gap)) begin
        break;
      end
      shapes.push_back(shape(64, widths[k % widths.size()]));
    end
    foreach (tail[t]) begin
      shapes.push_back(tail[t]);
    end
  endfunction

  // A data page of the given blocks. A bad page has data end past the page,
  // a header error, so each of its blocks carries no words.
  function automatic void data_page(input int chunk, input shape_t shapes [$], input int start_gap,
                                    input logic pass_end, input logic bad = 1'b0, input int pause_first = -1,
                                    input int pause_every = 128, input int pause_cycles = 0);
    beat_t page [128];
    int count;
    int rows;
    int header;
    int position;
    int offsets [$];
    count = shapes.size();
    header = header_beats(count);
    rows = 0;
    position = 256 * header + start_gap;
    foreach (shapes[k]) begin
      offsets.push_back(position);
      position += shape_bits(shapes[k]);
      rows += shapes[k].rows;
      if (k + 1 < count && shapes[k].rows != 64) begin
        error("page plan: a block other than the last has fewer than 64 rows");
      end
    end
    if (position > 32768) begin
      error($sformatf("page plan: data end %0d past the page", position));
    end
    for (int b = 0; b < 128; b++) begin
      for (int k = 0; k < 8; k++) begin
        page[b][32*k +: 32] = $urandom;
      end
    end
    for (int b = 0; b < header; b++) begin
      page[b] = '0;
    end
    page[0][2] = pass_end;
    page[0][15:8] = chunk[7:0];
    page[0][27:16] = rows[11:0];
    page[0][38:32] = count[6:0];
    page[0][63:48] = bad ? 16'd33000 : position[15:0];
    foreach (offsets[k]) begin
      if (k < 12) begin
        page[0][64 + 16*k +: 16] = offsets[k][15:0];
      end else begin
        page[1 + (k - 12) / 16][16 * ((k - 12) % 16) +: 16] = offsets[k][15:0];
      end
    end
    if (chunk != last_chunk) begin
      chunk_ordinal++;
      chunk_first_block.push_back(pass_blocks);
      last_chunk = chunk;
    end
    foreach (shapes[k]) begin
      int stop;
      stop = k + 1 < count ? offsets[k + 1] : position;
      add_block(chunk_ordinal, shapes[k].rows, bad ? 0 : offsets[k], bad ? 0 : stop - offsets[k], shapes[k], bad,
                k + 1 == count, pass_end && k + 1 == count, page);
    end
    for (int b = 0; b < 128; b++) begin
      pages.push_back(page[b]);
      page_is_data.push_back(1'b1);
      page_pause.push_back(pause_first >= 0 && b >= pause_first && (b - pause_first) % pause_every == 0 ? pause_cycles : 0);
    end
  endfunction

  // A code table of count entries in one page
  function automatic void table_page(input int chunk, input int count, input int delay);
    beat_t page [128];
    for (int b = 0; b < 128; b++) begin
      for (int k = 0; k < 8; k++) begin
        page[b][32*k +: 32] = $urandom;
      end
    end
    page[0][127:0] = '0;
    page[0][1:0] = KIND_TABLE;
    page[0][15:8] = chunk[7:0];
    page[0][23:16] = count[7:0];
    page[0][40:32] = 9'd0;
    page[0][57:48] = count[9:0];
    rebuild_delays.push_back(delay);
    for (int b = 0; b < 128; b++) begin
      pages.push_back(page[b]);
      page_is_data.push_back(1'b0);
      page_pause.push_back(0);
    end
  endfunction

  // Port driver with pauses before chosen beats
  int send_index = 0;
  int pause_left = 0;

  assign in_valid = send_index < pages.size() && pause_left == 0;
  assign in_data = in_valid ? pages[send_index] : '0;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      send_index <= send_index + 1;
      pause_left <= send_index + 1 < pages.size() ? page_pause[send_index + 1] : 0;
    end else if (pause_left != 0) begin
      pause_left <= pause_left - 1;
    end
  end

  // Merge room, with a little back-pressure
  always_ff @(posedge clk) begin
    merge_room <= ($urandom % 8) != 0;
  end

  // Block order to the merge
  always @(posedge clk) begin
    if (blk_valid) begin
      if (expect_merge.size() == 0) begin
        error("block to the merge beyond the pass");
      end else if ({blk_lane, blk_rows, blk_page_end, blk_pass_end, 1'b0} != expect_merge[0]) begin
        error($sformatf("block to the merge: lane %0d rows %0d, expected %h", blk_lane, blk_rows, expect_merge[0]));
        void'(expect_merge.pop_front());
      end else begin
        void'(expect_merge.pop_front());
      end
    end
  end

  // Table bus: count each complete table
  int table_entries = 0;
  int table_total = 0;
  logic [7:0] table_chunk_q [$];

  always @(posedge clk) begin
    if (tbl_valid) begin
      if (tbl_start) begin
        table_entries = 0;
        table_total = tbl_count;
      end
      table_entries += tbl_mask[0] + tbl_mask[1];
      if (table_entries == table_total) begin
        table_chunk_q.push_back(tbl_chunk);
      end
    end
  end

  // Rebuild model: one rebuild at a time, each with its own delay, after the
  // previous chunk's marker
  logic [3:0] done_model;
  logic [7:0] chunk_model [4];
  int   rebuild_timer;
  logic rebuild_running = 1'b0;
  int   rebuilds_finished = 0;
  logic [7:0] rebuild_chunk;
  int   markers_seen [4];
  int   cbo_left [4];
  int   cbo_count [4];
  int   rebuild_number = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_model <= 4'd0;
      rebuild_running <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        chunk_model[s] <= 8'd0;
        cbo_left[s] <= 0;
        cbo_count[s] <= 0;
      end
    end else begin
      if (!rebuild_running && rebuilds_finished == markers_seen[0] && table_chunk_q.size() != 0) begin
        rebuild_running <= 1'b1;
        rebuild_chunk <= table_chunk_q.pop_front();
        rebuild_timer <= rebuild_number < rebuild_delays.size() ? rebuild_delays[rebuild_number] : 60;
        rebuild_number <= rebuild_number + 1;
        done_model <= 4'd0;
        for (int s = 0; s < 4; s++) begin
          cbo_left[s] <= 1;
        end
      end else if (rebuild_running) begin
        for (int s = 0; s < 4; s++) begin
          if (cbo_valid[s] && cbo_ready[s]) begin
            cbo_left[s] <= 0;
            cbo_count[s] <= cbo_count[s] + 1;
          end
        end
        if (rebuild_timer > 0) begin
          rebuild_timer <= rebuild_timer - 1;
        end else if (cbo_left[0] == 0 && cbo_left[1] == 0 && cbo_left[2] == 0 && cbo_left[3] == 0) begin
          done_model <= 4'hF;
          for (int s = 0; s < 4; s++) begin
            chunk_model[s] <= rebuild_chunk;
          end
          rebuild_running <= 1'b0;
          rebuilds_finished <= rebuilds_finished + 1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_cbo
    assign cbo_valid[s] = rebuild_running && cbo_left[s] != 0 && rebuild_timer < 20;
    assign cbo_index[6*s +: 6] = 6'(4 * (cbo_count[s] % 4) + s);
    assign cbo_code[64*s +: 64] = 64'(cbo_count[s]);
    assign cbo_length[7*s +: 7] = 7'd33;
    assign cbo_cut[s] = 1'b0;
    assign sts_rebuild_done[s] = done_model[s];
    assign sts_rebuild_chunk[8*s +: 8] = chunk_model[s];
    assign sts_rebuild_bad[s] = 1'b0;
  end

  // Lane model
  block_t       lane_slots [16][$];
  logic [127:0] lane_words [16][$];
  int           lane_row [16];
  int           lane_freed [16];
  int           credit_owed [16];
  int           descriptor_cycle [$];
  int           early_words [$];
  int           marker_cycle [4][$];
  logic [3:0]   park_snapshot [4];
  int           park_age [4];
  int           park_spread = 0;
  int           parked_total = 0;
  int           rows_done = 0;

  function automatic int row_end(input block_t block, input int row);
    return block.first + (row - 1) * block.width + (row == block.rows ? block.last_width : block.width);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= '0;
      up_last <= '0;
      dn_credit <= '0;
      for (int l = 0; l < 16; l++) begin
        lane_row[l] = 0;
        lane_freed[l] = 0;
        credit_owed[l] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        markers_seen[s] = 0;
        park_snapshot[s] = '0;
        park_age[s] = 0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (park_snapshot[s] != '0) begin
          park_age[s]++;
        end
        if (dn_valid[s]) begin
          int lane;
          logic [127:0] data;
          lane = 4 * dn_lane[2*s +: 2] + s;
          data = dn_data[128*s +: 128];
          case (dn_kind[2*s +: 2])
            DN_MARKER: begin
              for (int a = 0; a < 4; a++) begin
                if (lane_slots[4 * a + s].size() != 0) begin
                  error($sformatf("marker while lane %0d still decodes a block", 4 * a + s));
                end
                // A lane whose next block's words came early must hold its descriptor parked
                if (expect_block[4 * a + s].size() != 0 && early_words[expect_block[4 * a + s][0]] != 0
                    && !park_valid[s][a]) begin
                  error($sformatf("lane %0d got words of block %0d before the marker without a parked descriptor",
                                  4 * a + s, expect_block[4 * a + s][0]));
                end
              end
              park_snapshot[s] = park_valid[s];
              park_age[s] = 0;
              parked_total += $countones(park_valid[s]);
              marker_cycle[s].push_back(cycle);
              markers_seen[s]++;
            end
            DN_DESCRIPTOR: begin
              if (expect_block[lane].size() == 0) begin
                error($sformatf("lane %0d: descriptor beyond the pass", lane));
              end else begin
                block_t block;
                logic [31:0] want;
                block = blocks[expect_block[lane].pop_front()];
                want = block.bad ? {1'b1, 7'(block.rows), 24'd0}
                                 : {1'b0, 7'(block.rows), 1'b0, 15'(block.length), 1'b0, 7'(block.first % 128)};
                if (data != {96'd0, want}) begin
                  error($sformatf("lane %0d block %0d: descriptor %h, expected %h", lane, block.ordinal, data[31:0], want));
                end
                if (markers_seen[s] <= block.chunk) begin
                  error($sformatf("lane %0d block %0d: descriptor before its chunk's marker", lane, block.ordinal));
                end
                if (lane_slots[lane].size() == 2) begin
                  error($sformatf("lane %0d: third descriptor", lane));
                end
                if (park_snapshot[s] != '0) begin
                  logic [1:0] next;
                  next = 2'd0;
                  for (int a = 3; a >= 0; a--) begin
                    if (park_snapshot[s][a]) begin
                      next = 2'(a);
                    end
                  end
                  if (dn_lane[2*s +: 2] != next) begin
                    error($sformatf("slice %0d: descriptor for lane %0d while parked lane %0d waits", s, lane, 4 * next + s));
                  end
                  park_snapshot[s][dn_lane[2*s +: 2]] = 1'b0;
                  if (park_snapshot[s] == '0 && park_age[s] > park_spread) begin
                    park_spread = park_age[s];
                  end
                end
                descriptor_cycle[block.ordinal] = cycle;
                lane_slots[lane].push_back(block);
              end
            end
            DN_WORD: begin
              if (park_snapshot[s] != '0) begin
                error($sformatf("slice %0d: word for lane %0d while parked descriptors wait", s, lane));
              end
              if (expect_word[lane].size() == 0) begin
                error($sformatf("lane %0d: word beyond the pass", lane));
              end else begin
                int ordinal;
                ordinal = expect_word_block[lane].pop_front();
                if (expect_word[lane].pop_front() != data) begin
                  error($sformatf("lane %0d block %0d: word out of order or wrong", lane, ordinal));
                end
                if (descriptor_cycle[ordinal] < 0) begin
                  early_words[ordinal]++;
                  if (markers_seen[s] != blocks[ordinal].chunk) begin
                    error($sformatf("lane %0d block %0d: word before its descriptor, outside its chunk's parking",
                                    lane, ordinal));
                  end
                end
              end
              if (lane_words[lane].size() == LANE_WORDS) begin
                error($sformatf("lane %0d: word buffer overflow", lane));
              end
              lane_words[lane].push_back(data);
            end
            default: begin
            end
          endcase
        end
        if (park_snapshot[s] != '0 && park_age[s] >= 4) begin
          error($sformatf("slice %0d: parked lanes %b without a descriptor 4 cycles after the marker", s,
                          park_snapshot[s]));
          park_snapshot[s] = '0;
        end
      end

      // One row a lane a cycle
      for (int l = 0; l < 16; l++) begin
        logic go;
        logic last;
        go = 1'b0;
        last = 1'b0;
        if (lane_slots[l].size() != 0) begin
          block_t block;
          int need;
          int held;
          block = lane_slots[l][0];
          if (block.bad) begin
            go = 1'b1;
          end else begin
            need = (row_end(block, lane_row[l] + 1) - 1) / 128 - block.first / 128 + 1;
            held = lane_freed[l] + lane_words[l].size();
            go = need <= held;
          end
          if (go) begin
            lane_row[l]++;
            last = lane_row[l] == block.rows;
            if (!block.bad) begin
              int used;
              used = last ? block.words : (block.first + lane_row[l] * block.width) / 128 - block.first / 128;
              while (lane_freed[l] < used) begin
                void'(lane_words[l].pop_front());
                lane_freed[l]++;
                credit_owed[l]++;
              end
            end
            if (last) begin
              void'(lane_slots[l].pop_front());
              lane_row[l] = 0;
              lane_freed[l] = 0;
            end
            rows_done++;
          end
        end
        up_valid[4 * (l % 4) + l / 4] <= go;
        up_last[4 * (l % 4) + l / 4] <= last;
        dn_credit[(l % 4) * 4 + l / 4] <= credit_owed[l] != 0;
        if (credit_owed[l] != 0) begin
          credit_owed[l]--;
        end
      end
    end
  end

  // Buffer reads against the writes, deferred pairs and page release
  logic [127:0] written [4];
  logic [127:0] read_any [4];
  logic [127:0] block_beats [4];
  logic [127:0] range_beats [4];
  logic [127:0] range_end [4];
  logic [127:0] deferred_read [4];
  logic [1:0]   release_slot = 2'd0;
  logic         pair_open = 1'b0;
  logic [1:0]   pair_slot;
  logic [6:0]   pair_beat;
  logic         pair_request = 1'b0;
  int           deferred_reads = 0;
  int           single_reads = 0;
  int           pages_released = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      written[s] = '0;
      read_any[s] = '0;
      block_beats[s] = '0;
      range_beats[s] = '0;
      range_end[s] = '0;
      deferred_read[s] = '0;
    end
  end

  always @(posedge clk) begin
    if (rst_late_n) begin
      // The second step of a pair is requested in the cycle after the first
      if (pair_request && !(read_valid && u_dispatch.read_deferred && read_slot == pair_slot
                            && read_beat == pair_beat)) begin
        error($sformatf("deferred pair: no request of slot %0d beat %0d in the cycle after its first beat",
                        pair_slot, pair_beat));
      end
      pair_request = 1'b0;
      if (read_valid && read_grant) begin
        if (!written[read_slot][read_beat]) begin
          error($sformatf("read of slot %0d beat %0d before the ingress wrote it", read_slot, read_beat));
        end
        if (u_dispatch.read_deferred) begin
          deferred_reads++;
          if (!range_beats[read_slot][read_beat]) begin
            error($sformatf("deferred read of slot %0d beat %0d outside every range", read_slot, read_beat));
          end
          if (deferred_read[read_slot][read_beat]) begin
            error($sformatf("second deferred read of slot %0d beat %0d", read_slot, read_beat));
          end
          deferred_read[read_slot][read_beat] = 1'b1;
          if (pair_open) begin
            if (read_slot != pair_slot || read_beat != pair_beat) begin
              error($sformatf("deferred read of slot %0d beat %0d, the pair wants beat %0d", read_slot, read_beat,
                              pair_beat));
            end
            pair_open = 1'b0;
          end else if (range_end[read_slot][read_beat]) begin
            single_reads++;
          end else begin
            pair_open = 1'b1;
            pair_request = 1'b1;
            pair_slot = read_slot;
            pair_beat = read_beat + 7'd1;
          end
        end else if (pair_open) begin
          error($sformatf("walker read of slot %0d beat %0d inside a deferred pair", read_slot, read_beat));
          pair_open = 1'b0;
        end
        read_any[read_slot][read_beat] = 1'b1;
      end
      if (u_ingress.write_enable) begin
        written[u_ingress.write_addr[7:6]][{u_ingress.write_addr[5:0], u_ingress.write_bank}] = 1'b1;
      end
      if (record_valid && record_ready && !record_bad && !record_skip) begin
        int first;
        int last;
        first = int'(record_start[14:8]);
        last = int'(16'(record_end - 16'd1) >> 8);
        for (int b = first; b <= last; b++) begin
          block_beats[record_slot][b] = 1'b1;
          if (last - first >= 5 && b > first) begin
            range_beats[record_slot][b] = 1'b1;
          end
        end
        if (last - first >= 5) begin
          range_end[record_slot][last] = 1'b1;
        end
      end
      if (reader_release) begin
        logic [127:0] unread;
        logic [127:0] walked;
        unread = block_beats[release_slot] & ~read_any[release_slot];
        walked = range_beats[release_slot] & ~deferred_read[release_slot];
        if (unread != '0 || walked != '0) begin
          error($sformatf("slot %0d given back with %0d beats of its blocks unread and %0d beats of long blocks not read by the deferred reader",
                          release_slot, $countones(unread), $countones(walked)));
        end
        written[release_slot] = '0;
        read_any[release_slot] = '0;
        block_beats[release_slot] = '0;
        range_beats[release_slot] = '0;
        range_end[release_slot] = '0;
        deferred_read[release_slot] = '0;
        release_slot = release_slot + 2'd1;
        pages_released++;
      end
    end
  end

  // Pass start and end
  task automatic run_pass(input int limit);
    for (int k = 0; k < pass_blocks; k++) begin
      descriptor_cycle.push_back(-1);
      early_words.push_back(0);
    end
    for (int p = 0; p < P; p++) begin
      cfg_enable[p] = p % 3 != 2;
      cfg_group[2*p +: 2] = 2'(p % 4);
      cfg_low_length[5*p +: 5] = 5'(p + 1);
      cfg_high_length[5*p +: 5] = 5'(24 - p);
    end
    cfg_commit = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    cfg_commit <= 1'b1;
    @(posedge clk);
    cfg_commit <= 1'b0;
    fork
      begin
        wait (send_index == pages.size() && expect_merge.size() == 0);
        repeat (400) @(posedge clk);
      end
      begin
        repeat (limit) @(posedge clk);
        error($sformatf("time-out with %0d of %0d beats sent, %0d blocks not announced", send_index, pages.size(),
                        expect_merge.size()));
      end
    join_any
    disable fork;
    for (int l = 0; l < 16; l++) begin
      if (expect_block[l].size() != 0 || expect_word[l].size() != 0 || lane_slots[l].size() != 0) begin
        error($sformatf("lane %0d: %0d descriptors and %0d words never came", l, expect_block[l].size(),
                        expect_word[l].size()));
      end
    end
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  endtask
