// Register-side reset alone during deferred reads: the first pass of the
// long_blocks case must run on whole while reg_rst_n cuts the register port
`timescale 1ps / 100fs

module rf_top_reg_reset_tb;

  localparam real CLK_HALF = 344.8;
  localparam real REG_CLK_HALF = 2500.0;
  localparam string CASE = "tests/cases/long_blocks";
  localparam int OP_WRITE = 1;
  localparam int OP_COMMIT = 4;
  localparam int FIG_SEGMENT_IN = 2;
  localparam int FIG_SEGMENT_OUT = 3;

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

  // Device under test
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [8:0]   csr_addr = '0;
  logic [63:0]  csr_wdata = '0;
  logic         csr_ack;
  logic         csr_err;
  logic [63:0]  csr_rdata;
  logic [4:0]   scan_out;

  rf_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .out_data (out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .csr_req  (csr_req),
    .csr_we   (csr_we),
    .csr_addr (csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack  (csr_ack),
    .csr_err  (csr_err),
    .csr_rdata(csr_rdata),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (5'd0),
    .scan_out (scan_out)
  );

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // Case files
  logic [271:0] ingress [8192];
  logic [127:0] egress [4096];
  logic [191:0] script [1024];
  logic [63:0]  figures [1024];
  int in_first;
  int in_count;
  int out_first;
  int out_count;

  // Register port
  task automatic access(input bit we, input logic [8:0] addr, input logic [63:0] wdata,
                        output bit err, output logic [63:0] rdata);
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 40);
    err = csr_err;
    rdata = csr_rdata;
    csr_req = 1'b0;
    if (waited >= 40) begin
      fail($sformatf("no answer to the access of %h", addr));
      return;
    end
    do begin
      @(negedge reg_clk);
    end while (csr_ack);
  endtask

  task automatic write(input logic [8:0] addr, input logic [63:0] wdata, input bit refused);
    bit err;
    logic [63:0] rdata;
    access(1'b1, addr, wdata, err, rdata);
    if (err != refused) begin
      fail($sformatf("write to %h: csr_err %0d, expected %0d", addr, err, refused));
    end
  endtask

  task automatic read(input logic [8:0] addr, output logic [63:0] rdata);
    bit err;
    access(1'b0, addr, 64'd0, err, rdata);
  endtask

  // Ingress driver
  int  beat_sent = 0;
  bit  sending = 1'b0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beat_sent <= beat_sent + 1;
      if (beat_sent + 1 < in_count) begin
        in_data <= ingress[in_first + beat_sent + 1][255:0];
      end else begin
        in_valid <= 1'b0;
      end
    end else if (sending && !in_valid && beat_sent < in_count) begin
      in_valid <= 1'b1;
      in_data <= ingress[in_first + beat_sent][255:0];
    end
  end

  // Egress against the case
  int beats_seen = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (beats_seen >= out_count) begin
        fail("egress beat beyond the pass");
      end else if (out_data !== egress[out_first + beats_seen]) begin
        fail($sformatf("egress beat %0d: %h, expected %h", beats_seen, out_data, egress[out_first + beats_seen]));
      end
      beats_seen++;
    end
  end

  // Deferred reads, before and after the reset
  int  deferred_reads = 0;
  bit  reset_done = 1'b0;
  int  deferred_after = 0;

  always @(posedge clk) begin
    if (dut.u_dispatch.read_deferred && dut.read_valid && dut.read_grant) begin
      deferred_reads++;
      if (reset_done) begin
        deferred_after++;
      end
    end
  end

  logic [63:0] rdata;

  initial begin
    logic [191:0] line;
    $readmemh({CASE, ".in.hex"}, ingress);
    $readmemh({CASE, ".out.hex"}, egress);
    $readmemh({CASE, ".csr.hex"}, script);
    $readmemh({CASE, ".fig.hex"}, figures);
    foreach (figures[k]) begin
      if (!$isunknown(figures[k]) && figures[k][47:40] == 8'd0) begin
        if (figures[k][63:56] == 8'(FIG_SEGMENT_IN)) begin
          in_first = int'(figures[k][39:20]);
          in_count = int'(figures[k][19:0]);
        end
        if (figures[k][63:56] == 8'(FIG_SEGMENT_OUT)) begin
          out_first = int'(figures[k][39:20]);
          out_count = int'(figures[k][19:0]);
        end
      end
    end
    if (in_count == 0 || out_count == 0) begin
      fail({"case files missing: ", CASE});
    end

    #(100000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);

    // The case's configuration of its first pass, and its commit
    foreach (script[k]) begin
      line = script[k];
      if ($isunknown(line) || line[191:184] == 8'(OP_COMMIT)) begin
        break;
      end
      if (line[191:184] == 8'(OP_WRITE)) begin
        write(line[136:128], line[63:0], 1'b0);
      end
    end
    write(9'h140, 64'd1, 1'b0);
    sending = 1'b1;

    // Register reset at a deferred read a third into the egress
    wait (beats_seen >= out_count / 3);
    @(posedge clk iff (dut.u_dispatch.read_deferred && dut.read_valid));
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reset_done = 1'b1;
    repeat (6) @(negedge reg_clk);
    read(9'h100, rdata);
    if (rdata != 64'd0) begin
      fail("predicate[0] not cleared by reg_rst_n");
    end
    read(9'h141, rdata);
    if (!rdata[0]) begin
      fail("the register side lost the running pass after reg_rst_n");
    end
    write(9'h07F, 64'h5A5A, 1'b1);

    fork
      begin
        wait (beats_seen == out_count);
      end
      begin
        repeat (60000) @(negedge clk);
        fail($sformatf("%0d of %0d egress beats after 60000 cycles", beats_seen, out_count));
      end
    join_any
    disable fork;
    repeat (20) @(negedge reg_clk);
    read(9'h141, rdata);
    if (rdata[0]) begin
      fail("pass still active after its last result");
    end
    if (deferred_after == 0) begin
      fail("no deferred read after the reset: the reset did not meet a deferred range");
    end

    if (failures == 0) begin
      $display("PASS rf_top_reg_reset_tb beats=%0d deferred=%0d after_reset=%0d", beats_seen, deferred_reads,
               deferred_after);
    end else begin
      $display("FAIL rf_top_reg_reset_tb failures=%0d", failures);
    end
    $finish;
  end

endmodule
