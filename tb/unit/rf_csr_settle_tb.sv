// Unit testbench of rf_csr_core: the status snapshot after a core reset
module rf_csr_settle_tb;

  localparam int PREDICATES = 13;
  localparam int SETTLE_CYCLES = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_early_n;
  logic rst_late_n;

  always #1 clk = !clk;

  rf_reset_sync u_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (1'b0),
    .rst_early_n(rst_early_n),
    .rst_late_n (rst_late_n)
  );

  // Status sources that change in every cycle
  logic [3:0]   sts_rebuild_done = '0;
  logic [31:0]  sts_rebuild_chunk = '0;
  logic [3:0]   sts_rebuild_bad = '0;
  logic [63:0]  sts_rebuild_cycles = '0;
  logic [63:0]  sts_rebuild_searches = '0;
  logic [3:0]   sts_block_overrun = '0;
  logic         err_header = 1'b0;
  logic         snapshot_acknowledge = 1'b0;

  logic                    commit_acknowledge;
  logic                    cfg_commit;
  logic [PREDICATES-1:0]   cfg_enable;
  logic [2*PREDICATES-1:0] cfg_group;
  logic [5*PREDICATES-1:0] cfg_low_length;
  logic [5*PREDICATES-1:0] cfg_high_length;
  logic                    pass_active;
  logic                    snapshot_request;
  logic [266:0]            snapshot_data;

  rf_csr_core #(
    .PREDICATES(PREDICATES)
  ) dut (
    .clk                  (clk),
    .rst_early_n          (rst_early_n),
    .rst_late_n           (rst_late_n),
    .commit_request       (1'b0),
    .commit_acknowledge   (commit_acknowledge),
    .predicate_enable     ('0),
    .predicate_group      ('0),
    .predicate_low_length ('0),
    .predicate_high_length('0),
    .cfg_commit           (cfg_commit),
    .cfg_enable           (cfg_enable),
    .cfg_group            (cfg_group),
    .cfg_low_length       (cfg_low_length),
    .cfg_high_length      (cfg_high_length),
    .pass_active          (pass_active),
    .pass_done            (1'b0),
    .err_header           (err_header),
    .sts_rebuild_done     (sts_rebuild_done),
    .sts_rebuild_chunk    (sts_rebuild_chunk),
    .sts_rebuild_bad      (sts_rebuild_bad),
    .sts_rebuild_cycles   (sts_rebuild_cycles),
    .sts_rebuild_searches (sts_rebuild_searches),
    .sts_block_overrun    (sts_block_overrun),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data)
  );

  always @(negedge clk) begin
    sts_rebuild_done <= 4'($urandom);
    sts_rebuild_chunk <= $urandom;
    sts_rebuild_bad <= 4'($urandom);
    sts_rebuild_cycles <= {$urandom, $urandom};
    sts_rebuild_searches <= {$urandom, $urandom};
    sts_block_overrun <= 4'($urandom_range(1) ? 0 : 1);
    err_header <= $urandom_range(7) == 0;
  end

  // The register side answers each request after a few cycles, as through its
  // synchronizers
  always @(posedge clk) begin
    if (snapshot_request && !snapshot_acknowledge) begin
      repeat (6) @(posedge clk);
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  int errors = 0;

  // Count the cycles after the late reset rises until the first request, and
  // hold the payload to what it was at the reset's end
  task automatic reset_and_watch(input int length, input int running);
    logic [266:0] payload;
    int           quiet;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge rst_late_n);
    @(negedge clk);
    payload = snapshot_data;
    quiet = 0;
    while (!snapshot_request && quiet < 4 * SETTLE_CYCLES) begin
      @(posedge clk);
      #0.1;
      if (!snapshot_request) begin
        quiet++;
      end
      if (!snapshot_request && snapshot_data !== payload) begin
        $display("SETTLE FAIL the payload changed %0d cycles after the core reset", quiet);
        errors++;
        payload = snapshot_data;
      end
    end
    if (quiet < SETTLE_CYCLES || quiet > SETTLE_CYCLES + 4) begin
      $display("SETTLE FAIL the first request after the core reset came after %0d cycles, expected %0d", quiet,
               SETTLE_CYCLES);
      errors++;
    end else begin
      $display("settle: request %0d cycles after a core reset of %0d cycles", quiet, length);
    end
    repeat (running) @(posedge clk);
  endtask

  initial begin
    reset_and_watch(20, 200);
    reset_and_watch(16, 57);
    reset_and_watch(16, 3);
    reset_and_watch(40, 120);
    if (errors == 0) begin
      $display("SETTLE PASS");
    end else begin
      $error("SETTLE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
