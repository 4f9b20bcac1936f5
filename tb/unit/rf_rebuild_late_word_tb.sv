// Rebuild unit bench with small tables and a bound server that holds back each bound's word 2
module rf_rebuild_late_word_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int PREDICATES = 8;
  parameter int CHUNKS = 400;
  parameter int SEED = 7;

  localparam int BOUNDS = 2 * PREDICATES;
  localparam int SLICES = 4;
  localparam int MAX_BEATS = 300;
  localparam int MAX_DELAY = 30;
  localparam int NEVER = 1 << 30;
  localparam int STOPPED_CYCLES = 20000;

  // Table sizes, one for each pass in turn. Two entries come up three
  // times, because only a search of one probe can end before a word 2 that
  // is one or two cycles late, and a one-entry table has no probe.
  localparam int SIZES = 18;
  localparam int SIZE_LIST [SIZES] = '{1, 2, 3, 4, 2, 5, 6, 7, 8, 2, 9, 12, 16, 17, 24, 40, 257, 512};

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

  // Searches that have ended and wait for word 2, seen in each context
  logic       wait_first [SLICES][2];
  logic       wait_accept [SLICES][2];
  logic [5:0] wait_index [SLICES][2];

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

    // The first waiting turn of a search holds its last compare in accept
    for (genvar c = 0; c < 2; c++) begin : g_context
      logic waited = 1'b0;
      logic waiting;

      assign waiting = u_dut.u_rebuilder.g_context[c].u_context.turn &&
                       u_dut.u_rebuilder.g_context[c].u_context.at_finish &&
                       u_dut.u_rebuilder.g_context[c].u_context.current_words != 3'b111;
      assign wait_first[s][c] = waiting && !waited;
      assign wait_accept[s][c] = u_dut.u_rebuilder.g_context[c].u_context.accept;
      assign wait_index[s][c] = u_dut.u_rebuilder.g_context[c].u_context.current_index;

      always @(posedge clk) begin
        if (u_dut.u_rebuilder.g_context[c].u_context.turn) begin
          waited <= waiting;
        end
      end
    end
  end

  // Bench random numbers, the same in every simulator
  logic [31:0] random_state = 32'(SEED) * 32'h9e3779b9 + 32'h1234567;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Table of the chunk being rebuilt
  logic [127:0] entry [512];
  int           entry_count;
  logic [7:0]   entry_chunk;
  logic [95:0]  pass_key [512];
  logic [255:0] tx_data [MAX_BEATS];
  logic [8:0]   tx_index [MAX_BEATS];
  logic [1:0]   tx_mask [MAX_BEATS];
  int           send_beats;
  int           send_beat;

  // Bound memory and configuration of the pass
  logic [7:0]            bound_byte [BOUNDS][24];
  logic [PREDICATES-1:0] prep_enable;
  logic [4:0]            prep_low [PREDICATES];
  logic [4:0]            prep_high [PREDICATES];

  // Bound servers. Word 0 leaves after the request's latency and not before
  // serve_from, word 1 follows it, and word 2 comes delay cycles after the
  // cycle that follows word 1. A third of the delays are up to 4 cycles,
  // which only the shortest searches can meet.
  int queue_index [SLICES][4];
  int queue_time [SLICES][4];
  int queue_head [SLICES];
  int queue_tail [SLICES];
  int server_word [SLICES];
  int word_time [SLICES];
  int serve_from [SLICES];
  int bound_delay [SLICES][BOUNDS];

  // Bench control
  localparam int STEP_CONFIG = 0;
  localparam int STEP_HOLD = 1;
  localparam int STEP_TABLE = 2;
  localparam int STEP_REBUILD = 3;
  localparam int STEP_MARKER = 4;

  int   cycle;
  int   errors;
  int   step;
  int   config_part;
  int   hold;
  int   chunks_sent;
  int   chunks_in_pass;
  int   passes;
  int   size_index;
  logic gated;
  int   last_cbo_cycle;
  int   rebuild_cycle;

  // Slice monitors
  int   rises [SLICES];
  logic last_done [SLICES];
  logic seen [SLICES][BOUNDS];
  int   model_searches [SLICES];
  logic model_bad [SLICES];

  // Figures
  int total_bounds;
  int total_searches;
  int total_cut;
  int total_errors;
  int served_delay [MAX_DELAY + 1];
  int waits;
  int exposed_waits;
  int exposed_by_delay [MAX_DELAY + 1];
  int exposed_by_size [SIZES];
  int exposed_long;
  int exposed_short;
  int long_delays;

  function automatic int bound_length(input int b);
    return (b % 2 == 0) ? int'(cfg_low_length[5 * (b / 2) +: 5]) : int'(cfg_high_length[5 * (b / 2) +: 5]);
  endfunction

  // Reference encoder: a binary search for the last entry whose key is at
  // most the 12-byte window, entry 0 taking every smaller window
  function automatic int search(input logic [95:0] window);
    int low;
    int high;
    int middle;
    low = 0;
    high = entry_count - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (entry[middle][95:0] <= window) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  function automatic void encode_bound(input int b, output logic [63:0] code, output int length, output logic cut,
                                       output int searches, output logic error);
    int bytes;
    int position;
    logic [95:0] window;
    logic [127:0] found;
    logic [15:0] found_code;
    int found_length;
    int consumed;
    bytes = bound_length(b);
    position = 0;
    code = 64'd0;
    length = 0;
    cut = 1'b0;
    searches = 0;
    error = 1'b0;
    while (position < bytes && length < 64) begin
      window = 96'd0;
      for (int k = 0; k < 12; k++) begin
        window = {window[87:0], (position + k < bytes) ? bound_byte[b][position + k] : 8'h00};
      end
      found = entry[search(window)];
      searches++;
      found_code = found[111:96];
      found_length = int'(found[116:112]);
      consumed = int'(found[123:120]);
      if (consumed == 0 || found_length == 0 || found_length > 16) begin
        error = 1'b1;
        return;
      end
      if (length + found_length > 64) begin
        for (int k = 0; length < 64; k++) begin
          code[63 - length] = found_code[15 - k];
          length++;
        end
        cut = 1'b1;
        return;
      end
      for (int k = 0; k < found_length; k++) begin
        code[63 - length] = found_code[15 - k];
        length++;
      end
      position += consumed;
    end
    cut = (length == 64) && (position < bytes);
  endfunction

  // Keys of a pass, spread over the whole key range of its table size
  function automatic void make_keys(input int count);
    int shift;
    logic [95:0] key;
    logic [95:0] spacing;
    shift = 1;
    while ((1 << shift) < 2 * count) begin
      shift++;
    end
    key = 96'd0;
    for (int i = 0; i < 512; i++) begin
      if (i > 0) begin
        // One call a statement, because simulators differ in the order
        // they evaluate the operands of a concatenation
        for (int k = 0; k < 3; k++) begin
          spacing[32 * k +: 32] = random_word();
        end
        key = key + (spacing >> shift) + 96'd1;
      end
      pass_key[i] = key;
    end
  endfunction

  // Bound lengths of 1 to 8 and 9 to 24 bytes, the edges often
  function automatic logic [4:0] random_length();
    case (random_word() % 6)
      0: return 5'(random_range(1, 8));
      1: begin
        case (random_word() % 6)
          0: return 5'd1;
          1: return 5'd8;
          2: return 5'd9;
          3: return 5'd12;
          4: return 5'd17;
          default: return 5'd24;
        endcase
      end
      2, 3: return 5'(random_range(9, 16));
      default: return 5'(random_range(17, 24));
    endcase
  endfunction

  // Configuration and bound memory of a new pass. Half the passes give a
  // slice one or two bounds, which go straight to its contexts and start
  // their searches without word 2. Most first windows lie on or next to a
  // key of the table, so the last probe of a search often accepts.
  function automatic void make_pass(input int count);
    make_keys(count);
    for (int p = 0; p < PREDICATES; p++) begin
      case (passes % 4)
        0: prep_enable[p] = 1'b1;
        1: prep_enable[p] = (p < 2);
        2: prep_enable[p] = (p < 4);
        default: prep_enable[p] = (random_word() % 3 != 0);
      endcase
      prep_low[p] = random_length();
      prep_high[p] = random_length();
    end
    for (int b = 0; b < BOUNDS; b++) begin
      int target;
      int kind;
      for (int k = 0; k < 24; k++) begin
        bound_byte[b][k] = 8'(random_word());
      end
      target = random_range(0, count - 1);
      kind = int'(random_word() % 8);
      if (kind <= 4) begin
        for (int k = 0; k < 12; k++) begin
          bound_byte[b][k] = pass_key[target][95 - 8 * k -: 8];
        end
        if (kind == 3) begin
          bound_byte[b][11] = bound_byte[b][11] - 8'd1;
        end else if (kind == 4) begin
          bound_byte[b][11] = bound_byte[b][11] + 8'd1;
        end
      end else if (kind == 5) begin
        for (int k = 0; k < 24; k++) begin
          bound_byte[b][k] = 8'hff;
        end
      end else if (kind == 6) begin
        for (int k = 0; k < 24; k++) begin
          bound_byte[b][k] = 8'h00;
        end
      end
    end
    passes++;
  endfunction

  // Table of the next chunk on the pass's keys, in pages of up to 255
  // entries, a header beat with entry 0 in its high half and then two
  // entries a beat. One table in six has bad entries.
  function automatic void make_table(input int count);
    logic with_errors;
    int beats;
    int first;
    int page_entries;
    with_errors = (random_word() % 6 == 0);
    entry_count = count;
    entry_chunk = 8'(3 + 11 * chunks_sent);
    for (int i = 0; i < count; i++) begin
      logic [15:0] code;
      int code_length;
      int consumed;
      code_length = random_range(1, 16);
      consumed = (random_word() % 5 < 3) ? random_range(1, 3) : random_range(4, 12);
      code = 16'(random_word());
      if (random_word() % 2 == 0) begin
        code = code & ~(16'hffff >> code_length);
      end
      if (with_errors && random_word() % 8 == 0) begin
        case (random_word() % 3)
          0: consumed = 0;
          1: code_length = 0;
          default: code_length = random_range(17, 31);
        endcase
      end
      entry[i] = {4'd0, 4'(consumed), 3'd0, 5'(code_length), code, pass_key[i]};
    end

    beats = 0;
    first = 0;
    while (first < count) begin
      page_entries = (count - first > 255) ? 255 : count - first;
      for (int b = 0; 2 * b - 1 < page_entries; b++) begin
        logic [1:0] mask;
        logic [255:0] data;
        mask = 2'b00;
        for (int k = 0; k < 8; k++) begin
          data[32 * k +: 32] = random_word();
        end
        for (int h = 0; h < 2; h++) begin
          int n;
          n = 2 * b - 1 + h;
          if (n >= 0 && n < page_entries) begin
            mask[h] = 1'b1;
            data[128 * h +: 128] = entry[first + n];
          end
        end
        tx_data[beats] = data;
        tx_index[beats] = 9'(first + 2 * b - 1);
        tx_mask[beats] = mask;
        beats++;
      end
      first += page_entries;
    end
    send_beats = beats;
  endfunction

  // Start of the run
  initial begin
    cycle = 0;
    errors = 0;
    step = STEP_CONFIG;
    config_part = 0;
    hold = 0;
    chunks_sent = 0;
    chunks_in_pass = 0;
    passes = 0;
    size_index = 0;
    gated = 1'b1;
    last_cbo_cycle = 0;
    rebuild_cycle = 0;
    total_bounds = 0;
    total_searches = 0;
    total_cut = 0;
    total_errors = 0;
    waits = 0;
    exposed_waits = 0;
    exposed_long = 0;
    exposed_short = 0;
    long_delays = 0;
    for (int d = 0; d <= MAX_DELAY; d++) begin
      served_delay[d] = 0;
      exposed_by_delay[d] = 0;
    end
    for (int n = 0; n < SIZES; n++) begin
      exposed_by_size[n] = 0;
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
    for (int s = 0; s < SLICES; s++) begin
      bnd_req_ready[s] = 1'b0;
      bnd_rsp_valid[s] = 1'b0;
      bnd_rsp_word[s] = 2'd0;
      bnd_rsp_data[s] = 64'd0;
      cbo_ready[s] = 1'b0;
      queue_head[s] = 0;
      queue_tail[s] = 0;
      server_word[s] = 0;
      word_time[s] = 0;
      serve_from[s] = NEVER;
      rises[s] = 0;
      last_done[s] = 1'b0;
      model_searches[s] = 0;
      model_bad[s] = 1'b0;
      for (int b = 0; b < BOUNDS; b++) begin
        seen[s][b] = 1'b0;
        bound_delay[s][b] = 0;
      end
    end
  end

  // Cycle by cycle
  always @(posedge clk) begin
    cycle++;
    if (cycle < 16) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      if (cycle > 20) begin
        monitor_slices();
        drive_control();
        drive_servers();
      end
    end
  end

  // Configuration, table, rebuild and marker of each chunk in turn. A pass
  // has one or two chunks with tables of one size.
  task automatic drive_control();
    tbl_valid <= 1'b0;
    tbl_start <= 1'b0;
    cfg_load <= 1'b0;
    marker <= 1'b0;
    case (step)
      STEP_CONFIG: begin
        if (chunks_in_pass == 0) begin
          config_part++;
          cfg_load <= 1'b1;
          if (config_part == 1) begin
            make_pass(SIZE_LIST[size_index]);
            cfg_enable <= prep_enable;
          end else if (config_part == 2) begin
            for (int p = 0; p < PREDICATES; p++) begin
              cfg_low_length[5 * p +: 5] <= prep_low[p];
            end
          end else begin
            for (int p = 0; p < PREDICATES; p++) begin
              cfg_high_length[5 * p +: 5] <= prep_high[p];
            end
            config_part = 0;
            chunks_in_pass = random_range(1, 2);
            step = STEP_HOLD;
            hold = random_range(0, 6);
          end
        end else begin
          step = STEP_HOLD;
          hold = random_range(0, 6);
        end
      end
      STEP_HOLD: begin
        if (hold > 0) begin
          hold--;
        end else begin
          make_table(SIZE_LIST[size_index]);
          send_beat = 0;
          step = STEP_TABLE;
        end
      end
      STEP_TABLE: begin
        if (send_beat == 0 || random_word() % 8 != 0) begin
          tbl_valid <= 1'b1;
          tbl_start <= (send_beat == 0);
          tbl_chunk <= entry_chunk;
          tbl_count <= 10'(entry_count);
          tbl_index <= tx_index[send_beat];
          tbl_mask <= tx_mask[send_beat];
          tbl_data <= tx_data[send_beat];
          send_beat++;
          if (send_beat == send_beats) begin
            // Words held back for this rebuild leave from a few cycles
            // after its table is in, so its first searches end before
            // their word 2. Three chunks in four are held back.
            for (int s = 0; s < SLICES; s++) begin
              if (gated) begin
                serve_from[s] = cycle + random_range(0, 8);
              end
            end
            gated = (random_word() % 4 != 0);
            chunks_sent++;
            rebuild_cycle = cycle;
            step = STEP_REBUILD;
          end
        end
      end
      STEP_REBUILD: begin
        int finished;
        finished = 0;
        for (int s = 0; s < SLICES; s++) begin
          finished += int'(rises[s] == chunks_sent);
        end
        if (finished == SLICES) begin
          hold = random_range(0, 4);
          step = STEP_MARKER;
        end else if (cycle - rebuild_cycle > STOPPED_CYCLES) begin
          $display("REBUILD LATE FAIL cycle %0d: chunk %0d not rebuilt by every slice within %0d cycles of its table",
                   cycle, chunks_sent - 1, STOPPED_CYCLES);
          errors++;
          finish_run();
        end
      end
      default: begin
        if (hold > 0) begin
          hold--;
        end else if (cycle >= last_cbo_cycle + 6) begin
          marker <= 1'b1;
          chunks_in_pass--;
          if (chunks_in_pass == 0) begin
            size_index = (size_index + 1) % SIZES;
          end
          if (chunks_sent == CHUNKS) begin
            finish_run();
          end
          step = STEP_CONFIG;
        end
      end
    endcase
  endtask

  // Bound servers and the rebuilt-bound sink
  task automatic drive_servers();
    for (int s = 0; s < SLICES; s++) begin
      int b;
      logic due;
      bnd_rsp_valid[s] <= 1'b0;
      bnd_req_ready[s] <= (random_word() % 5 != 0);
      cbo_ready[s] <= (random_word() % 4 != 0);
      if (queue_head[s] != queue_tail[s]) begin
        b = queue_index[s][queue_head[s] % 4];
        if (server_word[s] == 0) begin
          due = cycle >= queue_time[s][queue_head[s] % 4] && cycle >= serve_from[s];
        end else begin
          due = cycle >= word_time[s];
        end
        if (due) begin
          bnd_rsp_valid[s] <= 1'b1;
          bnd_rsp_word[s] <= 2'(server_word[s]);
          for (int k = 0; k < 8; k++) begin
            bnd_rsp_data[s][63 - 8 * k -: 8] <= bound_byte[b][8 * server_word[s] + k];
          end
          case (server_word[s])
            0: begin
              word_time[s] = cycle + 1 + ((random_word() % 4 == 0) ? random_range(1, 3) : 0);
              server_word[s] = 1;
            end
            1: begin
              bound_delay[s][b] = (random_word() % 3 == 0) ? random_range(0, 4) : random_range(0, MAX_DELAY);
              served_delay[bound_delay[s][b]]++;
              word_time[s] = cycle + 1 + bound_delay[s][b];
              server_word[s] = 2;
            end
            default: begin
              server_word[s] = 0;
              queue_head[s]++;
            end
          endcase
        end
      end
    end
  endtask

  // Checks at every slice's pins
  task automatic monitor_slices();
    for (int s = 0; s < SLICES; s++) begin
      // Request accepted, its word 0 due one to six cycles later
      if (bnd_req_valid[s] === 1'b1 && bnd_req_ready[s]) begin
        if (queue_tail[s] - queue_head[s] >= 2 || int'(bnd_req_index[s]) % 4 != s || int'(bnd_req_index[s]) >= BOUNDS) begin
          $display("REBUILD LATE FAIL slice %0d cycle %0d: bound request %0d with %0d outstanding", s, cycle,
                   bnd_req_index[s], queue_tail[s] - queue_head[s]);
          errors++;
        end
        queue_index[s][queue_tail[s] % 4] = int'(bnd_req_index[s]) % BOUNDS;
        queue_time[s][queue_tail[s] % 4] = cycle + random_range(1, 6);
        queue_tail[s]++;
      end

      // Searches that wait for word 2
      for (int c = 0; c < 2; c++) begin
        if (wait_first[s][c]) begin
          int b;
          b = int'(wait_index[s][c]) % BOUNDS;
          waits++;
          if (wait_accept[s][c]) begin
            exposed_waits++;
            exposed_by_delay[bound_delay[s][b]]++;
            exposed_by_size[size_index]++;
            if (bound_length(b) > 8) begin
              exposed_long++;
            end else begin
              exposed_short++;
            end
          end
        end
      end

      // Rebuilt bound against the reference encoder
      if (cbo_valid[s] === 1'b1 && rises[s] >= chunks_sent) begin
        $display("REBUILD LATE FAIL slice %0d cycle %0d: rebuilt bound %0d outside a rebuild", s, cycle, cbo_index[s]);
        errors++;
      end
      if (cbo_valid[s] === 1'b1 && cbo_ready[s]) begin
        int b;
        logic [63:0] code;
        int length;
        logic cut;
        int searches;
        logic error;
        b = int'(cbo_index[s]);
        last_cbo_cycle = cycle;
        if (b % 4 != s || b >= BOUNDS || !cfg_enable[b / 2] || seen[s][b]) begin
          $display("REBUILD LATE FAIL slice %0d cycle %0d: unexpected rebuilt bound %0d", s, cycle, b);
          errors++;
        end else begin
          seen[s][b] = 1'b1;
          encode_bound(b, code, length, cut, searches, error);
          model_searches[s] += searches;
          model_bad[s] |= error;
          total_bounds++;
          total_searches += searches;
          total_cut += int'(cut);
          total_errors += int'(error);
          if (bound_delay[s][b] > 2 * 9) begin
            long_delays++;
          end
          if (cbo_code[s] !== code || cbo_length[s] !== 7'(length) || cbo_cut[s] !== cut) begin
            $display("REBUILD LATE FAIL slice %0d chunk %0d bound %0d (%0d bytes, table of %0d, word 2 delay %0d): got %h/%0d/%0d, expected %h/%0d/%0d",
                     s, chunks_sent - 1, b, bound_length(b), entry_count, bound_delay[s][b],
                     cbo_code[s], cbo_length[s], cbo_cut[s], code, length, cut);
            errors++;
          end
        end
      end

      // Rebuild done: every enabled bound out, with the counts of the model
      if (sts_rebuild_done[s] === 1'b1 && !last_done[s]) begin
        for (int b = s; b < BOUNDS; b += 4) begin
          if (cfg_enable[b / 2] && !seen[s][b]) begin
            $display("REBUILD LATE FAIL slice %0d chunk %0d: bound %0d not rebuilt", s, chunks_sent - 1, b);
            errors++;
          end
          seen[s][b] = 1'b0;
        end
        if (sts_rebuild_chunk[s] !== entry_chunk || int'(sts_rebuild_searches[s]) != model_searches[s] ||
            sts_rebuild_bad[s] !== model_bad[s]) begin
          $display("REBUILD LATE FAIL slice %0d chunk %0d: done with chunk %0d, %0d searches, bad %0d, expected %0d, %0d, %0d",
                   s, chunks_sent - 1, sts_rebuild_chunk[s], sts_rebuild_searches[s], sts_rebuild_bad[s],
                   entry_chunk, model_searches[s], model_bad[s]);
          errors++;
        end
        model_searches[s] = 0;
        model_bad[s] = 1'b0;
        rises[s]++;
        // Bounds fetched for the next chunk wait for its table
        serve_from[s] = gated ? NEVER : 0;
      end
      last_done[s] = (sts_rebuild_done[s] === 1'b1);
    end
  endtask

  // Every waiting case must have been met, or the run proves nothing
  task automatic finish_run();
    int missing;
    int least;
    int least_delay;
    missing = 0;
    least = NEVER;
    least_delay = 0;
    for (int d = 1; d <= MAX_DELAY; d++) begin
      if (exposed_by_delay[d] < least) begin
        least = exposed_by_delay[d];
        least_delay = d;
      end
      if (exposed_by_delay[d] == 0) begin
        $display("rf_rebuild_late_word_tb: no waiting search after an accepted probe with word 2 delayed %0d cycles", d);
        missing++;
      end
    end
    for (int n = 1; n < SIZES; n++) begin
      if (exposed_by_size[n] == 0) begin
        $display("rf_rebuild_late_word_tb: no waiting search after an accepted probe in a table of %0d", SIZE_LIST[n]);
        missing++;
      end
    end
    missing += int'(exposed_long == 0) + int'(exposed_short == 0) + int'(served_delay[0] == 0);
    $display("rf_rebuild_late_word_tb: %0d chunks, %0d bounds, %0d searches, %0d cut, %0d table errors, %0d bounds with word 2 over 18 cycles late",
             chunks_sent, total_bounds, total_searches, total_cut, total_errors, long_delays);
    $display("rf_rebuild_late_word_tb: %0d searches waited for word 2, %0d after an accepted last probe (%0d of bounds over 8 bytes, %0d up to 8, least %0d at a delay of %0d)",
             waits, exposed_waits, exposed_long, exposed_short, least, least_delay);
    if (missing != 0) begin
      $display("REBUILD LATE FAIL: %0d delays, table sizes or bound classes without a search that waited after an accepted probe", missing);
      errors++;
    end
    if (errors == 0) begin
      $display("REBUILD LATE WORD PASS, %0d rebuilt bounds checked in %0d cycles", total_bounds, cycle);
    end else begin
      $display("REBUILD LATE WORD FAIL: %0d errors", errors);
      $error("rf_rebuild_late_word_tb failed");
    end
    $finish;
  endtask

endmodule
