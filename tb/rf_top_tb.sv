// Self-checking testbench of rf_top, driven by the case files in tests/cases
`timescale 1ns/1ps

module rf_top_tb;

  // Case file sizes
  localparam int IN_DEPTH = 8192;
  localparam int OUT_DEPTH = 4096;
  localparam int SCRIPT_DEPTH = 1024;
  localparam int FIGURE_DEPTH = 1024;
  localparam int REBUILD_DEPTH = 64;
  localparam int PAGE_DEPTH = 256;

  // Register map
  localparam logic [8:0] ADDR_PREDICATE = 9'h100;
  localparam logic [8:0] ADDR_COMMIT = 9'h140;
  localparam logic [8:0] ADDR_STATUS = 9'h141;
  localparam logic [8:0] ADDR_ERRORS = 9'h142;
  localparam logic [8:0] ADDR_REBUILD = 9'h148;
  localparam logic [8:0] ADDR_WORST = 9'h150;
  localparam logic [8:0] ADDR_SPARE_WORD = 9'h07F;

  // Register script operations
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_WRITE_REFUSED = 2;
  localparam int OP_READ = 3;
  localparam int OP_COMMIT = 4;
  localparam int OP_WAIT_IDLE = 5;
  localparam int OP_WAIT_OUT = 6;
  localparam int OP_OUT_READY = 7;
  localparam int OP_POLL = 8;
  localparam int OP_DELAY = 9;
  localparam int OP_CHECK_WORST = 11;
  localparam int OP_CORE_RESET = 12;
  localparam int OP_MARK = 13;
  localparam int OP_REBUILD_SYNC = 14;
  localparam int OP_CONFIG_BEGIN = 15;
  localparam int OP_CONFIG_END = 16;
  localparam int OP_RELEASE = 17;
  localparam int OP_OFFER_NEXT = 18;

  // Figure records
  localparam int FIG_REBUILD = 1;
  localparam int FIG_SEGMENT_IN = 2;
  localparam int FIG_SEGMENT_OUT = 3;
  localparam int FIG_PAGE = 4;
  localparam int FIG_COUNTS = 5;

  // Resets: minimum lengths, and the edges that a synchronized reset takes to act
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int RESET_ACT_EDGES = 5;
  localparam int RELEASE_QUIET_EDGES = 3;
  localparam int CSR_ANSWER_CYCLES = 8;
  localparam real REG_PERIOD_NS = 5.0;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready;
  logic         csr_req;
  logic         csr_we;
  logic [8:0]   csr_addr;
  logic [63:0]  csr_wdata;
  logic         csr_ack;
  logic         csr_err;
  logic [63:0]  csr_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  rf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_err   (csr_err),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case data
  logic [271:0] ingress_mem [IN_DEPTH];
  logic [127:0] egress_mem [OUT_DEPTH];
  logic [191:0] script_mem [SCRIPT_DEPTH];
  logic [63:0]  figure_mem [FIGURE_DEPTH];

  string test_name;
  real   clk_period_ns;
  int    in_total;
  int    out_total;
  int    script_total;
  int    figure_total;

  // Segments (one pass each)
  int segment_in_first [16];
  int segment_in_count [16];
  int segment_out_first [16];
  int segment_out_count [16];
  int segment_total;

  // Rebuild expectations, per slice in table order
  int rebuild_chunk [4][REBUILD_DEPTH];
  int rebuild_searches [4][REBUILD_DEPTH];
  int rebuild_segment [4][REBUILD_DEPTH];
  int rebuild_total [4];
  int rebuild_next [4];
  int rebuild_seen [4];
  int rebuild_checked;
  int rebuild_missed;
  int rebuild_margin [4];
  bit rebuild_tracking;
  bit polling;
  int least_margin;
  bit margin_seen;

  // Data pages in egress order
  int page_segment [PAGE_DEPTH];
  int page_chunk [PAGE_DEPTH];
  int page_rows [PAGE_DEPTH];
  int page_total;
  longint page_first_cycle [PAGE_DEPTH];
  longint page_end_cycle [PAGE_DEPTH];

  // Clocks
  longint cycle;
  bit     clocks_running;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    wait (clocks_running);
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #1.37;
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Failure
  bit failed;

  task automatic fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", test_name, reason, cycle, $realtime);
    $finish;
  endtask

  // Reset edge counters
  int  core_low_edges;
  int  core_high_edges;
  bit  core_was_reset;
  int  reg_low_edges;
  int  reg_high_edges;
  bit  reg_was_reset;
  logic csr_ack_last;

  // Reset edge counts and port monitors: no handshake while the logic behind a
  // port is in reset. A synchronized reset acts at the fifth edge that samples
  // the pin low, so a handshake is allowed up to the fourth.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= RESET_ACT_EDGES) begin
        core_was_reset = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
    end
    if (core_was_reset) begin
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        fail("in_ready or out_valid unknown after reset");
      end
      if (core_quiet() && in_ready !== 1'b0) begin
        fail($sformatf("in_ready high at a resetting edge or within %0d cycles after reset (edge %0d low, %0d high)",
                       RELEASE_QUIET_EDGES, core_low_edges, core_high_edges));
      end
      if (core_quiet() && out_valid !== 1'b0) begin
        fail($sformatf("out_valid high at a resetting edge or within %0d cycles after reset (edge %0d low, %0d high)",
                       RELEASE_QUIET_EDGES, core_low_edges, core_high_edges));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_low_edges = reg_low_edges + 1;
      reg_high_edges = 0;
      if (reg_low_edges >= RESET_ACT_EDGES) begin
        reg_was_reset = 1'b1;
      end
    end else begin
      reg_low_edges = 0;
      reg_high_edges = reg_high_edges + 1;
    end
    if (reg_was_reset) begin
      if ($isunknown(csr_ack)) begin
        fail("csr_ack unknown after reset");
      end
      if (reg_quiet() && csr_ack !== 1'b0) begin
        fail($sformatf("csr_ack high at a resetting edge or within %0d cycles after reset (edge %0d low, %0d high)",
                       RELEASE_QUIET_EDGES, reg_low_edges, reg_high_edges));
      end
    end
  end

  function automatic bit core_quiet();
    return core_low_edges >= RESET_ACT_EDGES
      || (core_was_reset && core_high_edges >= 1 && core_high_edges <= RELEASE_QUIET_EDGES);
  endfunction

  function automatic bit reg_quiet();
    return reg_low_edges >= RESET_ACT_EDGES
      || (reg_was_reset && reg_high_edges >= 1 && reg_high_edges <= RELEASE_QUIET_EDGES);
  endfunction

  // Ingress driver
  int  in_index;
  int  in_last;
  bit  in_active;
  bit  in_hold;
  bit  in_frozen;
  int  in_gap;
  bit  in_gap_loaded;
  bit  ready_check;
  int  in_retarget;
  int  in_pass_last;
  int  in_next;
  bit  in_early;
  int  in_taken;
  bit  transfer;

  task automatic present(input int index);
    in_valid <= 1'b1;
    in_data <= ingress_mem[index][255:0];
  endtask

  always @(posedge clk) begin
    transfer = in_valid === 1'b1 && in_ready === 1'b1;

    // A beat offered through a reset is dropped with the reset
    if (transfer && core_was_reset && !in_frozen) begin
      if (!in_active || in_index > in_last) begin
        fail("ingress beat taken with no beat of a pass offered");
      end
      if (in_early) begin
        fail($sformatf("ingress beat %0d of the next pass taken before its commit", in_index));
      end
      if (ingress_mem[in_index][268]) begin
        in_hold = 1'b1;
      end
      in_index = in_index + 1;
      in_taken = in_taken + 1;
      in_gap_loaded = 1'b0;
    end

    // Port headroom: no refused beat within a data page
    if (!transfer && in_valid === 1'b1 && ready_check && in_active && !in_frozen
        && in_index <= in_last && ingress_mem[in_index][267] && rst_n === 1'b1) begin
      fail($sformatf("in_ready low with in_valid high within a data page (ingress beat %0d)", in_index));
    end

    if (in_retarget >= 0 && rst_n === 1'b1) begin
      // Offer the next pass's first beat in the first cycle after the reset
      in_index = segment_in_first[in_retarget];
      in_last = in_index + segment_in_count[in_retarget] - 1;
      in_pass_last = in_last;
      in_active = 1'b1;
      in_frozen = 1'b0;
      in_retarget = -1;
      in_gap_loaded = 1'b1;
      in_gap = 0;
      present(in_index);
    end else if (in_frozen) begin
    end else if (in_valid === 1'b1 && !transfer) begin
    end else if (in_active && in_index <= in_last && !in_hold) begin
      if (!in_gap_loaded) begin
        in_gap = int'(ingress_mem[in_index][263:256]);
        in_gap_loaded = 1'b1;
      end
      if (in_gap > 0) begin
        in_gap = in_gap - 1;
        in_valid <= 1'b0;
      end else begin
        present(in_index);
      end
    end else if (in_active && in_index > in_last && in_next >= 0) begin
      // The next pass's first beat, offered straight after this pass's last
      in_index = segment_in_first[in_next];
      in_last = in_index + segment_in_count[in_next] - 1;
      in_next = -1;
      in_early = 1'b1;
      in_gap_loaded = 1'b1;
      in_gap = 0;
      present(in_index);
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Egress checker and out_ready pattern
  int  out_first;
  int  out_count;
  int  out_got;
  bit  out_open;
  int  out_mode;
  int  out_stretch;
  int  out_phase;
  int  page_index;
  bit  page_fresh;

  always @(posedge clk) begin
    if (core_was_reset && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (!out_open || out_got >= out_count) begin
        fail($sformatf("egress beat %h beyond the expected %0d beats", out_data, out_count));
      end
      if (out_data !== egress_mem[out_first + out_got]) begin
        fail($sformatf("egress beat %0d of the pass: got %h, expected %h",
                       out_got, out_data, egress_mem[out_first + out_got]));
      end
      if (page_fresh && page_index < PAGE_DEPTH) begin
        page_first_cycle[page_index] = cycle;
      end
      page_fresh = out_data[125];
      if (out_data[125] && page_index < PAGE_DEPTH) begin
        page_end_cycle[page_index] = cycle;
        page_index = page_index + 1;
      end
      out_got = out_got + 1;
    end

    // out_ready: always 1, or low for long stretches
    out_phase = out_phase + 1;
    if (out_mode == 0) begin
      out_ready <= 1'b1;
    end else begin
      if (out_phase >= out_stretch + out_stretch / 5) begin
        out_phase = 0;
      end
      out_ready <= out_phase >= out_stretch;
    end
  end

  // Register port host
  bit csr_abort;
  bit csr_done;
  bit csr_error;
  logic [63:0] csr_value;
  int csr_limit;

  // The host drives and samples at the falling edge of reg_clk, away from the
  // edge at which the block samples and updates the port.
  task automatic csr_access(input bit write, input logic [8:0] address, input logic [63:0] data);
    int waited;
    csr_done = 1'b0;
    csr_error = 1'b0;
    csr_value = '0;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_abort) begin
        break;
      end
      if (csr_ack === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > csr_limit) begin
        fail($sformatf("no csr_ack within %0d reg_clk cycles (address %h)", csr_limit, address));
      end
    end
    if (csr_abort) begin
      csr_req = 1'b0;
      return;
    end
    if ($isunknown(csr_err) || (!write && $isunknown(csr_rdata))) begin
      fail($sformatf("unknown csr_err or csr_rdata at address %h", address));
    end
    csr_error = csr_err;
    csr_value = csr_rdata;
    csr_done = 1'b1;
    csr_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_abort || csr_ack === 1'b0) begin
        break;
      end
      waited = waited + 1;
      if (waited > csr_limit) begin
        fail("csr_ack stays high after csr_req fell");
      end
    end
  endtask

  task automatic csr_write(input logic [8:0] address, input logic [63:0] data, input bit refused);
    csr_access(1'b1, address, data);
    if (!csr_done) begin
      fail($sformatf("write to %h not answered", address));
    end
    if (csr_error !== refused) begin
      fail($sformatf("write of %h to %h: csr_err %0d, expected %0d", data, address, csr_error, refused));
    end
  endtask

  task automatic csr_read(input logic [8:0] address, output logic [63:0] value);
    csr_access(1'b0, address, '0);
    if (!csr_done) begin
      fail($sformatf("read of %h not answered", address));
    end
    if (csr_error) begin
      fail($sformatf("read of %h refused", address));
    end
    value = csr_value;
  endtask

  // Rebuild figures of each slice
  task automatic rebuild_check(input int slice, input int index, input logic [63:0] value);
    int searches;
    int cycles;
    int margin;
    searches = int'(value[31:16]);
    cycles = int'(value[15:0]);
    if (int'(value[39:32]) != rebuild_chunk[slice][index]) begin
      fail($sformatf("rebuild[%0d] reports chunk %h, expected chunk %h", slice, value[39:32],
                     rebuild_chunk[slice][index]));
    end
    if (searches != rebuild_searches[slice][index]) begin
      fail($sformatf("rebuild[%0d] of chunk %h: %0d searches, the model gives %0d", slice,
                     value[39:32], searches, rebuild_searches[slice][index]));
    end
    margin = 20 * searches + 8 - cycles;
    $display("REBUILD slice %0d chunk %02h searches %0d cycles %0d budget %0d margin %0d seen at cycle %0d",
             slice, value[39:32], searches, cycles, 20 * searches + 8, margin, cycle);
    if (margin < 0) begin
      fail($sformatf("rebuild[%0d] of chunk %h: %0d cycles for %0d searches, above 20 S + 8",
                     slice, value[39:32], cycles, searches));
    end
    if (margin < rebuild_margin[slice]) begin
      rebuild_margin[slice] = margin;
    end
    if (!margin_seen || margin < least_margin) begin
      least_margin = margin;
    end
    margin_seen = 1'b1;
    rebuild_checked = rebuild_checked + 1;
  endtask

  task automatic rebuild_poll(input int segment);
    logic [63:0] value;
    int done;
    int delta;
    int index;
    for (int s = 0; s < 4; s++) begin
      csr_read(ADDR_REBUILD + 9'(s), value);
      done = int'(value[47:40]);
      if (done != rebuild_seen[s]) begin
        delta = (done - rebuild_seen[s]) & 255;
        rebuild_seen[s] = done;
        if (rebuild_tracking) begin
          index = rebuild_next[s] + delta - 1;
          if (index >= rebuild_total[s] || rebuild_segment[s][index] != segment) begin
            fail($sformatf("rebuild[%0d] reports a rebuild that the pass does not hold", s));
          end
          rebuild_missed = rebuild_missed + delta - 1;
          rebuild_check(s, index, value);
          rebuild_next[s] = index + 1;
        end
      end
    end
  endtask

  task automatic rebuild_start(input int segment);
    logic [63:0] value;
    for (int s = 0; s < 4; s++) begin
      csr_read(ADDR_REBUILD + 9'(s), value);
      rebuild_seen[s] = int'(value[47:40]);
      rebuild_next[s] = rebuild_total[s];
      for (int k = rebuild_total[s] - 1; k >= 0; k--) begin
        if (rebuild_segment[s][k] == segment) begin
          rebuild_next[s] = k;
        end
      end
    end
    rebuild_tracking = 1'b1;
  endtask

  function automatic bit rebuilds_complete(input int segment);
    for (int s = 0; s < 4; s++) begin
      if (rebuild_next[s] < rebuild_total[s] && rebuild_segment[s][rebuild_next[s]] == segment) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Segments
  int current_segment;

  task automatic open_egress(input int segment);
    out_first = segment_out_first[segment];
    out_count = segment_out_count[segment];
    out_got = 0;
    out_open = 1'b1;
    page_fresh = 1'b1;
    page_index = 0;
    for (int k = 0; k < page_total; k++) begin
      if (page_segment[k] < segment) begin
        page_index = k + 1;
      end
    end
    current_segment = segment;
  endtask

  task automatic open_ingress(input int segment);
    in_index = segment_in_first[segment];
    in_last = in_index + segment_in_count[segment] - 1;
    in_pass_last = in_last;
    in_early = 1'b0;
    in_gap_loaded = 1'b0;
    in_frozen = 1'b0;
    in_active = 1'b1;
  endtask

  task automatic commit(input int segment, input bit refused);
    if (polling) begin
      rebuild_start(segment);
    end
    open_egress(segment);
    open_ingress(segment);
    csr_write(ADDR_COMMIT, 64'd1, refused);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_idle(input int limit_cycles);
    logic [63:0] value;
    longint start;
    start = cycle;
    forever begin
      if (polling) begin
        rebuild_poll(current_segment);
      end
      csr_read(ADDR_STATUS, value);
      if (!value[0]) begin
        break;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("pass still active after %0d cycles: %0d of %0d beats in, %0d of %0d out",
                       limit_cycles, in_index - segment_in_first[current_segment],
                       segment_in_count[current_segment], out_got, out_count));
      end
    end
    repeat (8) @(posedge clk);
    if (out_got != out_count) begin
      fail($sformatf("pass ended after %0d of %0d egress beats", out_got, out_count));
    end
    if (in_index <= in_pass_last) begin
      fail($sformatf("pass ended with %0d ingress beats not taken", in_pass_last + 1 - in_index));
    end
  endtask

  task automatic wait_out(input int beats, input int limit_cycles);
    longint start;
    int last;
    start = cycle;
    last = out_got;
    while (out_got < beats) begin
      if (polling) begin
        rebuild_poll(current_segment);
      end else begin
        wait_reg_cycles(2);
      end
      if (out_got != last) begin
        last = out_got;
        start = cycle;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("egress stalled at beat %0d of %0d", out_got, out_count));
      end
    end
  endtask

  task automatic rebuild_sync();
    longint start;
    start = cycle;
    if (!polling || !rebuild_tracking) begin
      return;
    end
    while (!rebuilds_complete(current_segment)) begin
      rebuild_poll(current_segment);
      if (cycle - start > 20000) begin
        fail("a rebuild of the pass was never reported in rebuild[s]");
      end
    end
  endtask

  task automatic check_worst();
    logic [63:0] value;
    int worst;
    for (int s = 0; s < 4; s++) begin
      csr_read(ADDR_WORST + 9'(s), value);
      worst = int'($signed(value[15:0]));
      $display("REBUILD_WORST slice %0d margin %0d", s, worst);
      if (worst != 16'h7FFF || rebuild_margin[s] != 32'h7FFF_FFFF) begin
        if (worst < 0) begin
          fail($sformatf("rebuild_worst[%0d] is %0d", s, worst));
        end
        if (worst > rebuild_margin[s]) begin
          fail($sformatf("rebuild_worst[%0d] is %0d, above the margin %0d read from rebuild[%0d]",
                         s, worst, rebuild_margin[s], s));
        end
        if (!margin_seen || worst < least_margin) begin
          least_margin = worst;
        end
        margin_seen = 1'b1;
      end
    end
  endtask

  // Resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    in_frozen = 1'b1;
    rebuild_tracking = 1'b0;
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    csr_abort = 1'b1;
  endtask

  // Asserts the chosen resets after a delay, each for its minimum length
  bit reset_busy;

  task automatic reset_pulse(input bit core, input bit register, input real delay_ns);
    reset_busy = 1'b1;
    #(delay_ns);
    if (core) begin
      core_reset_assert();
    end
    if (register) begin
      reg_reset_assert();
    end
    fork
      if (core) begin
        #(CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
      end
      if (register) begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join
    reset_busy = 1'b0;
  endtask

  function automatic real random_ns(input real span);
    return span * real'($urandom_range(0, 9999)) / 10000.0;
  endfunction

  int commits_taken;
  int commits_cut;
  bit config_default;

  // Mid-traffic reset, the accesses right after it, and a cut bound-memory write
  task automatic reset_traffic(input bit core, input bit register);
    logic [63:0] value;
    commit(0, 1'b0);
    wait_out(segment_out_count[0] / 3, 20000);
    if (register && !core) begin
      in_hold = 1'b1;
    end
    csr_limit = CSR_ANSWER_CYCLES + RELEASE_QUIET_EDGES + RESET_ACT_EDGES;
    reset_pulse(core, register, random_ns(REG_PERIOD_NS));

    // Accesses in the first cycle after the reset
    in_hold = 1'b0;
    if (core) begin
      in_retarget = 1;
    end
    if (register) begin
      csr_abort = 1'b0;
      config_default = 1'b1;
    end
    if (register) begin
      csr_read(ADDR_PREDICATE, value);
      if (value != 0) begin
        fail("predicate[0] not cleared by reg_rst_n");
      end
    end else begin
      csr_read(ADDR_STATUS, value);
    end
    csr_limit = CSR_ANSWER_CYCLES;
    wait_reg_cycles(2);
    csr_read(ADDR_STATUS, value);
    if (core && value[0]) begin
      fail("pass still active after rst_n");
    end
    if (!core) begin
      if (!value[0]) begin
        fail("register side lost the running pass after reg_rst_n");
      end
      csr_write(ADDR_SPARE_WORD, 64'h5A5A, 1'b1);
      wait_idle(40000);
    end

    // Reset during a bound-memory write
    csr_limit = CSR_ANSWER_CYCLES + RELEASE_QUIET_EDGES + RESET_ACT_EDGES;
    fork
      begin
        @(posedge reg_clk);
        reset_pulse(core, register, random_ns(2.0 * REG_PERIOD_NS));
      end
    join_none
    csr_access(1'b1, ADDR_SPARE_WORD, 64'hA5A5);
    wait (reset_busy == 1'b0);
    if (register) begin
      csr_abort = 1'b0;
    end
    if (core) begin
      in_retarget = 1;
    end
    csr_read(ADDR_STATUS, value);
    csr_limit = CSR_ANSWER_CYCLES;
    wait_reg_cycles(6);
    csr_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("status %h after the resets, expected idle", value[1:0]));
    end
  endtask

  // A reset in each reg_clk cycle of a commit's crossing. Segments 1 to 4 hold
  // one short pass as variant A or B (chunk numbers differ) with the written
  // configuration or with the registers' reset values. The variant changes
  // after every pass that runs, so that no pass starts with the chunk that
  // the previous one ended with, and the beat offered after a core reset is
  // the first beat of the variant that comes next.
  function automatic int sweep_segment(input int variant, input bit default_config);
    return 1 + 2 * variant + int'(default_config);
  endfunction

  task automatic reset_commit_sweep(input bit core, input bit register);
    logic [63:0] value;
    int segment;
    int variant;
    bit refused;
    bit answered;
    config_default = 1'b0;
    variant = 0;
    for (int step = 0; step < 10; step++) begin
      segment = sweep_segment(variant, config_default);
      open_egress(segment);
      open_ingress(segment);
      csr_limit = CSR_ANSWER_CYCLES + RELEASE_QUIET_EDGES + RESET_ACT_EDGES;
      fork
        begin
          @(posedge reg_clk);
          reset_pulse(core, register, step * REG_PERIOD_NS + random_ns(REG_PERIOD_NS));
        end
      join_none
      csr_access(1'b1, ADDR_COMMIT, 64'd1);
      answered = csr_done;
      refused = csr_error;
      wait (reset_busy == 1'b0);
      if (register) begin
        csr_abort = 1'b0;
        config_default = 1'b1;
      end
      if (core) begin
        in_retarget = segment;
      end
      wait_reg_cycles(8);
      csr_limit = CSR_ANSWER_CYCLES;
      csr_read(ADDR_STATUS, value);
      if (value[1]) begin
        fail("status shows the core in reset after rst_n ended");
      end
      if (answered && refused && value[0]) begin
        fail("a refused commit started a pass");
      end
      $display("commit sweep step %0d: answered %0d, refused %0d, pass %0s, segment %0d", step,
               answered, refused, value[0] ? "ran" : "not taken", segment);
      if (value[0]) begin
        commits_taken = commits_taken + 1;
        wait_idle(40000);
        variant = 1 - variant;
      end else begin
        commits_cut = commits_cut + 1;
      end
    end

    // A beat still offered is the first of the next variant's pass, which
    // then runs whole before the full pass
    if (in_valid === 1'b1) begin
      segment = sweep_segment(variant, config_default);
      open_egress(segment);
      open_ingress(segment);
      csr_write(ADDR_COMMIT, 64'd1, 1'b0);
      wait_idle(40000);
    end
    $display("commit sweep: %0d passes ran, %0d commits not taken", commits_taken, commits_cut);
  endtask

  // Figures
  task automatic rate_figure(input string name, input bit per_chunk);
    real rate;
    real worst;
    real rows;
    real cycles;
    int first;
    int last;
    bit seen;
    int gap;
    int worst_gap;
    seen = 1'b0;
    worst = 0.0;
    worst_gap = -1;
    if (per_chunk) begin
      first = 0;
      while (first < page_total) begin
        last = first;
        while (last + 1 < page_total && page_chunk[last + 1] == page_chunk[first]
               && page_segment[last + 1] == page_segment[first]) begin
          last = last + 1;
        end
        if (last - first >= 3) begin
          rows = 0.0;
          for (int k = first + 1; k <= last - 1; k++) begin
            rows = rows + real'(page_rows[k]);
          end
          cycles = real'(page_end_cycle[last - 1] - page_end_cycle[first]);
          rate = rows / cycles;
          if (!seen || rate < worst) begin
            worst = rate;
          end
          seen = 1'b1;
        end
        if (first > 0 && page_segment[first] == page_segment[first - 1]) begin
          gap = int'(page_first_cycle[first] - page_end_cycle[first - 1]) - 1;
          if (gap > worst_gap) begin
            worst_gap = gap;
          end
        end
        first = last + 1;
      end
    end else begin
      first = 0;
      while (first + 1 < page_total && page_chunk[first + 1] == page_chunk[0]) begin
        first = first + 1;
      end
      rows = 0.0;
      for (int k = first + 1; k < page_total - 1; k++) begin
        rows = rows + real'(page_rows[k]);
      end
      cycles = real'(page_end_cycle[page_total - 2] - page_end_cycle[first]);
      worst = rows / cycles;
      seen = 1'b1;
    end
    if (seen) begin
      $display("FIGURE %s %0.3f", name, worst);
    end
    if (per_chunk && worst_gap >= 0) begin
      $display("FIGURE chunk_gap_cycles %0d", worst_gap);
    end
  endtask

  // Case files
  task automatic load_cases();
    string base;
    logic [63:0] record;
    int kind;
    int slice;
    int segment;
    base = {"tests/cases/", test_name};
    $readmemh({base, ".in.hex"}, ingress_mem);
    $readmemh({base, ".out.hex"}, egress_mem);
    $readmemh({base, ".csr.hex"}, script_mem);
    $readmemh({base, ".fig.hex"}, figure_mem);
    figure_total = 0;
    for (int k = 0; k < FIGURE_DEPTH; k++) begin
      record = figure_mem[k];
      if (!$isunknown(record) && record[63:56] == 8'(FIG_COUNTS) && record[52]) begin
        script_total = int'(record[51:32]);
        figure_total = int'(record[31:0]);
      end
    end
    if (figure_total == 0) begin
      fail({"case files missing or unreadable: ", base, ".*.hex"});
    end
    for (int s = 0; s < 4; s++) begin
      rebuild_total[s] = 0;
      rebuild_margin[s] = 32'h7FFF_FFFF;
    end
    segment_total = 0;
    page_total = 0;
    for (int k = 0; k < figure_total; k++) begin
      record = figure_mem[k];
      kind = int'(record[63:56]);
      segment = int'(record[47:40]);
      case (kind)
        FIG_REBUILD: begin
          slice = int'(record[49:48]);
          rebuild_chunk[slice][rebuild_total[slice]] = int'(record[47:40]);
          rebuild_segment[slice][rebuild_total[slice]] = int'(record[31:20]);
          rebuild_searches[slice][rebuild_total[slice]] = int'(record[19:0]);
          rebuild_total[slice] = rebuild_total[slice] + 1;
        end
        FIG_SEGMENT_IN: begin
          segment_in_first[segment] = int'(record[39:20]);
          segment_in_count[segment] = int'(record[19:0]);
          segment_total = segment + 1;
        end
        FIG_SEGMENT_OUT: begin
          segment_out_first[segment] = int'(record[39:20]);
          segment_out_count[segment] = int'(record[19:0]);
        end
        FIG_PAGE: begin
          page_segment[page_total] = segment;
          page_chunk[page_total] = int'(record[39:32]);
          page_rows[page_total] = int'(record[31:0]);
          page_total = page_total + 1;
        end
        FIG_COUNTS: begin
          if (!record[52]) begin
            in_total = int'(record[51:32]);
            out_total = int'(record[31:0]);
          end
        end
        default: begin
          fail($sformatf("unknown figure record %h", record));
        end
      endcase
    end
    if ($isunknown(ingress_mem[in_total - 1]) || $isunknown(script_mem[script_total - 1])
        || (out_total > 0 && $isunknown(egress_mem[out_total - 1]))) begin
      fail("case files shorter than their counts");
    end
  endtask

  // Register script
  task automatic run_script();
    logic [191:0] line;
    logic [63:0] value;
    int code;
    int arg;
    int arg2;
    logic [8:0] address;
    logic [63:0] mask;
    logic [63:0] data;
    for (int step = 0; step < script_total; step++) begin
      line = script_mem[step];
      code = int'(line[191:184]);
      arg = int'(line[183:176]);
      arg2 = int'(line[175:160]);
      address = line[136:128];
      mask = line[127:64];
      data = line[63:0];
      case (code)
        OP_END: begin
          break;
        end
        OP_WRITE: begin
          csr_write(address, data, 1'b0);
        end
        OP_WRITE_REFUSED: begin
          csr_write(address, data, 1'b1);
        end
        OP_READ: begin
          csr_read(address, value);
          if ((value & mask) !== (data & mask)) begin
            fail($sformatf("read of %h gave %h, expected %h under mask %h", address, value, data, mask));
          end
        end
        OP_COMMIT: begin
          commit(arg, 1'b0);
        end
        OP_WAIT_IDLE: begin
          wait_idle(60000);
        end
        OP_WAIT_OUT: begin
          wait_out(arg2, 20000);
        end
        OP_OUT_READY: begin
          out_mode = arg;
          out_stretch = arg2;
        end
        OP_POLL: begin
          polling = arg != 0;
        end
        OP_DELAY: begin
          wait_reg_cycles(arg2);
        end
        OP_CHECK_WORST: begin
          check_worst();
        end
        OP_CORE_RESET: begin
          if (arg != 0) begin
            core_reset_assert();
          end else begin
            rst_n = 1'b1;
          end
        end
        OP_MARK: begin
          if (arg == 0) begin
            reset_traffic(test_name != "reset_reg", test_name != "reset_core");
          end else begin
            reset_commit_sweep(test_name != "reset_reg", test_name != "reset_core");
          end
        end
        OP_REBUILD_SYNC: begin
          rebuild_sync();
        end
        OP_CONFIG_BEGIN, OP_CONFIG_END: begin
        end
        OP_RELEASE: begin
          in_hold = 1'b0;
        end
        OP_OFFER_NEXT: begin
          in_next = arg;
        end
        default: begin
          fail($sformatf("unknown script operation %0d", code));
        end
      endcase
    end
  endtask

  // Watchdog
  real watchdog_ns;

  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // Main sequence
  initial begin
    int seed;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    core_was_reset = 1'b0;
    reg_was_reset = 1'b0;
    in_active = 1'b0;
    in_frozen = 1'b0;
    in_hold = 1'b0;
    in_retarget = -1;
    in_index = 0;
    in_last = -1;
    in_pass_last = -1;
    in_next = -1;
    in_early = 1'b0;
    out_open = 1'b0;
    out_mode = 0;
    out_stretch = 1;
    out_phase = 0;
    csr_abort = 1'b0;
    csr_limit = CSR_ANSWER_CYCLES;
    polling = 1'b0;
    rebuild_tracking = 1'b0;
    margin_seen = 1'b0;
    config_default = 1'b0;
    reset_busy = 1'b0;
    ready_check = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.6896;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ready_check = test_name == "port16";
    watchdog_ns = test_name.substr(0, 4) == "reset" ? 120000.0 : 60000.0;
    load_cases();
    clocks_running = 1'b1;

    // Power-on reset, both domains, released at unrelated phases
    #(12 * REG_PERIOD_NS);
    #(random_ns(REG_PERIOD_NS));
    reg_rst_n = 1'b1;
    #(random_ns(3.0 * clk_period_ns));
    rst_n = 1'b1;
    wait_reg_cycles(6);
    if (!core_was_reset || !reg_was_reset) begin
      fail("power-on reset did not act");
    end

    run_script();

    // Figures of the run
    if (test_name == "workload") begin
      rate_figure("rows_per_cycle", 1'b1);
    end
    if (test_name == "port16") begin
      rate_figure("port16_rows_per_cycle", 1'b0);
    end
    if (test_name == "uneven") begin
      rate_figure("uneven_rows_per_cycle", 1'b0);
    end
    if (margin_seen) begin
      $display("FIGURE rebuild_slack_cycles %0d", least_margin);
      $display("rebuilds checked %0d, not read in time %0d", rebuild_checked, rebuild_missed);
    end
    if (out_total > 0 && out_got == 0) begin
      fail("no egress beat was checked");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
