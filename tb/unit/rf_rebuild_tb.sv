// Unit testbench of rf_rebuild, four slices against a model of the search
module rf_rebuild_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int PREDICATES = 16;
  parameter int CHUNKS = 40;
  parameter int LATENCY = 3;

  localparam int BOUNDS = 2 * PREDICATES;
  localparam int SLICES = 4;
  localparam int MAX_BEATS = 300;
  localparam int MAX_CHUNKS = 64;

  // Bound server and sink behaviour, chosen for each rebuild
  localparam int MODE_FAST = 0;
  localparam int MODE_SLOW = 1;
  localparam int MODE_SHARED = 2;
  localparam int MODES = 3;
  localparam int SLOW_LATENCY = 12;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #345 clk = ~clk;

  // Shared inputs
  logic                    tbl_valid;
  logic                    tbl_start;
  logic [7:0]              tbl_chunk;
  logic [9:0]              tbl_count;
  logic [8:0]              tbl_index;
  logic [1:0]              tbl_mask;
  logic [255:0]            tbl_data;
  logic [PREDICATES-1:0]   cfg_enable;
  logic [5*PREDICATES-1:0] cfg_low_length;
  logic [5*PREDICATES-1:0] cfg_high_length;
  logic                    cfg_load;
  logic                    marker;

  // Slice pins
  logic        bnd_req_valid [SLICES];
  logic [5:0]  bnd_req_index [SLICES];
  logic        bnd_req_ready [SLICES];
  logic        bnd_rsp_valid [SLICES];
  logic [1:0]  bnd_rsp_word [SLICES];
  logic [63:0] bnd_rsp_data [SLICES];
  logic        cbo_valid [SLICES];
  logic [5:0]  cbo_index [SLICES];
  logic [63:0] cbo_code [SLICES];
  logic [6:0]  cbo_length [SLICES];
  logic        cbo_cut [SLICES];
  logic        cbo_ready [SLICES];
  logic        sts_rebuild_done [SLICES];
  logic [7:0]  sts_rebuild_chunk [SLICES];
  logic        sts_rebuild_bad [SLICES];
  logic [15:0] sts_rebuild_cycles [SLICES];
  logic [15:0] sts_rebuild_searches [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rf_rebuild #(
      .PREDICATES (PREDICATES)
    ) u_dut (
      .clk                  (clk),
      .rst_n                (rst_n),
      .slice_id             (2'(s)),
      .tbl_valid            (tbl_valid),
      .tbl_start            (tbl_start),
      .tbl_chunk            (tbl_chunk),
      .tbl_count            (tbl_count),
      .tbl_index            (tbl_index),
      .tbl_mask             (tbl_mask),
      .tbl_data             (tbl_data),
      .bnd_req_valid        (bnd_req_valid[s]),
      .bnd_req_index        (bnd_req_index[s]),
      .bnd_req_ready        (bnd_req_ready[s]),
      .bnd_rsp_valid        (bnd_rsp_valid[s]),
      .bnd_rsp_word         (bnd_rsp_word[s]),
      .bnd_rsp_data         (bnd_rsp_data[s]),
      .cbo_valid            (cbo_valid[s]),
      .cbo_index            (cbo_index[s]),
      .cbo_code             (cbo_code[s]),
      .cbo_length           (cbo_length[s]),
      .cbo_cut              (cbo_cut[s]),
      .cbo_ready            (cbo_ready[s]),
      .sts_rebuild_done     (sts_rebuild_done[s]),
      .sts_rebuild_chunk    (sts_rebuild_chunk[s]),
      .sts_rebuild_bad      (sts_rebuild_bad[s]),
      .sts_rebuild_cycles   (sts_rebuild_cycles[s]),
      .sts_rebuild_searches (sts_rebuild_searches[s]),
      .cfg_enable           (cfg_enable),
      .cfg_low_length       (cfg_low_length),
      .cfg_high_length      (cfg_high_length),
      .cfg_load             (cfg_load),
      .marker               (marker)
    );

    // Macro enables stay off in reset
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar h = 0; h < 2; h++) begin : g_half
        a_key_off : assert property (@(posedge clk) !rst_n |->
          !u_dut.u_loader.g_buffer[b].g_half[h].u_key.ce && !u_dut.u_loader.g_buffer[b].g_half[h].u_key.we);
        a_word_off : assert property (@(posedge clk) !rst_n |->
          !u_dut.u_loader.g_buffer[b].g_half[h].u_word.ce && !u_dut.u_loader.g_buffer[b].g_half[h].u_word.we);
      end
    end
  end

  // Bench state
  int cycle;
  int errors;
  int episode;
  int chunks_in_episode;
  int reset_left;
  int reset_at;
  int chunk_serial;
  int overlap_beats;
  int gated_starts;
  int env_mode;
  int passes;

  // Tables by slot (table t in slot t % 2)
  logic [127:0] entry [2][512];
  int           entry_count [2];
  logic [7:0]   entry_chunk [2];

  // Passes: configuration, bound memory and table keys, live from the pass's
  // configuration load
  logic                  pass_first [MAX_CHUNKS];
  logic [95:0]           pass_key [512];
  logic [7:0]            prep_byte [BOUNDS][24];
  logic [PREDICATES-1:0] prep_enable;
  logic [4:0]            prep_low [PREDICATES];
  logic [4:0]            prep_high [PREDICATES];
  logic [7:0]            live_byte [BOUNDS][24];
  int                    config_step;
  int                    table_hold;
  logic                  pass_loaded;
  logic                  stale_mark;
  logic                  stale_count;
  logic                  reload_pending;
  logic                  pass_reloaded;
  logic                  chunk_reloaded [MAX_CHUNKS];
  int                    reloads;
  int                    load_age;
  int                    same_passes;
  int                    repeated_chunks;
  int                    last_table_chunk;

  // Table sender
  int           tables_sent;
  int           table_generated;
  int           send_beat;
  int           send_beats;
  logic         sending;
  logic [255:0] tx_data [MAX_BEATS];
  logic [8:0]   tx_index [MAX_BEATS];
  logic [1:0]   tx_mask [MAX_BEATS];
  int           table_last_cycle [2];

  // Marker control
  int   marker_chunk;
  int   marker_wait;
  logic marker_armed;
  int   marker_cycle;
  int   long_waits;
  int   last_cbo_cycle;

  // Per-slice monitors
  int          done_count [SLICES];
  logic        in_rebuild [SLICES];
  logic        start_allowed [SLICES];
  int          start_cycle [SLICES];
  int          start_mode [SLICES];
  logic        start_first [SLICES];
  logic        start_reloaded [SLICES];
  logic        seen [SLICES][BOUNDS];
  int          last_request [SLICES];
  logic        stale_request [SLICES];
  int          model_searches [SLICES];
  logic        model_bad [SLICES];
  logic        last_done [SLICES];
  logic [7:0]  last_chunk [SLICES];
  logic        last_bad [SLICES];
  logic [15:0] last_cycles [SLICES];
  logic [15:0] last_searches [SLICES];
  logic        load_low [SLICES];
  logic        start_visible [SLICES];
  logic        late_reported [SLICES];
  logic [7:0]  held_chunk [SLICES];
  logic        held_bad [SLICES];
  logic [15:0] held_cycles [SLICES];
  logic [15:0] held_searches [SLICES];
  logic        hold_valid [SLICES];
  logic [5:0]  hold_index [SLICES];
  logic [63:0] hold_code [SLICES];
  logic [6:0]  hold_length [SLICES];
  logic        hold_cut [SLICES];
  logic        request_wait [SLICES];
  logic [5:0]  request_hold [SLICES];

  // Bound server queues
  int server_index [SLICES][8];
  int server_time [SLICES][8];
  int server_head [SLICES];
  int server_tail [SLICES];
  int server_word [SLICES];
  int shared_slice;
  int sink_pointer;

  // Figures
  int total_bounds;
  int total_searches;
  int total_cut;
  int total_errors;
  int checked_budget;
  int mode_rebuilds [MODES];
  int mode_margin [MODES];
  int first_rebuilds;
  int first_margin;
  int reloaded_rebuilds;
  int reloaded_margin;
  int worst_start;
  int no_bound_rebuilds;
  int load_falls;
  int hidden_starts;
  int stale_hits;
  int dropped_requests;
  int table_sizes_seen [513];

  // Model of one bound's rebuild
  function automatic void model_bound(input int slot, input int b, output logic [63:0] code, output int length,
                                      output logic cut, output int searches, output logic error, output int last_entry);
    int bytes;
    int position;
    logic [95:0] key;
    int found;
    logic [15:0] found_code;
    int found_length;
    int consumed;
    bytes = (b % 2 == 0) ? int'(cfg_low_length[5 * (b / 2) +: 5]) : int'(cfg_high_length[5 * (b / 2) +: 5]);
    position = 0;
    code = 64'd0;
    length = 0;
    cut = 1'b0;
    searches = 0;
    error = 1'b0;
    last_entry = 0;
    forever begin
      key = 96'd0;
      for (int k = 0; k < 12; k++) begin
        key = {key[87:0], (position + k < bytes) ? live_byte[b][position + k] : 8'h00};
      end
      found = 0;
      for (int i = entry_count[slot] - 1; i > 0; i--) begin
        if (entry[slot][i][95:0] <= key) begin
          found = i;
          break;
        end
      end
      last_entry = found;
      searches++;
      found_code = entry[slot][found][111:96];
      found_length = int'(entry[slot][found][116:112]);
      consumed = int'(entry[slot][found][123:120]);
      if (consumed == 0 || found_length == 0 || found_length > 16) begin
        error = 1'b1;
        break;
      end
      if (length + found_length > 64) begin
        for (int k = 0; length < 64; k++) begin
          code[63 - length] = found_code[15 - k];
          length++;
        end
        cut = 1'b1;
        break;
      end
      for (int k = 0; k < found_length; k++) begin
        code[63 - length] = found_code[15 - k];
        length++;
      end
      position += consumed;
      if (position >= bytes) begin
        break;
      end
      if (length == 64) begin
        cut = 1'b1;
        break;
      end
    end
  endfunction

  function automatic logic bound_enabled(input int b);
    return cfg_enable[b / 2];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic logic [95:0] random_key_step();
    logic [95:0] step;
    step = {$urandom, $urandom, $urandom};
    step = step >> 9;
    return step + 96'd1;
  endfunction

  // Table sizes: the edges first, then random
  function automatic int table_size(input int t);
    case (t)
      0: return 512;
      1: return 300;
      2: return 510;
      3: return 1;
      4: return 511;
      5: return 256;
      6: return 2;
      7: return 255;
      8: return 512;
      9: return 257;
      10: return 510;
      default: begin
        case ($urandom % 6)
          0: return random_range(1, 8);
          1: return random_range(505, 512);
          2: return random_range(250, 260);
          default: return random_range(1, 512);
        endcase
      end
    endcase
  endfunction

  // New table t on the keys of its pass
  function automatic void make_table(input int t);
    int slot;
    int count;
    logic [95:0] key;
    logic with_errors;
    int beats;
    int first;
    int page_entries;
    logic [127:0] half;
    slot = t % 2;
    count = table_size(t);
    table_sizes_seen[count]++;
    with_errors = (t % 5 == 4);
    entry_count[slot] = count;
    // The first chunk of a pass may take the number of the chunk before it
    if (pass_first[t] && chunk_serial > 0 && $urandom % 2 == 0) begin
      entry_chunk[slot] = 8'(last_table_chunk);
      repeated_chunks++;
    end else begin
      entry_chunk[slot] = 8'(5 + 37 * chunk_serial);
      chunk_serial++;
    end
    last_table_chunk = int'(entry_chunk[slot]);
    for (int i = 0; i < count; i++) begin
      logic [15:0] code;
      int code_length;
      int consumed;
      key = pass_key[i];
      code_length = random_range(1, 16);
      consumed = ($urandom % 5 < 3) ? random_range(1, 3) : random_range(4, 12);
      code = 16'($urandom);
      if ($urandom % 2 == 0) begin
        code = code & ~(16'hffff >> code_length);
      end
      if (with_errors && $urandom % 12 == 0) begin
        case ($urandom % 3)
          0: consumed = 0;
          1: code_length = 0;
          default: code_length = random_range(17, 31);
        endcase
      end
      entry[slot][i] = {4'd0, 4'(consumed), 3'd0, 5'(code_length), code, key};
    end

    // Beats of up to three pages, the header's high half holding entry F
    beats = 0;
    first = 0;
    while (first < count) begin
      page_entries = (count - first > 255) ? 255 : count - first;
      for (int b = 0; 2 * b - 1 < page_entries; b++) begin
        logic [1:0] mask;
        logic [255:0] data;
        mask = 2'b00;
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < 2; h++) begin
          int n;
          n = 2 * b - 1 + h;
          if (n >= 0 && n < page_entries) begin
            mask[h] = 1'b1;
            half = entry[slot][first + n];
            data[128 * h +: 128] = half;
          end
        end
        tx_data[beats] = data;
        tx_index[beats] = 9'(first + 2 * b - 1);
        tx_mask[beats] = mask;
        beats++;
        if ($urandom % 40 == 0 && beats < MAX_BEATS - 1) begin
          tx_data[beats] = data;
          tx_index[beats] = 9'($urandom);
          tx_mask[beats] = 2'b00;
          beats++;
        end
      end
      first += page_entries;
    end
    send_beats = beats;
  endfunction

  // Bounds and configuration of a new pass. A quarter of the passes keep the
  // configuration of the pass before and only rewrite the bound memory.
  function automatic void make_pass();
    int shape;
    logic [95:0] key;
    logic same;
    shape = passes % 7;
    same = passes > 0 && $urandom % 4 == 0;
    same_passes += int'(same);
    key = 96'd0;
    for (int i = 0; i < 512; i++) begin
      if (i > 0) begin
        key = key + random_key_step();
      end
      pass_key[i] = key;
    end
    for (int p = 0; p < PREDICATES && !same; p++) begin
      case (shape)
        3: prep_enable[p] = (p == 0);
        5: prep_enable[p] = 1'b0;
        6: prep_enable[p] = 1'b1;
        default: prep_enable[p] = ($urandom % 5 != 0);
      endcase
      prep_low[p] = 5'(random_range(1, 24));
      prep_high[p] = 5'(random_range(1, 24));
      if ($urandom % 6 == 0) begin
        prep_low[p] = 5'd24;
      end
      if ($urandom % 6 == 0) begin
        prep_high[p] = 5'd1;
      end
    end
    for (int b = 0; b < BOUNDS; b++) begin
      int kind;
      int target;
      kind = int'($urandom % 8);
      for (int k = 0; k < 24; k++) begin
        prep_byte[b][k] = 8'($urandom);
      end
      if (kind <= 2) begin
        case ($urandom % 8)
          0: target = 0;
          1: target = 255;
          2: target = 256;
          3: target = 510;
          4: target = 511;
          5: target = random_range(0, 8);
          6: target = random_range(250, 260);
          default: target = random_range(0, 511);
        endcase
        for (int k = 0; k < 12; k++) begin
          prep_byte[b][k] = pass_key[target][95 - 8 * k -: 8];
        end
        if (kind == 2) begin
          prep_byte[b][11] = prep_byte[b][11] - 8'd1;
        end
      end else if (kind == 3) begin
        for (int k = 0; k < 24; k++) begin
          prep_byte[b][k] = 8'hff;
        end
      end else if (kind == 4) begin
        for (int k = 0; k < 24; k++) begin
          prep_byte[b][k] = 8'h00;
        end
      end
    end
    passes++;
  endfunction

  // Bench state for a new sequence of chunks, and after a reset what the
  // monitors remember of the pins
  function automatic void clear_bench(input logic in_reset);
    sending = 1'b0;
    tables_sent = 0;
    table_generated = -1;
    marker_chunk = 0;
    marker_armed = 1'b0;
    marker_cycle = -1;
    last_cbo_cycle = -100;
    config_step = 0;
    table_hold = 0;
    pass_loaded = 1'b0;
    stale_mark = 1'b0;
    stale_count = 1'b0;
    reload_pending = 1'b0;
    pass_reloaded = 1'b0;
    shared_slice = 0;
    table_last_cycle[0] = 1 << 30;
    table_last_cycle[1] = 1 << 30;
    pass_first[0] = 1'b1;
    for (int t = 1; t < MAX_CHUNKS; t++) begin
      pass_first[t] = ($urandom % 3 == 0);
    end
    for (int t = 0; t < MAX_CHUNKS; t++) begin
      chunk_reloaded[t] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      done_count[s] = 0;
      in_rebuild[s] = 1'b0;
      start_allowed[s] = 1'b1;
      if (in_reset) begin
        last_done[s] = 1'b0;
        last_chunk[s] = 8'd0;
        last_bad[s] = 1'b0;
        last_cycles[s] = 16'd0;
        last_searches[s] = 16'd0;
        load_low[s] = 1'b1;
        start_visible[s] = 1'b0;
        late_reported[s] = 1'b0;
        load_age = 1 << 20;
        stale_request[s] = 1'b0;
        hold_valid[s] = 1'b0;
        request_wait[s] = 1'b0;
        server_head[s] = 0;
        server_tail[s] = 0;
        server_word[s] = 0;
      end
      model_searches[s] = 0;
      model_bad[s] = 1'b0;
      last_request[s] = -1;
      for (int b = 0; b < BOUNDS; b++) begin
        seen[s][b] = 1'b0;
      end
    end
  endfunction

  function automatic int min_done();
    int m;
    m = done_count[0];
    for (int s = 1; s < SLICES; s++) begin
      if (done_count[s] < m) begin
        m = done_count[s];
      end
    end
    return m;
  endfunction

  function automatic int lowest_bound(input int s);
    for (int b = s; b < BOUNDS; b += 4) begin
      if (cfg_enable[b / 2]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // Start of the run
  initial begin
    errors = 0;
    cycle = 0;
    episode = 0;
    passes = 0;
    chunks_in_episode = CHUNKS;
    reset_left = 16;
    reset_at = -1;
    long_waits = 0;
    total_bounds = 0;
    total_searches = 0;
    total_cut = 0;
    total_errors = 0;
    checked_budget = 0;
    for (int m = 0; m < MODES; m++) begin
      mode_rebuilds[m] = 0;
      mode_margin[m] = 1 << 30;
    end
    first_rebuilds = 0;
    first_margin = 1 << 30;
    reloaded_rebuilds = 0;
    reloaded_margin = 1 << 30;
    worst_start = 0;
    no_bound_rebuilds = 0;
    load_falls = 0;
    hidden_starts = 0;
    same_passes = 0;
    repeated_chunks = 0;
    last_table_chunk = 0;
    stale_hits = 0;
    dropped_requests = 0;
    reloads = 0;
    sink_pointer = 0;
    for (int n = 0; n <= 512; n++) begin
      table_sizes_seen[n] = 0;
    end
    tbl_valid = 1'b0;
    tbl_start = 1'b0;
    tbl_chunk = 8'd0;
    tbl_count = 10'd0;
    tbl_index = 9'd0;
    tbl_mask = 2'b00;
    tbl_data = '0;
    cfg_enable = '0;
    cfg_low_length = '0;
    cfg_high_length = '0;
    cfg_load = 1'b0;
    marker = 1'b0;
    env_mode = MODE_FAST;
    chunk_serial = 0;
    overlap_beats = 0;
    gated_starts = 0;
    for (int s = 0; s < SLICES; s++) begin
      bnd_req_ready[s] = 1'b0;
      bnd_rsp_valid[s] = 1'b0;
      bnd_rsp_word[s] = 2'd0;
      bnd_rsp_data[s] = 64'd0;
      cbo_ready[s] = 1'b0;
    end
    clear_bench(1'b1);
  end

  // Cycle by cycle
  always @(posedge clk) begin
    cycle++;

    // Reset sequencing, the configuration registers clear with the slice
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= 1'b0;
      tbl_valid <= 1'b0;
      marker <= 1'b0;
      cfg_enable <= '0;
      cfg_low_length <= '0;
      cfg_high_length <= '0;
      cfg_load <= 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        bnd_rsp_valid[s] <= 1'b0;
        bnd_req_ready[s] <= 1'b0;
        cbo_ready[s] <= 1'b0;
        if (reset_left < 14 && (bnd_req_valid[s] !== 1'b0 || cbo_valid[s] !== 1'b0 || sts_rebuild_done[s] !== 1'b0)) begin
          $error("slice %0d: outputs active in reset", s);
          errors++;
        end
      end
      clear_bench(1'b1);
      if (reset_left == 0) begin
        // The configuration load starts in the first cycle after reset
        rst_n <= 1'b1;
        step();
      end
    end else begin
      step();
    end

    if (cycle > 600000) begin
      $error("run did not end");
      errors++;
      finish_run();
    end
  end

  // One cycle of traffic
  task automatic step();
    // Episode end
    if (min_done() >= chunks_in_episode && marker_chunk >= chunks_in_episode && !marker_armed) begin
      episode++;
      if (episode == 1) begin
        // Second episode, cut by a reset in mid-traffic
        chunks_in_episode = 6;
        reset_at = cycle + random_range(300, 1500);
      end else if (episode == 2) begin
        chunks_in_episode = 6;
      end else begin
        finish_run();
      end
      clear_bench(1'b0);
      return;
    end
    if (reset_at > 0 && cycle == reset_at) begin
      reset_at = -1;
      reset_left = 16;
      rst_n <= 1'b0;
      tbl_valid <= 1'b0;
      cfg_load <= 1'b0;
      return;
    end

    monitor_slices();
    drive_table();
    drive_marker();
    drive_servers();
  endtask

  // Configuration load of a pass, one part a cycle as the slice link writes
  // it, each part with its load pulse
  task automatic drive_config();
    cfg_load <= 1'b1;
    if (config_step == 1) begin
      load_age = 0;
      for (int s = 0; s < SLICES; s++) begin
        held_chunk[s] = last_chunk[s];
        held_bad[s] = last_bad[s];
        held_cycles[s] = last_cycles[s];
        held_searches[s] = last_searches[s];
      end
      cfg_enable <= prep_enable;
      for (int b = 0; b < BOUNDS; b++) begin
        for (int k = 0; k < 24; k++) begin
          live_byte[b][k] = prep_byte[b][k];
        end
      end
    end else if (config_step == 2) begin
      for (int p = 0; p < PREDICATES; p++) begin
        cfg_low_length[5 * p +: 5] <= prep_low[p];
      end
    end else if (config_step == 3) begin
      for (int p = 0; p < PREDICATES; p++) begin
        cfg_high_length[5 * p +: 5] <= prep_high[p];
      end
    end
    stale_mark = 1'b1;
    stale_count = (config_step == 1);
    config_step++;
    if (config_step == 4) begin
      config_step = 0;
      pass_loaded = 1'b1;
      env_mode = int'($urandom % MODES);
      // The top sends the pass's first table some cycles after the
      // configuration items. Now and then a second configuration follows
      // while the first one's bounds are still on their way.
      if (!reload_pending && $urandom % 4 == 0) begin
        reload_pending = 1'b1;
        table_hold = random_range(0, 16);
      end else begin
        reload_pending = 1'b0;
        table_hold = ($urandom % 4 == 0) ? random_range(30, 120) : random_range(2, 12);
      end
    end
  endtask

  // Table bus
  task automatic drive_table();
    tbl_valid <= 1'b0;
    tbl_start <= 1'b0;
    cfg_load <= 1'b0;
    if (config_step != 0) begin
      drive_config();
      return;
    end
    if (table_hold > 0) begin
      table_hold--;
      return;
    end
    if (reload_pending && config_step == 0 && pass_loaded) begin
      reloads++;
      pass_reloaded = 1'b1;
      make_pass();
      config_step = 1;
      drive_config();
      return;
    end
    if (!sending && tables_sent < chunks_in_episode && min_done() >= tables_sent - 1) begin
      // A new pass loads its configuration once the last one's chunks are
      // all rebuilt and marked
      if (pass_first[tables_sent] && !pass_loaded) begin
        if (marker_chunk >= tables_sent && !marker_armed) begin
          make_pass();
          config_step = 1;
          drive_config();
        end
        return;
      end
      // A buffer is free once every slice has rebuilt the table two back
      make_table(tables_sent);
      table_generated = tables_sent;
      chunk_reloaded[tables_sent] = pass_reloaded;
      pass_reloaded = 1'b0;
      pass_loaded = 1'b0;
      table_last_cycle[tables_sent % 2] = 1 << 30;
      sending = 1'b1;
      send_beat = 0;
    end
    if (sending && ($urandom % 8 != 0 || send_beat == 0)) begin
      int slot;
      slot = tables_sent % 2;
      tbl_valid <= 1'b1;
      tbl_start <= (send_beat == 0);
      tbl_chunk <= entry_chunk[slot];
      tbl_count <= 10'(entry_count[slot]);
      tbl_index <= tx_index[send_beat];
      tbl_mask <= tx_mask[send_beat];
      tbl_data <= tx_data[send_beat];
      for (int s = 0; s < SLICES; s++) begin
        if (in_rebuild[s] && done_count[s] == tables_sent - 1) begin
          overlap_beats++;
          break;
        end
      end
      send_beat++;
      if (send_beat == send_beats) begin
        sending = 1'b0;
        table_last_cycle[slot] = cycle;
        tables_sent++;
      end
    end
  endtask

  // Chunk markers, once every slice is done and the next table is under way.
  // The top broadcasts a rebuilt bound one cycle after it takes it and sends
  // the marker at least four cycles after the last broadcast, and the slice
  // link adds a register, so a marker comes six or more cycles after the last
  // rebuilt bound was taken.
  task automatic drive_marker();
    marker <= 1'b0;
    if (!marker_armed && marker_chunk < chunks_in_episode && min_done() > marker_chunk &&
        (table_generated > marker_chunk || marker_chunk == chunks_in_episode - 1 || pass_first[marker_chunk + 1])) begin
      marker_armed = 1'b1;
      if ($urandom % 4 == 0) begin
        marker_wait = random_range(100, 250);
        long_waits++;
      end else begin
        marker_wait = random_range(0, 6);
      end
    end
    if (marker_armed) begin
      if (marker_wait > 0) begin
        marker_wait--;
      end else if (cycle >= last_cbo_cycle + 6) begin
        marker_armed = 1'b0;
        marker <= 1'b1;
        marker_cycle = cycle;
        env_mode = int'($urandom % MODES);
        for (int s = 0; s < SLICES; s++) begin
          start_allowed[s] = 1'b1;
        end
        marker_chunk++;
      end
    end
  endtask

  // Bound servers and the rebuilt-bound sink. Fast servers answer each
  // slice after a fixed latency, slow ones after up to twelve cycles with
  // gaps between words, and the shared server gives one word a cycle to the
  // four slices in turn, one bound at a time.
  task automatic send_word(input int s);
    int b;
    b = server_index[s][server_head[s] % 8];
    bnd_rsp_valid[s] <= 1'b1;
    bnd_rsp_word[s] <= 2'(server_word[s]);
    for (int k = 0; k < 8; k++) begin
      bnd_rsp_data[s][63 - 8 * k -: 8] <= live_byte[b][8 * server_word[s] + k];
    end
    server_word[s]++;
    if (server_word[s] == 3) begin
      server_word[s] = 0;
      server_head[s]++;
    end
  endtask

  function automatic logic word_due(input int s);
    return server_head[s] != server_tail[s] && cycle >= server_time[s][server_head[s] % 8];
  endfunction

  task automatic drive_servers();
    int grant;
    for (int s = 0; s < SLICES; s++) begin
      bnd_rsp_valid[s] <= 1'b0;
      if (env_mode == MODE_SLOW) begin
        bnd_req_ready[s] <= ($urandom % 4 != 0);
      end else if (env_mode == MODE_SHARED) begin
        bnd_req_ready[s] <= (server_tail[s] - server_head[s]) < 2;
      end else begin
        bnd_req_ready[s] <= 1'b1;
      end
    end

    // Responses
    if (env_mode == MODE_SHARED) begin
      int pick;
      pick = -1;
      if (server_word[shared_slice] != 0) begin
        pick = shared_slice;
      end
      for (int s = 0; s < SLICES && pick < 0; s++) begin
        if (server_word[s] != 0) begin
          pick = s;
        end
      end
      for (int k = 1; k <= SLICES && pick < 0; k++) begin
        if (word_due((shared_slice + k) % SLICES)) begin
          pick = (shared_slice + k) % SLICES;
        end
      end
      if (pick >= 0) begin
        shared_slice = pick;
        send_word(pick);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (word_due(s) && (env_mode == MODE_FAST || server_word[s] == 0 || $urandom % 4 != 0)) begin
          send_word(s);
        end
      end
    end

    // Rebuilt bounds, one a cycle in turn outside the fast mode
    grant = -1;
    if (env_mode != MODE_FAST && !(env_mode == MODE_SLOW && $urandom % 4 == 0)) begin
      for (int k = 0; k < SLICES && grant < 0; k++) begin
        int s;
        s = (sink_pointer + k) % SLICES;
        if (cbo_valid[s] === 1'b1 && !cbo_ready[s]) begin
          grant = s;
        end
      end
    end
    if (grant >= 0) begin
      sink_pointer = (grant + 1) % SLICES;
    end
    for (int s = 0; s < SLICES; s++) begin
      cbo_ready[s] <= (env_mode == MODE_FAST) ? 1'b1 : (s == grant);
    end
  endtask

  // Checks at every slice's pins
  task automatic monitor_slices();
    for (int s = 0; s < SLICES; s++) begin
      int rebuild;
      int slot;
      rebuild = done_count[s];
      slot = rebuild % 2;

      // A request on the pins while the configuration changes belongs to
      // the old configuration
      if (stale_mark && bnd_req_valid[s] === 1'b1) begin
        stale_request[s] = 1'b1;
      end
      if (stale_count) begin
        dropped_requests += server_tail[s] - server_head[s] + int'(bnd_req_valid[s] === 1'b1 && !stale_request[s]);
      end

      // Request held until taken
      if (request_wait[s] && (bnd_req_valid[s] !== 1'b1 || bnd_req_index[s] !== request_hold[s])) begin
        $error("slice %0d: bound request dropped or changed before it was taken", s);
        errors++;
      end
      request_wait[s] = bnd_req_valid[s] && !bnd_req_ready[s];
      request_hold[s] = bnd_req_index[s];

      // A configuration load lowers done two cycles after its first part and
      // leaves the figures of the last rebuild as they were
      if (load_age == 1) begin
        if (sts_rebuild_done[s] !== 1'b0) begin
          $error("slice %0d: done still high after a configuration load", s);
          errors++;
        end
        if (sts_rebuild_chunk[s] !== held_chunk[s] || sts_rebuild_bad[s] !== held_bad[s] ||
            sts_rebuild_cycles[s] !== held_cycles[s] || sts_rebuild_searches[s] !== held_searches[s]) begin
          $error("slice %0d: figures changed at a configuration load", s);
          errors++;
        end
        if (in_rebuild[s]) begin
          $error("slice %0d: configuration load during a rebuild", s);
          errors++;
        end
        load_falls += int'(last_done[s]);
        load_low[s] = 1'b1;
      end

      // Figures stay while done stays high
      if (last_done[s] && sts_rebuild_done[s] === 1'b1 && (sts_rebuild_chunk[s] !== last_chunk[s] ||
          sts_rebuild_bad[s] !== last_bad[s] || sts_rebuild_cycles[s] !== last_cycles[s] ||
          sts_rebuild_searches[s] !== last_searches[s])) begin
        $error("slice %0d: figures changed while done stayed high", s);
        errors++;
      end

      // A rebuild whose table and marker are in must lower done within a few
      // cycles, so that the top sees a new rising edge
      if (last_done[s] && sts_rebuild_done[s] === 1'b1 && !in_rebuild[s] && !late_reported[s] && start_allowed[s] &&
          tables_sent > done_count[s] && cycle > table_last_cycle[slot] + 6 && cycle > marker_cycle + 6) begin
        $error("slice %0d: done did not fall for rebuild %0d", s, rebuild);
        errors++;
        late_reported[s] = 1'b1;
      end

      // Rebuild start. Done falls at the start, unless a configuration load
      // or a reset has lowered it already. The start is then not seen, the
      // rebuild is taken to run from its table's arrival, and its start is
      // found from the cycle count when it is done.
      if (sts_rebuild_done[s] === 1'b0 && !in_rebuild[s] && load_age != 1 &&
          (last_done[s] || (load_low[s] && start_allowed[s] && tables_sent > rebuild && cycle > table_last_cycle[slot]))) begin
        in_rebuild[s] = 1'b1;
        start_visible[s] = last_done[s];
        start_cycle[s] = cycle;
        start_mode[s] = env_mode;
        start_first[s] = pass_first[rebuild];
        start_reloaded[s] = chunk_reloaded[rebuild];
        if (last_done[s]) begin
          check_start(s, rebuild, cycle);
        end
      end

      // Request accepted. Bounds are fetched in rising order, and a new
      // round (ahead of a rebuild, or after a configuration change) begins
      // again at the slice's lowest enabled bound.
      if (bnd_req_valid[s] === 1'b1 && bnd_req_ready[s]) begin
        int b;
        int latency;
        b = int'(bnd_req_index[s]);
        if (server_tail[s] - server_head[s] >= 2) begin
          $error("slice %0d: third bound request outstanding", s);
          errors++;
        end
        if (stale_request[s]) begin
          stale_request[s] = 1'b0;
        end else begin
          if (b % 4 != s || b >= BOUNDS || !bound_enabled(b) || (b <= last_request[s] && b != lowest_bound(s))) begin
            $error("slice %0d: unexpected bound request %0d", s, b);
            errors++;
          end
          last_request[s] = b;
        end
        case (env_mode)
          MODE_FAST: latency = LATENCY;
          MODE_SLOW: latency = random_range(1, SLOW_LATENCY);
          default: latency = 2;
        endcase
        server_index[s][server_tail[s] % 8] = b;
        server_time[s][server_tail[s] % 8] = cycle + latency;
        if (server_tail[s] != server_head[s] && server_time[s][(server_tail[s] - 1) % 8] > cycle + latency) begin
          server_time[s][server_tail[s] % 8] = server_time[s][(server_tail[s] - 1) % 8];
        end
        server_tail[s]++;
      end

      // Rebuilt bound held until taken
      if (hold_valid[s] && (cbo_valid[s] !== 1'b1 || cbo_index[s] !== hold_index[s] || cbo_code[s] !== hold_code[s] ||
          cbo_length[s] !== hold_length[s] || cbo_cut[s] !== hold_cut[s])) begin
        $error("slice %0d: rebuilt bound changed before it was taken", s);
        errors++;
      end
      hold_valid[s] = cbo_valid[s] && !cbo_ready[s];
      hold_index[s] = cbo_index[s];
      hold_code[s] = cbo_code[s];
      hold_length[s] = cbo_length[s];
      hold_cut[s] = cbo_cut[s];

      // Rebuilt bound against the model
      if (cbo_valid[s] === 1'b1 && cbo_ready[s]) begin
        int b;
        logic [63:0] code;
        int length;
        logic cut;
        int searches;
        logic error;
        int last_entry;
        b = int'(cbo_index[s]);
        last_cbo_cycle = cycle;
        if (b % 4 != s || b >= BOUNDS || !bound_enabled(b) || seen[s][b]) begin
          $error("slice %0d: unexpected rebuilt bound %0d", s, b);
          errors++;
        end else begin
          seen[s][b] = 1'b1;
          model_bound(slot, b, code, length, cut, searches, error, last_entry);
          model_searches[s] += searches;
          model_bad[s] |= error;
          total_bounds++;
          total_searches += searches;
          total_cut += int'(cut);
          total_errors += int'(error);
          if (last_entry >= 510) begin
            stale_hits++;
          end
          if (cbo_code[s] !== code || cbo_length[s] !== 7'(length) || cbo_cut[s] !== cut) begin
            $error("slice %0d chunk %0d bound %0d: got %h/%0d/%0d, expected %h/%0d/%0d", s, rebuild, b,
                   cbo_code[s], cbo_length[s], cbo_cut[s], code, length, cut);
            errors++;
          end
        end
      end

      // Rebuild done
      if (sts_rebuild_done[s] === 1'b1 && !last_done[s]) begin
        int expected_bounds;
        int budget;
        int margin;
        expected_bounds = 0;
        for (int b = s; b < BOUNDS; b += 4) begin
          if (bound_enabled(b)) begin
            expected_bounds++;
            if (!seen[s][b]) begin
              $error("slice %0d chunk %0d: bound %0d not rebuilt", s, rebuild, b);
              errors++;
            end
          end
        end
        if (!start_visible[s]) begin
          hidden_starts++;
          check_start(s, rebuild, cycle - int'(sts_rebuild_cycles[s]));
        end else if (int'(sts_rebuild_cycles[s]) != cycle - start_cycle[s]) begin
          $error("slice %0d chunk %0d: rebuild_cycles %0d, measured %0d", s, rebuild, sts_rebuild_cycles[s], cycle - start_cycle[s]);
          errors++;
        end
        if (expected_bounds == 0) begin
          no_bound_rebuilds++;
          if (sts_rebuild_cycles[s] !== 16'd1) begin
            $error("slice %0d: empty rebuild took %0d cycles", s, sts_rebuild_cycles[s]);
            errors++;
          end
        end
        if (sts_rebuild_chunk[s] !== entry_chunk[slot]) begin
          $error("slice %0d: done for chunk %0d, expected %0d", s, sts_rebuild_chunk[s], entry_chunk[slot]);
          errors++;
        end
        if (int'(sts_rebuild_searches[s]) != model_searches[s]) begin
          $error("slice %0d chunk %0d: rebuild_searches %0d, model %0d", s, rebuild, sts_rebuild_searches[s], model_searches[s]);
          errors++;
        end
        if (sts_rebuild_bad[s] !== model_bad[s]) begin
          $error("slice %0d chunk %0d: bad %0d, model %0d", s, rebuild, sts_rebuild_bad[s], model_bad[s]);
          errors++;
        end

        // Budget of every rebuild. A configuration loaded twice within a few
        // cycles leaves the dropped requests in the server and cannot come
        // from the top, where a pass lasts at least a page, so the first
        // rebuild after it is only measured.
        budget = 20 * model_searches[s] + 8;
        margin = budget - int'(sts_rebuild_cycles[s]);
        if (expected_bounds > 0 && start_reloaded[s]) begin
          reloaded_rebuilds++;
          if (margin < reloaded_margin) begin
            reloaded_margin = margin;
          end
        end else if (expected_bounds > 0) begin
          checked_budget++;
          mode_rebuilds[start_mode[s]]++;
          if (margin < mode_margin[start_mode[s]]) begin
            mode_margin[start_mode[s]] = margin;
          end
          if (start_first[s]) begin
            first_rebuilds++;
            if (margin < first_margin) begin
              first_margin = margin;
            end
          end
        end
        if (margin < 0 && !start_reloaded[s]) begin
          string mode_name;
          mode_name = (start_mode[s] == MODE_FAST) ? "fast" : (start_mode[s] == MODE_SLOW) ? "slow" : "shared";
          $error("slice %0d chunk %0d: %0d cycles for %0d searches, budget %0d (%s server, first chunk of a pass %0d)", s, rebuild,
                 sts_rebuild_cycles[s], model_searches[s], budget, mode_name, start_first[s]);
          errors++;
        end
        done_count[s]++;
        in_rebuild[s] = 1'b0;
        load_low[s] = 1'b0;
        start_visible[s] = 1'b0;
        late_reported[s] = 1'b0;
        model_searches[s] = 0;
        model_bad[s] = 1'b0;
        for (int b = 0; b < BOUNDS; b++) begin
          seen[s][b] = 1'b0;
        end
      end
      last_done[s] = (sts_rebuild_done[s] === 1'b1);
      last_chunk[s] = sts_rebuild_chunk[s];
      last_bad[s] = sts_rebuild_bad[s];
      last_cycles[s] = sts_rebuild_cycles[s];
      last_searches[s] = sts_rebuild_searches[s];

      // Nothing may leave while the slice is not rebuilding
      if (!in_rebuild[s] && cbo_valid[s] === 1'b1) begin
        $error("slice %0d: traffic outside a rebuild", s);
        errors++;
      end
    end
    stale_mark = 1'b0;
    stale_count = 1'b0;
    if (load_age < (1 << 20)) begin
      load_age++;
    end
  endtask

  // Start of a rebuild, seen at the pins or found from its cycle count: after
  // the marker and the table, and at most four cycles after the later of them
  // (table beat register, table complete, start)
  task automatic check_start(input int s, input int rebuild, input int at);
    int slot;
    int ready_cycle;
    slot = rebuild % 2;
    if (!start_allowed[s]) begin
      $error("slice %0d: rebuild %0d started before the chunk marker", s, rebuild);
      errors++;
    end
    if (at <= table_last_cycle[slot]) begin
      $error("slice %0d: rebuild %0d started before its table was complete", s, rebuild);
      errors++;
    end
    ready_cycle = (table_last_cycle[slot] > marker_cycle) ? table_last_cycle[slot] : marker_cycle;
    if (marker_cycle > table_last_cycle[slot]) begin
      gated_starts++;
    end
    if (at - ready_cycle > 4) begin
      $error("slice %0d: rebuild %0d started %0d cycles after its table and marker", s, rebuild, at - ready_cycle);
      errors++;
    end
    if (at - ready_cycle > worst_start) begin
      worst_start = at - ready_cycle;
    end
    start_allowed[s] = 1'b0;
  endtask

  task automatic finish_run();
    int sizes;
    sizes = 0;
    for (int n = 0; n <= 512; n++) begin
      sizes += int'(table_sizes_seen[n] != 0);
    end
    $display("rf_rebuild_tb: PREDICATES %0d, %0d passes, %0d bounds, %0d searches, %0d cut, %0d table errors",
             PREDICATES, passes, total_bounds, total_searches, total_cut, total_errors);
    $display("rf_rebuild_tb: %0d table sizes (512: %0d, 511: %0d, 510: %0d, 256: %0d, 1: %0d), %0d empty rebuilds, %0d long marker waits, %0d bounds at entries 510 or 511",
             sizes, table_sizes_seen[512], table_sizes_seen[511], table_sizes_seen[510], table_sizes_seen[256],
             table_sizes_seen[1], no_bound_rebuilds, long_waits, stale_hits);
    $display("rf_rebuild_tb: %0d rebuilds held to 20 S + 8, least margin fast %0d (%0d), slow %0d (%0d), shared %0d (%0d), first of a pass %0d (%0d)",
             checked_budget, mode_margin[MODE_FAST], mode_rebuilds[MODE_FAST], mode_margin[MODE_SLOW], mode_rebuilds[MODE_SLOW],
             mode_margin[MODE_SHARED], mode_rebuilds[MODE_SHARED], first_margin, first_rebuilds);
    $display("rf_rebuild_tb: latest start %0d cycles after table and marker, %0d configurations loaded twice, %0d requests in flight at a configuration change",
             worst_start, reloads, dropped_requests);
    $display("rf_rebuild_tb: %0d rebuilds after a configuration loaded twice, not held to the budget, least margin %0d",
             reloaded_rebuilds, reloaded_margin);
    $display("rf_rebuild_tb: %0d table beats during the previous table's rebuild, %0d rebuilds that waited for their marker",
             overlap_beats, gated_starts);
    $display("rf_rebuild_tb: %0d passes with the configuration before, %0d first chunks numbered as the chunk before, %0d done falls at a configuration load, %0d starts found from the count",
             same_passes, repeated_chunks, load_falls, hidden_starts);
    if (errors == 0 && total_bounds > 0 && checked_budget > 0) begin
      $display("rf_rebuild_tb: 1 passed, 0 failed");
    end else begin
      $display("rf_rebuild_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("rf_rebuild_tb failed");
    end
    $finish;
  endtask

endmodule
