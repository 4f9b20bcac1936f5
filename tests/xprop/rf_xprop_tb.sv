// Four-state check: from an unknown start, every control output of rf_top
// is known once both resets have acted, and stays known while idle.
`timescale 1ns/1ps
module rf_xprop_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] out_data;
  logic out_valid;
  logic out_ready = 1'b1;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [8:0] csr_addr = '0;
  logic [63:0] csr_wdata = '0;
  logic csr_ack;
  logic csr_err;
  logic [63:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;
  int checks = 0;

  always #0.3448 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  rf_top dut (.*);

  // One line a point in time, which scripts/check_xprop.py judges
  task automatic check_known(input string when);
    checks++;
    if ($isunknown({in_ready, out_valid, csr_ack, csr_err})) begin
      $display("XPROP unknown %s: in_ready=%b out_valid=%b csr_ack=%b csr_err=%b", when, in_ready, out_valid, csr_ack, csr_err);
    end else begin
      $display("XPROP known %s", when);
    end
  endtask

  initial begin
    // Both resets at their minimum lengths plus margin
    #60.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);
    @(posedge clk);
    check_known("after reset");

    // Idle, then one register read
    repeat (200) @(posedge clk);
    check_known("idle");
    @(posedge reg_clk);
    csr_addr = 9'h141;
    csr_req = 1'b1;
    wait (csr_ack === 1'b1);
    @(posedge reg_clk);
    csr_req = 1'b0;
    wait (csr_ack === 1'b0);
    repeat (20) @(posedge clk);
    check_known("after a read");

    $display("XPROP DONE %0d checks", checks);
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP watchdog: no end after 20 us");
    $fatal(1);
  end

endmodule
