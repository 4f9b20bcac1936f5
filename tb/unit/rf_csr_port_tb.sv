// Unit testbench of rf_csr: register accesses, refusals, the commit and status
// crossings, each reset alone and together at random points of a commit, and a
// sweep of the register-port reset over every phase of a commit
`timescale 1ps / 100fs

module rf_csr_port_tb;

  localparam int PREDICATES = 16;
  localparam real CLK_HALF = 344.8;
  localparam real REG_CLK_HALF = 2500.0;
  localparam int RESET_ROUNDS = 120;

  // Clocks with a random phase between them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #(real'($urandom_range(0, 5000)));
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    #(real'($urandom_range(0, 700)));
    forever #(CLK_HALF) clk = ~clk;
  end

  // Resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_early_n;
  logic rst_late_n;
  logic reg_rst_early_n;
  logic reg_rst_late_n;

  rf_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (1'b0),
    .rst_early_n(rst_early_n),
    .rst_late_n (rst_late_n)
  );

  rf_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (1'b0),
    .rst_early_n(reg_rst_early_n),
    .rst_late_n (reg_rst_late_n)
  );

  // Device under test
  logic                    csr_req = 1'b0;
  logic                    csr_we = 1'b0;
  logic [8:0]              csr_addr = '0;
  logic [63:0]             csr_wdata = '0;
  logic                    csr_ack;
  logic                    csr_err;
  logic [63:0]             csr_rdata;
  logic                    bound_write_en;
  logic [6:0]              bound_write_addr;
  logic [63:0]             bound_write_data;
  logic                    cfg_commit;
  logic [PREDICATES-1:0]   cfg_enable;
  logic [2*PREDICATES-1:0] cfg_group;
  logic [5*PREDICATES-1:0] cfg_low_length;
  logic [5*PREDICATES-1:0] cfg_high_length;
  logic                    pass_done = 1'b0;
  logic                    err_header = 1'b0;
  logic [3:0]              sts_rebuild_done = '0;
  logic [31:0]             sts_rebuild_chunk = '0;
  logic [3:0]              sts_rebuild_bad = '0;
  logic [63:0]             sts_rebuild_cycles = '0;
  logic [63:0]             sts_rebuild_searches = '0;
  logic [3:0]              sts_block_overrun = '0;

  rf_csr #(
    .PREDICATES(PREDICATES)
  ) dut (
    .reg_clk             (reg_clk),
    .reg_rst_early_n     (reg_rst_early_n),
    .reg_rst_late_n      (reg_rst_late_n),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_err             (csr_err),
    .csr_rdata           (csr_rdata),
    .bound_write_en      (bound_write_en),
    .bound_write_addr    (bound_write_addr),
    .bound_write_data    (bound_write_data),
    .clk                 (clk),
    .rst_early_n         (rst_early_n),
    .rst_late_n          (rst_late_n),
    .cfg_commit          (cfg_commit),
    .cfg_enable          (cfg_enable),
    .cfg_group           (cfg_group),
    .cfg_low_length      (cfg_low_length),
    .cfg_high_length     (cfg_high_length),
    .pass_done           (pass_done),
    .err_header          (err_header),
    .sts_rebuild_done    (sts_rebuild_done),
    .sts_rebuild_chunk   (sts_rebuild_chunk),
    .sts_rebuild_bad     (sts_rebuild_bad),
    .sts_rebuild_cycles  (sts_rebuild_cycles),
    .sts_rebuild_searches(sts_rebuild_searches),
    .sts_block_overrun   (sts_block_overrun)
  );

  // Failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Reference state
  logic [63:0] predicate_model [PREDICATES];
  logic [63:0] committed_model [PREDICATES];
  int          commits_seen = 0;
  int          commits_after_core_reset = 0;
  bit          model_pass = 1'b0;
  bit          watch_late_commit = 1'b0;
  bit          core_reset_since_watch = 1'b0;

  function automatic logic [63:0] predicate_field(input int p, input logic [PREDICATES-1:0] enable,
                                                  input logic [2*PREDICATES-1:0] group,
                                                  input logic [5*PREDICATES-1:0] low,
                                                  input logic [5*PREDICATES-1:0] high);
    logic [63:0] word;
    word = 64'd0;
    word[0] = enable[p];
    word[5:4] = group[2*p +: 2];
    word[12:8] = low[5*p +: 5];
    word[20:16] = high[5*p +: 5];
    return word;
  endfunction

  // Commit monitor
  always @(posedge clk) begin
    if (cfg_commit) begin
      commits_seen++;
      model_pass = 1'b1;
      if (watch_late_commit && core_reset_since_watch) begin
        commits_after_core_reset++;
      end
      for (int p = 0; p < PREDICATES; p++) begin
        if (predicate_field(p, cfg_enable, cfg_group, cfg_low_length, cfg_high_length) !== committed_model[p]) begin
          fail($sformatf("cfg of predicate %0d is %h, committed %h", p,
                         predicate_field(p, cfg_enable, cfg_group, cfg_low_length, cfg_high_length),
                         committed_model[p]));
        end
      end
    end
    if (!rst_late_n) begin
      model_pass = 1'b0;
      if (dut.commit_request) begin
        core_reset_since_watch = 1'b1;
      end
    end
    if (pass_done) begin
      model_pass = 1'b0;
    end
  end

  // Whole-or-none check of the core configuration
  // While a sweep step runs, the core's copy may only hold the configuration
  // from before the commit, the whole written set, or 0 once a core reset has
  // cleared it. The watch stops at the first torn value to keep the log short.
  logic [207:0] cfg_now;
  logic [207:0] cfg_last;
  logic [207:0] cfg_prior;
  logic [207:0] cfg_written;
  bit           sweep_watch = 1'b0;
  bit           sweep_zero_allowed = 1'b0;

  assign cfg_now = {cfg_enable, cfg_group, cfg_low_length, cfg_high_length};

  always @(posedge clk) begin
    if (sweep_watch && cfg_now !== cfg_prior && cfg_now !== cfg_written
        && !(sweep_zero_allowed && cfg_now === '0)) begin
      fail($sformatf("torn core configuration %h, before %h, written %h", cfg_now, cfg_prior, cfg_written));
      sweep_watch = 1'b0;
    end
    if (sweep_watch && cfg_now !== cfg_last && !cfg_commit && !(sweep_zero_allowed && cfg_now === '0)) begin
      fail("core configuration changed without cfg_commit");
    end
    cfg_last = cfg_now;
  end

  // A core reset while the commit request is up cuts that commit
  always @(posedge dut.commit_request) begin
    core_reset_since_watch = 1'b0;
  end

  // Register port monitors
  // The reset synchronizer takes up to 4 reg_clk edges to bring a falling
  // reg_rst_n into the domain, so csr_ack is checked from the fourth edge.
  int reg_edges_since_fall = 0;
  int reg_edges_since_release = 0;
  int request_wait = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges_since_release = 0;
      if (reg_edges_since_fall < 1000) begin
        reg_edges_since_fall++;
      end
    end else begin
      reg_edges_since_fall = 0;
      if (reg_edges_since_release < 1000) begin
        reg_edges_since_release++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (csr_ack && !reg_rst_n && (reg_edges_since_fall >= 4)) begin
      fail("csr_ack high while the register side is in reset");
    end
    if (csr_ack && reg_rst_n && (reg_edges_since_release <= 3)) begin
      fail("csr_ack high within 3 reg_clk cycles after reg_rst_n rises");
    end
    if (csr_req && !csr_ack && reg_rst_late_n && reg_rst_early_n) begin
      request_wait++;
      if (request_wait > 8) begin
        fail("no answer within 8 reg_clk cycles");
        request_wait = 0;
      end
    end else begin
      request_wait = 0;
    end
  end

  // A write or acknowledge at an edge that resets the register side is an error
  bit early_at_edge = 1'b0;
  bit late_at_edge = 1'b0;
  bit ack_before_edge = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_late_n && bound_write_en) begin
      fail("bound memory write at a resetting reg_clk edge");
    end
    early_at_edge = reg_rst_early_n;
    late_at_edge = reg_rst_late_n;
    ack_before_edge = csr_ack;
  end

  always @(negedge reg_clk) begin
    if (csr_ack && !ack_before_edge && !(early_at_edge && late_at_edge)) begin
      fail("csr_ack rose at a reg_clk edge inside the register-port reset");
    end
  end

  // Host access, aborted when reg_rst_n falls before the acknowledge. With
  // abort_first the host drops the request at the first falling edge that
  // sees reg_rst_n low even if csr_ack is already up.
  task automatic access(input bit we, input logic [8:0] addr, input logic [63:0] wdata,
                        output bit done, output bit err, output logic [63:0] rdata,
                        input bit hold_through_reset = 1'b0, input bit abort_first = 1'b0);
    done = 1'b0;
    err = 1'b0;
    rdata = 'x;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    forever begin
      @(negedge reg_clk);
      if (abort_first && !reg_rst_n) begin
        break;
      end
      if (csr_ack) begin
        done = 1'b1;
        err = csr_err;
        rdata = csr_rdata;
        break;
      end
      if (!reg_rst_n && !hold_through_reset) begin
        break;
      end
    end
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_wdata = 'x;
    while (csr_ack) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic write_expect(input logic [8:0] addr, input logic [63:0] wdata, input bit expect_err,
                              input string what);
    bit done;
    bit err;
    logic [63:0] rdata;
    access(1'b1, addr, wdata, done, err, rdata);
    if (!done) begin
      fail($sformatf("%s: write to %h not answered", what, addr));
    end else if (err !== expect_err) begin
      fail($sformatf("%s: write to %h gave csr_err %b", what, addr, err));
    end
  endtask

  task automatic read_value(input logic [8:0] addr, output logic [63:0] rdata);
    bit done;
    bit err;
    access(1'b0, addr, 64'd0, done, err, rdata);
    if (!done || err) begin
      fail($sformatf("read of %h not answered or refused", addr));
    end
  endtask

  task automatic read_expect(input logic [8:0] addr, input logic [63:0] expected, input string what);
    logic [63:0] rdata;
    read_value(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, rdata, expected));
    end
  endtask

  function automatic logic [63:0] random_predicate();
    logic [63:0] word;
    word = 64'd0;
    word[0] = 1'($urandom);
    word[5:4] = 2'($urandom);
    word[12:8] = 5'($urandom_range(1, 24));
    word[20:16] = 5'($urandom_range(1, 24));
    return word;
  endfunction

  task automatic program_predicates();
    for (int p = 0; p < PREDICATES; p++) begin
      predicate_model[p] = random_predicate();
      write_expect(9'h100 + 9'(p), predicate_model[p], 1'b0, "predicate write");
    end
  endtask

  // Two predicate sets that differ in group and both lengths of every
  // predicate, so that any mixture of them is seen
  function automatic logic [63:0] sweep_predicate(input int p, input int pattern);
    logic [63:0] word;
    word = 64'd0;
    word[0] = 1'b1;
    word[5:4] = 2'(p + 2 * pattern);
    word[12:8] = pattern == 0 ? 5'(p + 1) : 5'(24 - p);
    word[20:16] = pattern == 0 ? 5'(24 - p) : 5'(p + 1);
    return word;
  endfunction

  function automatic logic [207:0] packed_set(input int pattern);
    logic [PREDICATES-1:0]   enable;
    logic [2*PREDICATES-1:0] group;
    logic [5*PREDICATES-1:0] low;
    logic [5*PREDICATES-1:0] high;
    logic [63:0]             word;
    for (int p = 0; p < PREDICATES; p++) begin
      word = sweep_predicate(p, pattern);
      enable[p] = word[0];
      group[2*p +: 2] = word[5:4];
      low[5*p +: 5] = word[12:8];
      high[5*p +: 5] = word[20:16];
    end
    return {enable, group, low, high};
  endfunction

  task automatic check_predicates(input string what);
    for (int p = 0; p < PREDICATES; p++) begin
      read_expect(9'h100 + 9'(p), predicate_model[p], what);
    end
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic end_pass();
    @(negedge clk);
    pass_done = 1'b1;
    @(negedge clk);
    pass_done = 1'b0;
  endtask

  task automatic commit_expect_taken(input string what);
    int count_before;
    count_before = commits_seen;
    for (int p = 0; p < PREDICATES; p++) begin
      committed_model[p] = predicate_model[p];
    end
    write_expect(9'h140, 64'd1, 1'b0, what);
    wait_reg(12);
    if (commits_seen != count_before + 1) begin
      fail($sformatf("%s: %0d cfg_commit pulses, expected 1", what, commits_seen - count_before));
    end
  endtask

  task automatic status_expect(input bit pass, input bit in_reset, input string what);
    logic [63:0] rdata;
    read_value(9'h141, rdata);
    if (rdata[0] !== pass || rdata[1] !== in_reset) begin
      fail($sformatf("%s: status %h, expected pass %b core in reset %b", what, rdata, pass, in_reset));
    end
  endtask

  task automatic errors_wait(input logic [2:0] expected, input string what);
    logic [63:0] rdata;
    int tries;
    tries = 0;
    read_value(9'h142, rdata);
    while ((rdata[2:0] !== expected) && (tries < 20)) begin
      read_value(9'h142, rdata);
      tries++;
    end
    if (rdata[2:0] !== expected) begin
      fail($sformatf("%s: errors %b, expected %b", what, rdata[2:0], expected));
    end
  endtask

  // Rebuild report of one slice
  task automatic slice_rebuild(input int s, input logic [7:0] chunk, input logic [15:0] cycles,
                               input logic [15:0] searches, input bit bad);
    @(negedge clk);
    sts_rebuild_chunk[8*s +: 8] = chunk;
    sts_rebuild_cycles[16*s +: 16] = cycles;
    sts_rebuild_searches[16*s +: 16] = searches;
    sts_rebuild_bad[s] = bad;
    sts_rebuild_done[s] = 1'b1;
    wait_core(3);
    sts_rebuild_done[s] = 1'b0;
    sts_rebuild_bad[s] = 1'b0;
    sts_rebuild_cycles[16*s +: 16] = 16'hdead;
  endtask

  function automatic logic [15:0] margin_of(input logic [15:0] cycles, input logic [15:0] searches);
    int value;
    value = 20 * int'(searches) + 8 - int'(cycles);
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return 16'(value);
  endfunction

  // Resets
  task automatic core_reset_pulse(input int cycles);
    rst_n = 1'b0;
    #(real'(cycles) * 2.0 * CLK_HALF + 1.0);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    reg_rst_n = 1'b0;
    #(real'(cycles) * 2.0 * REG_CLK_HALF + 1.0);
    reg_rst_n = 1'b1;
  endtask

  // Tests
  logic [63:0] rdata;
  bit          done;
  bit          err;
  int          expected_count;
  int          outcome [3][3];
  int          sweep_outcome [2][4];
  logic [15:0] cycles [4];
  logic [15:0] searches [4];
  logic [15:0] worst [4];

  initial begin
    // Power-up reset of both domains
    #(100000.0);
    rst_n = 1'b1;
    #(real'($urandom_range(0, 20000)));
    reg_rst_n = 1'b1;
    wait_reg(10);
    for (int p = 0; p < PREDICATES; p++) begin
      predicate_model[p] = 64'd0;
      committed_model[p] = 64'd0;
    end

    // Reset values
    check_predicates("reset value");
    status_expect(1'b0, 1'b0, "after reset");
    read_expect(9'h142, 64'd0, "errors after reset");
    for (int s = 0; s < 4; s++) begin
      read_expect(9'h148 + 9'(s), 64'd0, "rebuild after reset");
      read_expect(9'h150 + 9'(s), 64'h7fff, "rebuild_worst after reset");
    end

    // Predicate registers
    program_predicates();
    check_predicates("predicate readback");

    // Refusals and reads of nothing
    write_expect(9'h100, 64'h0000_0000_0000_0801, 1'b1, "high length 0");
    write_expect(9'h100, 64'h0000_0000_0001_0001, 1'b1, "low length 0");
    write_expect(9'h101, 64'h0000_0000_0019_0801, 1'b1, "high length 25");
    write_expect(9'h101, 64'h0000_0000_0001_1f01, 1'b1, "low length 31");
    write_expect(9'h100 + 9'(PREDICATES), 64'h0000_0000_0001_0101, 1'b1, "predicate beyond PREDICATES");
    write_expect(9'h13f, 64'h0000_0000_0001_0101, 1'b1, "predicate 63");
    write_expect(9'h080, 64'd1, 1'b1, "address 0x080");
    write_expect(9'h0ff, 64'd1, 1'b1, "address 0x0ff");
    write_expect(9'h141, 64'd1, 1'b1, "status is read only");
    write_expect(9'h148, 64'd1, 1'b1, "rebuild is read only");
    write_expect(9'h153, 64'd1, 1'b1, "rebuild_worst is read only");
    write_expect(9'h14c, 64'd1, 1'b1, "address 0x14c");
    write_expect(9'h1ff, 64'd1, 1'b1, "address 0x1ff");
    read_expect(9'h100 + 9'(PREDICATES), 64'd0, "read beyond PREDICATES");
    read_expect(9'h040, 64'd0, "read of bound memory");
    read_expect(9'h140, 64'd0, "read of commit");
    read_expect(9'h1ff, 64'd0, "read of 0x1ff");
    check_predicates("after refused writes");

    // Bound memory writes while idle
    for (int w = 0; w < 128; w += 17) begin
      write_expect(9'(w), {32'hb0b0_0000, 32'(w)}, 1'b0, "bound write idle");
    end

    // Commit with bit 0 clear does nothing
    begin
      int count_before;
      count_before = commits_seen;
      write_expect(9'h140, 64'd0, 1'b0, "commit of 0");
      wait_reg(12);
      if (commits_seen != count_before) begin
        fail("commit of 0 started a pass");
      end
    end

    // Commit crossing and refusals during a pass
    commit_expect_taken("first commit");
    status_expect(1'b1, 1'b0, "pass active after commit");
    write_expect(9'h010, 64'd5, 1'b1, "bound write during pass");
    write_expect(9'h102, random_predicate(), 1'b1, "predicate write during pass");
    write_expect(9'h140, 64'd1, 1'b1, "commit during pass");
    write_expect(9'h142, 64'd0, 1'b0, "errors write during pass");
    check_predicates("unchanged during pass");
    end_pass();
    wait_reg(4);
    status_expect(1'b0, 1'b0, "pass ended");
    write_expect(9'h010, 64'd5, 1'b0, "bound write after pass");

    // Commit right behind its acknowledge is refused until the handshake returns
    for (int p = 0; p < PREDICATES; p++) begin
      committed_model[p] = predicate_model[p];
    end
    write_expect(9'h140, 64'd1, 1'b0, "commit");
    write_expect(9'h103, random_predicate(), 1'b1, "predicate write behind commit");
    wait_reg(12);
    end_pass();
    wait_reg(4);

    // Status snapshot
    expected_count = 0;
    for (int s = 0; s < 4; s++) begin
      worst[s] = 16'h7fff;
    end
    for (int round = 0; round < 3; round++) begin
      for (int chunk = 0; chunk < 3; chunk++) begin
        for (int s = 0; s < 4; s++) begin
          searches[s] = 16'($urandom_range(0, 40));
          cycles[s] = 16'(20 * int'(searches[s]) + 8 - $urandom_range(0, 30));
          if (round == 1 && s == 2) begin
            searches[s] = 16'hffff;
            cycles[s] = 16'd3;
          end
          if (round == 2 && s == 1) begin
            searches[s] = 16'd0;
            cycles[s] = 16'hffff;
          end
          slice_rebuild(s, 8'(chunk + 10 * round), cycles[s], searches[s], 1'b0);
          if (s == 0) begin
            expected_count++;
          end
          if ($signed(margin_of(cycles[s], searches[s])) < $signed(worst[s])) begin
            worst[s] = margin_of(cycles[s], searches[s]);
          end
        end
        wait_reg(30);
        for (int s = 0; s < 4; s++) begin
          read_expect(9'h148 + 9'(s), {16'd0, 8'(expected_count), 8'(chunk + 10 * round),
                                       searches[s], cycles[s]}, "rebuild figures");
          read_expect(9'h150 + 9'(s), {48'd0, worst[s]}, "rebuild_worst");
        end
        read_value(9'h141, rdata);
        if (rdata[15:8] !== 8'(expected_count)) begin
          fail($sformatf("rebuild count %0d, expected %0d", rdata[15:8], expected_count));
        end
      end
      if (round == 0) begin
        // A core reset clears the figures
        core_reset_pulse(16);
        wait_reg(30);
        for (int s = 0; s < 4; s++) begin
          read_expect(9'h148 + 9'(s), 64'd0, "rebuild after core reset");
          read_expect(9'h150 + 9'(s), 64'h7fff, "rebuild_worst after core reset");
        end
        read_expect(9'h141, 64'd0, "status after core reset");
        check_predicates("core reset keeps predicates");
        // Counts restart from 0
        for (int s = 0; s < 4; s++) begin
          slice_rebuild(s, 8'd99, 16'd28, 16'd1, 1'b0);
        end
        core_reset_pulse(16);
        wait_reg(30);
        expected_count = 0;
        for (int s = 0; s < 4; s++) begin
          worst[s] = 16'h7fff;
        end
      end
    end

    // Errors
    @(negedge clk);
    err_header = 1'b1;
    @(negedge clk);
    err_header = 1'b0;
    errors_wait(3'b001, "header error");
    slice_rebuild(3, 8'd7, 16'd50, 16'd2, 1'b1);
    errors_wait(3'b011, "table error");
    @(negedge clk);
    sts_block_overrun = 4'b0100;
    @(negedge clk);
    sts_block_overrun = 4'b0000;
    errors_wait(3'b111, "block overrun");
    write_expect(9'h142, 64'd2, 1'b0, "clear table error");
    read_expect(9'h142, 64'd5, "after clearing table error");
    // Errors in every core cycle while clearing
    fork
      begin
        repeat (400) begin
          @(negedge clk);
          sts_block_overrun = 4'($urandom);
        end
        sts_block_overrun = 4'd0;
      end
      begin
        repeat (6) begin
          write_expect(9'h142, 64'd7, 1'b0, "clear during errors");
        end
      end
    join
    // Events can still be in the snapshot crossing
    wait_reg(30);
    errors_wait(3'b100, "errors stay set");
    write_expect(9'h142, 64'd7, 1'b0, "clear all");
    read_expect(9'h142, 64'd0, "errors cleared");
    // A core reset alone clears nothing on the register side
    @(negedge clk);
    err_header = 1'b1;
    @(negedge clk);
    err_header = 1'b0;
    errors_wait(3'b001, "header error again");
    core_reset_pulse(20);
    wait_reg(30);
    read_expect(9'h142, 64'd1, "errors kept by core reset");
    // A register-port reset alone clears the errors and the predicates
    reg_reset_pulse(8);
    for (int p = 0; p < PREDICATES; p++) begin
      predicate_model[p] = 64'd0;
    end
    read_expect(9'h142, 64'd0, "errors after register-port reset");
    check_predicates("predicates after register-port reset");

    // Core reset alone during a pass
    program_predicates();
    commit_expect_taken("commit count_before core reset");
    begin
      int edges;
      rst_n = 1'b0;
      edges = 0;
      while (dut.status_pass_active && edges < 10) begin
        @(posedge reg_clk);
        edges++;
      end
      if (edges > 4) begin
        fail($sformatf("pass active fell %0d reg_clk cycles after rst_n", edges));
      end
      wait_reg(2);
      status_expect(1'b0, 1'b1, "core in reset");
      write_expect(9'h020, 64'd1, 1'b1, "bound write while core in reset");
      write_expect(9'h104, random_predicate(), 1'b1, "predicate write while core in reset");
      write_expect(9'h140, 64'd1, 1'b1, "commit while core in reset");
      rst_n = 1'b1;
    end
    wait_reg(6);
    status_expect(1'b0, 1'b0, "after core reset");
    check_predicates("predicates kept by core reset");
    if (cfg_enable !== '0 || cfg_low_length !== '0) begin
      fail("core configuration not cleared by core reset");
    end

    // Register-port reset alone during a pass
    commit_expect_taken("commit count_before register-port reset");
    reg_reset_pulse(8);
    for (int p = 0; p < PREDICATES; p++) begin
      predicate_model[p] = 64'd0;
    end
    access(1'b1, 9'h030, 64'd1, done, err, rdata);
    if (!done || !err) begin
      fail("bound write in the first cycle after register-port reset during a pass was not refused");
    end
    status_expect(1'b1, 1'b0, "pass kept by register-port reset");
    check_predicates("predicates cleared by register-port reset");
    for (int p = 0; p < PREDICATES; p++) begin
      if (predicate_field(p, cfg_enable, cfg_group, cfg_low_length, cfg_high_length) !== committed_model[p]) begin
        fail("core configuration changed by register-port reset");
      end
    end
    end_pass();
    wait_reg(4);
    status_expect(1'b0, 1'b0, "pass ended after register-port reset");

    // An access held through the end of a register-port reset
    reg_rst_n = 1'b0;
    wait_reg(3);
    fork
      begin
        wait_reg(5);
        reg_rst_n = 1'b1;
      end
      begin
        access(1'b1, 9'h105, 64'h0000_0000_0003_0211, done, err, rdata, 1'b1);
      end
    join
    if (!done || err) begin
      fail("access held through the end of register-port reset not taken");
    end
    for (int p = 0; p < PREDICATES; p++) begin
      predicate_model[p] = 64'd0;
    end
    predicate_model[5] = 64'h0000_0000_0003_0211;
    check_predicates("access held through reset");

    // A commit in the first cycle after a core reset is either refused or taken
    program_predicates();
    core_reset_pulse(16);
    begin
      int count_before;
      count_before = commits_seen;
      for (int p = 0; p < PREDICATES; p++) begin
        committed_model[p] = predicate_model[p];
      end
      access(1'b1, 9'h140, 64'd1, done, err, rdata);
      wait_reg(12);
      if (commits_seen != count_before + (err ? 0 : 1)) begin
        fail("commit right after core reset: acknowledge and cfg_commit disagree");
      end
      if (!err) begin
        end_pass();
      end
      wait_reg(6);
    end

    // Resets at random points of a commit
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      int  kind;
      int  delay;
      int  count_before;
      int  offset;
      int  lead;
      bit  accepted;
      bit  core_involved;
      bit  expect_pass;
      kind = $urandom_range(0, 2);
      delay = $urandom_range(0, 70000);
      lead = $urandom_range(0, 30000);
      offset = $urandom_range(0, 30000);
      core_involved = (kind != 1);
      program_predicates();
      for (int p = 0; p < PREDICATES; p++) begin
        committed_model[p] = predicate_model[p];
      end
      count_before = commits_seen;
      watch_late_commit = 1'b1;
      fork
        begin
          #(real'(lead));
          access(1'b1, 9'h140, 64'd1, done, err, rdata);
        end
        begin
          #(real'(delay));
          if (kind == 0) begin
            core_reset_pulse($urandom_range(16, 24));
          end else if (kind == 1) begin
            reg_reset_pulse($urandom_range(8, 10));
          end else begin
            fork
              core_reset_pulse($urandom_range(16, 40));
              begin
                #(real'(offset));
                reg_reset_pulse($urandom_range(8, 10));
              end
            join
          end
        end
      join
      accepted = done && !err;
      wait_reg(20);
      outcome[kind][accepted ? ((commits_seen != count_before) ? 2 : 1) : 0]++;
      watch_late_commit = 1'b0;
      if (commits_seen - count_before > 1) begin
        fail($sformatf("round %0d: commit taken %0d times", round, commits_seen - count_before));
      end
      if (!accepted && commits_seen != count_before) begin
        fail($sformatf("round %0d: commit taken without its acknowledge", round));
      end
      if (core_involved && commits_after_core_reset != 0) begin
        fail($sformatf("round %0d: commit taken after the core reset that cut it", round));
        commits_after_core_reset = 0;
      end
      if (reg_rst_n && kind != 0) begin
        for (int p = 0; p < PREDICATES; p++) begin
          predicate_model[p] = 64'd0;
        end
      end
      expect_pass = model_pass;
      status_expect(expect_pass, 1'b0, $sformatf("round %0d kind %0d delay %0d status", round, kind, delay));
      if (!core_involved && accepted && commits_seen == count_before && expect_pass) begin
        fail($sformatf("round %0d: pass active without a commit", round));
      end
      check_predicates($sformatf("round %0d predicates", round));
      if (expect_pass) begin
        write_expect(9'h140, 64'd1, 1'b1, "commit while the cut commit's pass runs");
        end_pass();
        wait_reg(4);
      end
      // The block must take a fresh commit afterwards
      commit_expect_taken($sformatf("round %0d fresh commit", round));
      end_pass();
      wait_reg(4);
    end

    // Register-port reset at every phase of a commit
    // reg_rst_n falls at offsets from 25 ns before to 48 ns after csr_req
    // rises, in steps of an eighth of a reg_clk cycle with a random part so
    // that the clk phase moves too. Kind 0 is reg_rst_n alone, kind 1 both
    // resets together, each at its minimum length.
    for (int kind = 0; kind < 2; kind++) begin
      int pattern;
      int prior_pattern;
      pattern = 0;
      prior_pattern = -1;
      if (model_pass) begin
        end_pass();
        wait_reg(4);
      end
      for (int step = 0; step < 117; step++) begin
        int  count_before;
        int  offset;
        bit  taken;
        bit  accepted;
        offset = -25000 + 625 * step + int'($urandom_range(0, 624));
        pattern = (prior_pattern == 0) ? 1 : 0;
        for (int p = 0; p < PREDICATES; p++) begin
          predicate_model[p] = sweep_predicate(p, pattern);
          committed_model[p] = predicate_model[p];
          write_expect(9'h100 + 9'(p), predicate_model[p], 1'b0, "sweep predicate write");
        end
        cfg_prior = cfg_now;
        cfg_written = packed_set(pattern);
        sweep_zero_allowed = kind == 1;
        count_before = commits_seen;
        watch_late_commit = 1'b1;
        sweep_watch = 1'b1;
        // The request rises at the fifth falling reg_clk edge from here
        @(negedge reg_clk);
        fork
          begin
            wait_reg(4);
            access(1'b1, 9'h140, 64'd1, done, err, rdata, 1'b0, 1'b1);
          end
          begin
            #(real'(offset + 25000));
            if (kind == 1) begin
              fork
                core_reset_pulse(16);
                reg_reset_pulse(8);
              join
            end else begin
              reg_reset_pulse(8);
            end
          end
        join
        wait_reg(20);
        sweep_watch = 1'b0;
        watch_late_commit = 1'b0;
        taken = commits_seen != count_before;
        accepted = done && !err;
        sweep_outcome[kind][2 * int'(done) + int'(taken)]++;
        if (commits_seen - count_before > 1) begin
          fail($sformatf("sweep kind %0d offset %0d: commit taken %0d times", kind, offset,
                         commits_seen - count_before));
        end
        if (done && err) begin
          fail($sformatf("sweep kind %0d offset %0d: commit refused on an idle core", kind, offset));
        end
        if (kind == 0 && accepted && !taken) begin
          fail($sformatf("sweep offset %0d: acknowledged commit not taken", offset));
        end
        if (kind == 1 && commits_after_core_reset != 0) begin
          fail($sformatf("sweep offset %0d: commit taken after the core reset", offset));
          commits_after_core_reset = 0;
        end

        // Whole set or none, and pass active to match
        if (kind == 0) begin
          if (cfg_now !== (taken ? cfg_written : cfg_prior)) begin
            fail($sformatf("sweep offset %0d: core configuration %h, expected the %s set", offset,
                           cfg_now, taken ? "written" : "earlier"));
          end
          if (dut.pass_active !== taken) begin
            fail($sformatf("sweep offset %0d: core pass active %b, commit taken %b", offset,
                           dut.pass_active, taken));
          end
        end else begin
          if (cfg_now !== '0 || dut.pass_active !== 1'b0) begin
            fail($sformatf("sweep offset %0d: core configuration or pass kept through the core reset", offset));
          end
        end
        status_expect(kind == 0 && taken, 1'b0, $sformatf("sweep kind %0d offset %0d status", kind, offset));
        for (int p = 0; p < PREDICATES; p++) begin
          predicate_model[p] = 64'd0;
        end
        check_predicates($sformatf("sweep kind %0d offset %0d predicates", kind, offset));
        if (kind == 0 && taken) begin
          prior_pattern = pattern;
          end_pass();
          wait_reg(4);
        end else if (kind == 1) begin
          prior_pattern = -1;
        end
      end
      $display("reset sweep kind %0d: cut and dropped %0d, cut and taken %0d, answered and dropped %0d, answered and taken %0d",
               kind, sweep_outcome[kind][0], sweep_outcome[kind][1], sweep_outcome[kind][2],
               sweep_outcome[kind][3]);
      if (sweep_outcome[kind][0] == 0 || sweep_outcome[kind][1] == 0 || sweep_outcome[kind][3] == 0) begin
        fail($sformatf("reset sweep kind %0d did not reach both outcomes", kind));
      end
    end

    // Summary
    for (int k = 0; k < 3; k++) begin
      $display("reset kind %0d: refused or cut %0d, accepted and dropped %0d, accepted and taken %0d",
               k, outcome[k][0], outcome[k][1], outcome[k][2]);
    end
    if (failures == 0) begin
      $display("PASS rf_csr_port_tb commits=%0d", commits_seen);
    end else begin
      $fatal(1, "FAIL rf_csr_port_tb failures=%0d", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400000000.0);
    $fatal(1, "FAIL rf_csr_port_tb watchdog");
  end

endmodule
