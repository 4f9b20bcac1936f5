// Ingress, parser and dispatch against a model of four slices
module rf_dispatch_path_tb;
  import rf_pkg::*;

  localparam int P = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Run options
  int row_bits = 12;
  int rebuild_delay = 60;
  int stall_tables = 0;
  int workload = 0;
  int gaps = 0;
  int errors = 0;

  // Design signals
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_ready;
  logic         cfg_commit;
  logic [P-1:0]   cfg_enable;
  logic [2*P-1:0] cfg_group;
  logic [5*P-1:0] cfg_low_length;
  logic [5*P-1:0] cfg_high_length;
  logic         pass_start;
  logic         beat_valid;
  logic [6:0]   beat_index;
  logic [255:0] beat_data;
  logic [1:0]   beat_slot;
  logic         parser_release;
  logic         reader_release;
  logic         write_open;
  logic [1:0]   write_slot;
  logic [7:0]   write_count;
  logic         read_valid;
  logic [1:0]   read_slot;
  logic [6:0]   read_beat;
  logic         read_grant;
  logic [255:0] read_data;
  logic         tbl_valid;
  logic         tbl_start;
  logic [7:0]   tbl_chunk;
  logic [9:0]   tbl_count;
  logic [8:0]   tbl_index;
  logic [1:0]   tbl_mask;
  logic [255:0] tbl_data;
  logic         table_free;
  logic         err_header;
  logic         record_valid;
  logic         record_ready;
  logic [1:0]   record_slot;
  logic [14:0]  record_start;
  logic [15:0]  record_end;
  logic [6:0]   record_rows;
  logic         record_bad;
  logic         record_skip;
  logic         record_page_end;
  logic         record_pass_end;
  logic         record_new_chunk;
  logic [7:0]   record_chunk;
  logic         merge_room;
  logic         blk_valid;
  logic [3:0]   blk_lane;
  logic [6:0]   blk_rows;
  logic         blk_page_end;
  logic         blk_pass_end;
  logic [3:0]   dn_valid;
  logic [7:0]   dn_kind;
  logic [7:0]   dn_lane;
  logic [511:0] dn_data;
  logic [15:0]  dn_credit;
  logic [3:0]   cbo_valid;
  logic [23:0]  cbo_index;
  logic [255:0] cbo_code;
  logic [27:0]  cbo_length;
  logic [3:0]   cbo_cut;
  logic [3:0]   cbo_ready;
  logic         cbi_valid;
  logic [5:0]   cbi_index;
  logic [63:0]  cbi_code;
  logic [6:0]   cbi_length;
  logic         cbi_cut;
  logic [3:0]   sts_rebuild_done;
  logic [31:0]  sts_rebuild_chunk;
  logic [3:0]   sts_rebuild_bad;
  logic [15:0]  up_valid;
  logic [15:0]  up_last;
  logic         rst_early_n;
  logic         rst_late_n;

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
    .pass_start(pass_start),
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

  // Stimulus pages
  typedef logic [255:0] beat_t;
  beat_t pages [$];
  logic  page_is_data [$];

  typedef struct {
    logic [1:0]   kind;
    logic [31:0]  data;
  } item_t;

  item_t expect_lane [16][$];
  logic [13:0] expect_block [$];

  typedef struct {
    logic         start;
    logic [7:0]   chunk;
    logic [9:0]   count;
    logic [8:0]   index;
    logic [1:0]   mask;
    logic [255:0] data;
  } table_beat_t;

  table_beat_t expect_table [$];
  logic [127:0] expect_word [16][$];
  int expect_errors = 0;
  int pass_blocks = 0;
  int total_rows = 0;

  function automatic void put_bits(ref beat_t page [128], input int position, input int width, input logic [63:0] value);
    for (int i = 0; i < width; i++) begin
      int p;
      p = position + i;
      page[p / 256][p % 256] = value[width - 1 - i];
    end
  endfunction

  function automatic void add_block(int rows, int first, int length, logic bad, logic page_end, logic pass_end, ref beat_t page [128]);
    int lane;
    int aligner;
    int slice;
    item_t item;
    lane = pass_blocks % 16;
    expect_block.push_back({lane[3:0], rows[6:0], page_end, pass_end, 1'b0});
    item.kind = DN_DESCRIPTOR;
    item.data = bad ? {1'b1, rows[6:0], 24'd0} : {1'b0, rows[6:0], 1'b0, length[14:0], 1'b0, first[6:0]};
    expect_lane[lane].push_back(item);
    if (!bad) begin
      for (int w = first / 128; w <= (first + length - 1) / 128; w++) begin
        item.kind = DN_WORD;
        item.data = 32'(w);
        expect_lane[lane].push_back(item);
        expect_word[lane].push_back(page[w / 2][128 * (w % 2) +: 128]);
      end
    end
    pass_blocks++;
    total_rows += rows;
  endfunction

  // A data page of R rows of row_bits bits each
  task automatic data_page(int chunk, int rows, logic pass_end, int fault);
    beat_t page [128];
    int blocks;
    int header;
    int first;
    int data_end;
    logic bad;
    blocks = (rows + 63) / 64;
    header = blocks <= 12 ? 1 : 1 + (blocks - 12 + 15) / 16;
    first = 256 * header + $urandom % 200;
    data_end = first + rows * row_bits;
    for (int b = 0; b < 128; b++) begin
      for (int k = 0; k < 8; k++) begin
        page[b][32*k +: 32] = $urandom;
      end
    end
    for (int b = 0; b < header; b++) begin
      page[b] = '0;
    end
    page[0][1:0] = fault == 2 ? 2'd2 : 2'd0;
    page[0][2] = pass_end;
    page[0][15:8] = chunk[7:0];
    page[0][27:16] = rows[11:0];
    page[0][38:32] = fault == 3 ? 7'(blocks + 1) : blocks[6:0];
    page[0][63:48] = data_end[15:0];
    for (int k = 0; k < blocks; k++) begin
      int offset;
      offset = first + k * 64 * row_bits;
      if (fault == 4 && k == blocks - 1) begin
        offset = first;
      end
      if (fault == 5 && k == blocks - 1) begin
        offset = first + (k - 1) * 64 * row_bits;
      end
      if (k < 12) begin
        page[0][64 + 16*k +: 16] = offset[15:0];
      end else begin
        page[1 + (k - 12) / 16][16 * ((k - 12) % 16) +: 16] = offset[15:0];
      end
    end
    if (fault == 1) begin
      page[0][63:48] = 16'd33000;
    end
    bad = fault != 0;
    if (fault == 2) begin
      // kind 2 gives no rows
    end else if (bad) begin
      int clipped;
      clipped = rows > 4064 ? 4064 : rows;
      for (int k = 0; k < (clipped + 63) / 64; k++) begin
        add_block(k == (clipped + 63) / 64 - 1 ? clipped - 64 * k : 64, 0, 0, 1'b1, k == (clipped + 63) / 64 - 1, pass_end && k == (clipped + 63) / 64 - 1, page);
      end
    end else begin
      for (int k = 0; k < blocks; k++) begin
        int start;
        int stop;
        start = first + k * 64 * row_bits;
        stop = k == blocks - 1 ? data_end : start + 64 * row_bits;
        add_block(k == blocks - 1 ? rows - 64 * k : 64, start, stop - start, 1'b0, k == blocks - 1, pass_end && k == blocks - 1, page);
      end
    end
    if (bad) begin
      expect_errors++;
    end
    for (int b = 0; b < 128; b++) begin
      pages.push_back(page[b]);
      page_is_data.push_back(1'b1);
    end
  endtask

  // One page of a code table: entries first to first+count-1 of a table of total
  task automatic table_page(int chunk, int first, int count, int total);
    beat_t page [128];
    table_beat_t beat;
    for (int b = 0; b < 128; b++) begin
      for (int k = 0; k < 8; k++) begin
        page[b][32*k +: 32] = $urandom;
      end
    end
    page[0][127:0] = '0;
    page[0][1:0] = KIND_TABLE;
    page[0][15:8] = chunk[7:0];
    page[0][23:16] = count[7:0];
    page[0][40:32] = first[8:0];
    page[0][57:48] = total[9:0];
    beat.start = first == 0;
    beat.chunk = chunk[7:0];
    beat.count = total[9:0];
    beat.index = 9'(first - 1);
    beat.mask = 2'b10;
    beat.data = page[0];
    expect_table.push_back(beat);
    for (int b = 1; 2 * b - 1 < count; b++) begin
      beat.start = 1'b0;
      beat.index = 9'(first + 2 * b - 1);
      beat.mask = {2 * b < count, 1'b1};
      beat.data = page[b];
      expect_table.push_back(beat);
    end
    for (int b = 0; b < 128; b++) begin
      pages.push_back(page[b]);
      page_is_data.push_back(1'b0);
    end
  endtask

  // Port driver
  int   page_beat = 0;
  int   send_index = 0;
  int   ready_drops = 0;
  int   data_cycles = 0;
  int   data_beats = 0;
  logic first_beat_taken = 1'b0;
  int   first_beat_cycle = -1;
  int   last_beat_cycle = 0;

  logic gap = 1'b0;

  assign in_valid = send_index < pages.size() && !gap;
  assign in_data = in_valid ? pages[send_index] : '0;

  always_ff @(posedge clk) begin
    if (in_valid && page_is_data[send_index] && page_beat != 0) begin
      data_cycles++;
      if (!in_ready) begin
        ready_drops++;
      end
    end
    if (gap) begin
      gap <= 1'b0;
    end
    if (in_valid && in_ready) begin
      gap <= gaps != 0 && ($urandom % gaps) == 0;
      first_beat_taken <= 1'b1;
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      if (page_is_data[send_index]) begin
        data_beats++;
      end
      send_index++;
      page_beat = (page_beat + 1) % 128;
    end
  end

  // Merge room, with a little back-pressure
  always_ff @(posedge clk) begin
    merge_room <= ($urandom % 8) != 0;
  end

  // Block order to the merge
  int blocks_seen = 0;

  always_ff @(posedge clk) begin
    if (blk_valid) begin
      if (expect_block.size() == 0) begin
        $display("ERROR: unexpected block to the merge");
        errors++;
      end else begin
        logic [13:0] want;
        want = expect_block.pop_front();
        if ({blk_lane, blk_rows, blk_page_end, blk_pass_end, 1'b0} != want) begin
          $display("ERROR: block %0d to the merge: lane %0d rows %0d end %b%b, expected %h", blocks_seen, blk_lane, blk_rows, blk_page_end, blk_pass_end, want);
          errors++;
        end
      end
      blocks_seen++;
    end
  end

  // Table bus
  int tables_seen = 0;
  int table_entries = 0;
  int table_total = 0;
  logic [7:0] table_chunk_q [$];

  always_ff @(posedge clk) begin
    if (tbl_valid) begin
      if (expect_table.size() == 0) begin
        $display("ERROR: unexpected table beat");
        errors++;
      end else begin
        table_beat_t want;
        want = expect_table.pop_front();
        if (tbl_start != want.start || tbl_chunk != want.chunk || tbl_count != want.count || tbl_index != want.index || tbl_mask != want.mask || tbl_data != want.data) begin
          $display("ERROR: table beat: start %b chunk %0d count %0d index %0d mask %b, expected %b %0d %0d %0d %b", tbl_start, tbl_chunk, tbl_count, tbl_index, tbl_mask, want.start, want.chunk, want.count, want.index, want.mask);
          errors++;
        end
      end
      if (tbl_start) begin
        table_entries = 0;
        table_total = tbl_count;
      end
      table_entries += tbl_mask[0] + tbl_mask[1];
      if (table_entries == table_total) begin
        table_chunk_q.push_back(tbl_chunk);
        tables_seen++;
      end
    end
  end

  // Slice model: rebuild
  // A rebuild starts when a complete table waits and the marker of the chunk
  // rebuilt before it has arrived; done stays up until the next one starts.
  logic [3:0] done_model;
  logic [7:0] chunk_model [4];
  logic [3:0] bad_model;
  int   rebuild_timer [4];
  int   cbo_left [4];
  logic rebuild_running = 1'b0;
  logic marker_owed;
  int   rebuilds_finished = 0;
  logic [7:0] rebuild_chunk;
  int   cbi_age = 100;
  int   markers_seen = 0;

  assign marker_owed = rebuilds_finished != markers_seen;
  logic [5:0] cbo_expect [$];
  int   cbo_count [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_model <= 4'd0;
      bad_model <= 4'd0;
      rebuild_running <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        chunk_model[s] <= 8'd0;
        cbo_left[s] <= 0;
        cbo_count[s] <= 0;
      end
    end else begin
      if (!rebuild_running && !marker_owed && table_chunk_q.size() != 0) begin
        rebuild_running <= 1'b1;
        rebuild_chunk <= table_chunk_q.pop_front();
        done_model <= 4'd0;
        for (int s = 0; s < 4; s++) begin
          rebuild_timer[s] <= rebuild_delay + 7 * s + $urandom % 20;
          cbo_left[s] <= 2 + s;
        end
      end else if (rebuild_running) begin
        for (int s = 0; s < 4; s++) begin
          if (cbo_valid[s] && cbo_ready[s]) begin
            cbo_left[s] <= cbo_left[s] - 1;
            cbo_count[s] <= cbo_count[s] + 1;
            cbo_expect.push_back(cbo_index[6*s +: 6]);
          end
          if (rebuild_timer[s] > 0) begin
            rebuild_timer[s] <= rebuild_timer[s] - 1;
          end else if (cbo_left[s] == 0 || (cbo_left[s] == 1 && cbo_valid[s] && cbo_ready[s])) begin
            if (!done_model[s]) begin
              done_model[s] <= 1'b1;
              chunk_model[s] <= rebuild_chunk;
              bad_model[s] <= rebuild_chunk == 8'd3 && s == 2;
            end
          end
        end
        if (&done_model) begin
          rebuild_running <= 1'b0;
          rebuilds_finished <= rebuilds_finished + 1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_cbo
    assign cbo_valid[s] = rebuild_running && cbo_left[s] != 0 && rebuild_timer[s] < 40;
    assign cbo_index[6*s +: 6] = 6'(4 * cbo_count[s] + s);
    assign cbo_code[64*s +: 64] = {58'd0, 6'(4 * cbo_count[s] + s)};
    assign cbo_length[7*s +: 7] = 7'd33;
    assign cbo_cut[s] = 1'b0;
    assign sts_rebuild_done[s] = done_model[s];
    assign sts_rebuild_chunk[8*s +: 8] = chunk_model[s];
    assign sts_rebuild_bad[s] = bad_model[s];
  end

  always_ff @(posedge clk) begin
    if (cbi_valid) begin
      cbi_age <= 0;
      if (cbo_expect.size() == 0 || cbo_expect[0] != cbi_index || cbi_code != {58'd0, cbi_index}) begin
        $display("ERROR: broadcast bound %0d out of order", cbi_index);
        errors++;
      end else begin
        void'(cbo_expect.pop_front());
      end
    end else begin
      cbi_age <= cbi_age + 1;
    end
  end

  // A block that fits the lane's buffer may be parked
  function automatic bit parkable(input logic [31:0] descriptor);
    int first;
    int length;
    first = int'(descriptor[6:0]);
    length = int'(descriptor[22:8]);
    return !descriptor[31] && (first + length - 1) / 128 + 1 <= LANE_WORDS;
  endfunction

  // Slice model: lanes
  typedef struct {
    int   first;
    int   length;
    int   rows;
    logic bad;
  } block_t;

  block_t lane_slots [16][$];
  logic [127:0] lane_words [16][$];
  int   lane_row [16];
  int   lane_freed [16];
  int   credit_owed [16];
  int   config_items [4];
  int   lane_rows_done = 0;
  int   first_row_cycle = -1;
  int   last_row_cycle = 0;
  int   expect_chunk [$];
  int   marker_bad [$];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= '0;
      up_last <= '0;
      dn_credit <= '0;
      for (int l = 0; l < 16; l++) begin
        lane_row[l] = 0;
        lane_freed[l] = 0;
        credit_owed[l] = 0;
        lane_slots[l].delete();
        lane_words[l].delete();
      end
      for (int s = 0; s < 4; s++) begin
        config_items[s] = 0;
      end
    end else begin
      // Down-link items
      for (int s = 0; s < 4; s++) begin
        if (dn_valid[s]) begin
          int lane;
          logic [127:0] data;
          lane = 4 * dn_lane[2*s +: 2] + s;
          data = dn_data[128*s +: 128];
          case (dn_kind[2*s +: 2])
            DN_CONFIG: begin
              logic [127:0] want;
              want = '0;
              want[127:120] = 8'(config_items[s]);
              if (config_items[s] == 0) begin
                want[P-1:0] = cfg_enable;
                want[40 +: 2*P] = cfg_group;
              end else if (config_items[s] == 1) begin
                want[5*P-1:0] = cfg_low_length;
              end else begin
                want[5*P-1:0] = cfg_high_length;
              end
              if (data != want || first_beat_taken) begin
                $display("ERROR: configuration item %0d of slice %0d", config_items[s], s);
                errors++;
              end
              config_items[s]++;
            end
            DN_MARKER: begin
              if (!marker_owed || data[7:0] != rebuild_chunk || data[8] != |bad_model) begin
                $display("ERROR: slice %0d marker chunk %0d bad %b, expected %0d %b owed %b", s, data[7:0], data[8], rebuild_chunk, |bad_model, marker_owed);
                errors++;
              end
              if (cbi_age < 3) begin
                $display("ERROR: marker %0d cycles after a broadcast bound", cbi_age);
                errors++;
              end
              for (int l = 0; l < 16; l++) begin
                if (lane_slots[l].size() != 0) begin
                  $display("ERROR: marker while lane %0d holds a block", l);
                  errors++;
                end
              end
              if (s == 3) begin
                markers_seen++;
              end
            end
            DN_DESCRIPTOR: begin
              block_t block;
              item_t want;
              if (expect_lane[lane].size() == 0) begin
                $display("ERROR: lane %0d unexpected descriptor", lane);
                errors++;
              end else begin
                want = expect_lane[lane].pop_front();
                if (want.kind != DN_DESCRIPTOR || want.data != data[31:0] || data[127:32] != '0) begin
                  $display("ERROR: lane %0d descriptor %h, expected kind %0d %h", lane, data[31:0], want.kind, want.data);
                  errors++;
                end
              end
              if (lane_slots[lane].size() == 2) begin
                $display("ERROR: lane %0d third descriptor", lane);
                errors++;
              end
              block.first = data[6:0];
              block.length = data[22:8];
              block.rows = data[30:24];
              block.bad = data[31];
              lane_slots[lane].push_back(block);
            end
            DN_WORD: begin
              item_t want;
              if (expect_lane[lane].size() == 0 || expect_word[lane].size() == 0) begin
                $display("ERROR: lane %0d unexpected word", lane);
                errors++;
              end else if (expect_lane[lane][0].kind == DN_DESCRIPTOR && expect_lane[lane].size() > 1
                           && parkable(expect_lane[lane][0].data)) begin
                // Words of a parked block come ahead of its descriptor
                want = expect_lane[lane][1];
                expect_lane[lane].delete(1);
                if (want.kind != DN_WORD || expect_word[lane].pop_front() != data) begin
                  $display("ERROR: lane %0d word %0d wrong", lane, want.data);
                  errors++;
                end
              end else begin
                want = expect_lane[lane].pop_front();
                if (want.kind != DN_WORD || expect_word[lane].pop_front() != data) begin
                  $display("ERROR: lane %0d word %0d wrong", lane, want.data);
                  errors++;
                end
              end
              if (lane_words[lane].size() == LANE_WORDS) begin
                $display("ERROR: lane %0d word buffer overflow", lane);
                errors++;
              end
              lane_words[lane].push_back(data);
            end
            default: begin
            end
          endcase
        end
      end

      // One row a lane a cycle
      for (int l = 0; l < 16; l++) begin
        logic go;
        logic last;
        int   need;
        int   used;
        go = 1'b0;
        last = 1'b0;
        if (lane_slots[l].size() != 0) begin
          block_t block;
          block = lane_slots[l][0];
          if (block.bad) begin
            go = 1'b1;
          end else begin
            need = (block.first + (lane_row[l] + 1) * row_bits - 1) / 128 + 1;
            go = need <= lane_freed[l] + lane_words[l].size();
          end
          if (go) begin
            lane_row[l]++;
            last = lane_row[l] == block.rows;
            if (!block.bad) begin
              used = last ? (block.first + block.length - 1) / 128 + 1 : (block.first + lane_row[l] * row_bits) / 128;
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
            lane_rows_done++;
            if (first_row_cycle < 0) begin
              first_row_cycle = cycle;
            end
            last_row_cycle = cycle;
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

  // Header errors
  int errors_seen = 0;

  always_ff @(posedge clk) begin
    if (err_header) begin
      errors_seen++;
    end
  end

  // Scenario
  initial begin
    void'($value$plusargs("row_bits=%d", row_bits));
    void'($value$plusargs("rebuild_delay=%d", rebuild_delay));
    void'($value$plusargs("stall_tables=%d", stall_tables));
    void'($value$plusargs("workload=%d", workload));
    void'($value$plusargs("gaps=%d", gaps));
    cfg_commit = 1'b0;
    for (int p = 0; p < P; p++) begin
      cfg_enable[p] = p % 3 != 2;
      cfg_group[2*p +: 2] = 2'(p % 4);
      cfg_low_length[5*p +: 5] = 5'(p + 1);
      cfg_high_length[5*p +: 5] = 5'(24 - p);
    end

    begin
      int full;
      int blocks;
      int header;
      full = 4064;
      for (int i = 0; i < 4; i++) begin
        blocks = (full + 63) / 64;
        header = blocks <= 12 ? 1 : 1 + (blocks - 12 + 15) / 16;
        full = (32768 - 256 * header - 200) / row_bits;
        if (full > 4064) full = 4064;
      end

      table_page(1, 0, 255, 300);
      table_page(1, 255, 45, 300);
      if (workload != 0) begin
        for (int i = 0; i < workload; i++) begin
          data_page(1, full, i == workload - 1, 0);
        end
      end else begin
      data_page(1, full, 1'b0, 0);
      data_page(1, full, 1'b0, 0);
      if (stall_tables != 0) begin
        table_page(2, 0, 10, 10);
        table_page(3, 0, 7, 7);
      end else begin
        table_page(2, 0, 10, 10);
      end
      data_page(1, full, 1'b0, 0);
      data_page(2, full, 1'b0, 0);
      data_page(2, 100, 1'b0, 1);
      data_page(2, 0, 1'b0, 1);
      data_page(2, 300, 1'b0, 2);
      data_page(2, 700, 1'b0, 3);
      data_page(2, 900, 1'b0, 4);
      data_page(2, 1500, 1'b0, 5);
      data_page(2, 4064, 1'b0, 1);
      data_page(2, 65, 1'b0, 0);
      data_page(2, full, 1'b0, 0);
      if (stall_tables == 0) begin
        table_page(3, 0, 7, 7);
      end
      data_page(3, full, 1'b0, 0);
      data_page(3, full, 1'b0, 0);
      data_page(3, full, 1'b1, 0);
      end
    end

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    cfg_commit <= 1'b1;
    @(posedge clk);
    cfg_commit <= 1'b0;

    fork
      begin
        wait (send_index == pages.size() && expect_block.size() == 0);
        repeat (400) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: time-out with %0d of %0d beats sent, %0d blocks left", send_index, pages.size(), expect_block.size());
        errors++;
      end
    join_any

    for (int l = 0; l < 16; l++) begin
      if (expect_lane[l].size() != 0 || lane_slots[l].size() != 0) begin
        $display("ERROR: lane %0d has %0d items missing", l, expect_lane[l].size());
        errors++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (config_items[s] != 3) begin
        $display("ERROR: slice %0d took %0d configuration items", s, config_items[s]);
        errors++;
      end
    end
    if (expect_table.size() != 0) begin
      $display("ERROR: %0d table beats missing", expect_table.size());
      errors++;
    end
    if (errors_seen != expect_errors) begin
      $display("ERROR: %0d header errors, expected %0d", errors_seen, expect_errors);
      errors++;
    end
    if (markers_seen != (workload != 0 ? 1 : 3)) begin
      $display("ERROR: %0d chunk markers, expected 3", markers_seen);
      errors++;
    end
    if (ready_drops != 0) begin
      $display("ERROR: in_ready fell in %0d cycles within data pages", ready_drops);
      errors++;
    end
    $display("port: %0d beats in %0d cycles", send_index, last_beat_cycle - first_beat_cycle + 1);
    $display("row_bits %0d: %0d blocks, %0d rows, in_ready low in %0d of %0d data-page cycles, lanes %0.2f rows a cycle",
             row_bits, blocks_seen, lane_rows_done, ready_drops, data_cycles,
             real'(lane_rows_done) / real'(last_row_cycle - first_row_cycle + 1));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
