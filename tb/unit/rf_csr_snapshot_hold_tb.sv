// rf_csr across core resets: the status payload holds while the register side may take it
`timescale 1ps / 100fs

module rf_csr_snapshot_hold_tb;

  localparam int PREDICATES = 13;
  localparam real CLK_HALF = 344.8;
  localparam real REG_CLK_HALF = 2500.0;
  localparam int RESETS = 400;
  localparam int unsigned SEED = 5150;

  int unsigned random_state = SEED;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Clocks at the rated periods
  // The offset of 0.4 ps keeps every clk edge off the 0.8 ps grid on which
  // both clocks' edges could meet, so no two edges share a time step.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real  reg_clk_stretch = 0.0;

  initial begin
    #(1000.4);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    forever begin
      #(REG_CLK_HALF + reg_clk_stretch);
      reg_clk_stretch = 0.0;
      reg_clk = 1'b1;
      #(REG_CLK_HALF);
      reg_clk = 1'b0;
    end
  end

  // Resets through the design's synchronizers
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_early_n;
  logic rst_late_n;
  logic reg_rst_early_n;
  logic reg_rst_late_n;

  rf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (1'b0),
    .rst_early_n(rst_early_n),
    .rst_late_n (rst_late_n)
  );

  rf_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (1'b0),
    .rst_early_n(reg_rst_early_n),
    .rst_late_n (reg_rst_late_n)
  );

  // Status sources that change in every core cycle
  logic [3:0]  sts_rebuild_done = '0;
  logic [31:0] sts_rebuild_chunk = '0;
  logic [3:0]  sts_rebuild_bad = '0;
  logic [63:0] sts_rebuild_cycles = '0;
  logic [63:0] sts_rebuild_searches = '0;
  logic [3:0]  sts_block_overrun = '0;
  logic        err_header = 1'b0;

  always @(negedge clk) begin
    sts_rebuild_done <= 4'(random_next());
    sts_rebuild_chunk <= random_next();
    sts_rebuild_bad <= 4'(random_next());
    sts_rebuild_cycles <= {random_next(), random_next()};
    sts_rebuild_searches <= {random_next(), random_next()};
    sts_block_overrun <= 4'(random_range(0, 7) == 0);
    err_header <= random_range(0, 7) == 0;
  end

  // Device under test, register port idle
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

  rf_csr #(
    .PREDICATES(PREDICATES)
  ) dut (
    .reg_clk             (reg_clk),
    .reg_rst_early_n     (reg_rst_early_n),
    .reg_rst_late_n      (reg_rst_late_n),
    .csr_req             (1'b0),
    .csr_we              (1'b0),
    .csr_addr            (9'd0),
    .csr_wdata           (64'd0),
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
    .pass_done           (1'b0),
    .err_header          (err_header),
    .sts_rebuild_done    (sts_rebuild_done),
    .sts_rebuild_chunk   (sts_rebuild_chunk),
    .sts_rebuild_bad     (sts_rebuild_bad),
    .sts_rebuild_cycles  (sts_rebuild_cycles),
    .sts_rebuild_searches(sts_rebuild_searches),
    .sts_block_overrun   (sts_block_overrun)
  );

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // The payload must not change while the register side's synchronized
  // request is 1, since the register side may load it at any of those edges
  int changes_held = 0;
  int changes_free = 0;

  always @(dut.snapshot_data) begin
    if (dut.snapshot_request_sync === 1'b1) begin
      changes_held++;
      fail("snapshot payload changed while the register side's synchronized request is 1");
    end else begin
      changes_free++;
    end
  end

  // Requests that a core reset withdrew before their acknowledge
  // These read the values from before the edge.
  int withdrawn = 0;
  int takes = 0;

  always @(posedge clk) begin
    if (dut.snapshot_request && !dut.u_core.snapshot_acknowledge_sync && !rst_early_n) begin
      withdrawn++;
    end
  end

  always @(posedge reg_clk) begin
    if (dut.snapshot_take) begin
      takes++;
    end
  end

  initial begin
    #(50000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (100) @(posedge clk);

    for (int k = 0; k < RESETS; k++) begin
      int takes_before;

      // Reset at a random time within the handshake
      reg_clk_stretch = 0.1 * real'(random_range(0, 6896));
      #(0.1 * real'(random_range(0, 400000)));
      rst_n = 1'b0;
      repeat (random_range(16, 24)) @(posedge clk);
      #(0.1 * real'(random_range(0, 6896)));
      rst_n = 1'b1;

      // The snapshot must run again after the reset
      @(posedge rst_late_n);
      takes_before = takes;
      repeat (200) @(posedge clk);
      if (takes == takes_before) begin
        fail($sformatf("no snapshot taken within 200 cycles of core reset %0d", k));
      end
    end

    if (withdrawn < RESETS / 4) begin
      fail($sformatf("only %0d of %0d resets met a pending request", withdrawn, RESETS));
    end
    $display("resets %0d, requests withdrawn %0d, payload changes %0d with the request synchronized and %0d without",
             RESETS, withdrawn, changes_held, changes_free);
    if (failures == 0) begin
      $display("PASS rf_csr_snapshot_hold_tb resets=%0d withdrawn=%0d", RESETS, withdrawn);
    end else begin
      $display("FAIL rf_csr_snapshot_hold_tb failures=%0d changes_held=%0d withdrawn=%0d", failures, changes_held,
               withdrawn);
    end
    $finish;
  end

endmodule
