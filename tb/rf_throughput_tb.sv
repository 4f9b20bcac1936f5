// Throughput bench of rf_top: one pass from the files of model/throughput_cases.py
`timescale 1ns/1ps

module rf_throughput_tb;

  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 32768;
  localparam int CONFIG_DEPTH = 512;
  localparam int PAGE_DEPTH = 512;
  localparam real CLK_PERIOD_NS = 0.6896;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int CSR_LIMIT = 16;
  localparam int STALL_LIMIT = 20000;

  localparam logic [8:0] ADDR_STATUS = 9'h141;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (5'd0),
    .scan_out  (scan_out)
  );

  // Clocks at unrelated phases
  bit clocks_running = 1'b0;

  initial begin
    wait (clocks_running);
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(REG_PERIOD_NS * real'($urandom_range(0, 999)) / 1000.0);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Workload files
  logic [255:0] ingress_mem [IN_DEPTH];
  logic [127:0] egress_mem [OUT_DEPTH];
  logic [79:0]  config_mem [CONFIG_DEPTH];
  logic [31:0]  counts_mem [6];

  string folder;
  int in_total;
  int out_total;
  int config_total;
  int window_first;
  int window_end;
  int window_rows;

  longint cycle = 0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (clk cycle %0d)", folder, reason, cycle);
      $finish;
    end
  endtask

  // Ingress: every beat offered as soon as the last one is taken
  int in_index = 0;
  bit offering = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      in_index = in_index + 1;
    end
    if (offering && in_index < in_total) begin
      in_valid <= 1'b1;
      in_data <= ingress_mem[in_index];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Egress: every beat against the model, and the window's edges
  int out_got = 0;
  int page_index = 0;
  bit page_fresh = 1'b1;
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  longint last_beat_cycle = 0;
  longint page_first_cycle [PAGE_DEPTH];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_got >= out_total) begin
        fail($sformatf("egress beat %h beyond the expected %0d", out_data, out_total));
      end else if (out_data !== egress_mem[out_got]) begin
        fail($sformatf("egress beat %0d: got %h, expected %h", out_got, out_data, egress_mem[out_got]));
      end
      if (out_got == window_first) begin
        window_start_cycle = cycle;
      end
      if (out_got == window_end) begin
        window_end_cycle = cycle;
      end
      if (page_fresh && page_index < PAGE_DEPTH) begin
        page_first_cycle[page_index] = cycle;
      end
      page_fresh = out_data[125];
      if (out_data[125]) begin
        page_index = page_index + 1;
      end
      out_got = out_got + 1;
      last_beat_cycle = cycle;
    end
  end

  // Register port, driven and sampled at the falling edge of reg_clk
  task automatic csr_access(input bit write, input logic [8:0] address, input logic [63:0] data,
                            output logic [63:0] value);
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > CSR_LIMIT) begin
        fail($sformatf("no csr_ack at address %h", address));
      end
    end while (csr_ack !== 1'b1);
    if (csr_err !== 1'b0) begin
      fail($sformatf("access to %h refused", address));
    end
    value = csr_rdata;
    csr_req = 1'b0;
    do begin
      @(negedge reg_clk);
    end while (csr_ack !== 1'b0);
  endtask

  initial begin
    logic [63:0] value;
    int seed;
    longint waited_from;

    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    counts_mem[0] = 'x;
    $readmemh({folder, "/counts.hex"}, counts_mem);
    if ($isunknown(counts_mem[5])) begin
      fail("workload files missing");
    end
    in_total = int'(counts_mem[0]);
    out_total = int'(counts_mem[1]);
    config_total = int'(counts_mem[2]);
    window_first = int'(counts_mem[3]);
    window_end = int'(counts_mem[4]);
    window_rows = int'(counts_mem[5]);
    if (in_total > IN_DEPTH || out_total > OUT_DEPTH || config_total > CONFIG_DEPTH) begin
      fail("workload larger than the bench's memories");
    end
    $readmemh({folder, "/ingress.hex"}, ingress_mem);
    $readmemh({folder, "/egress.hex"}, egress_mem);
    $readmemh({folder, "/config.hex"}, config_mem);
    if ($isunknown(ingress_mem[in_total - 1]) || $isunknown(egress_mem[out_total - 1])
        || $isunknown(config_mem[config_total - 1])) begin
      fail("workload files shorter than their counts");
    end
    clocks_running = 1'b1;

    // Both resets, released at unrelated phases
    #(12 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    #(CLK_PERIOD_NS * real'($urandom_range(0, 2999)) / 1000.0);
    rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);

    // Bounds and predicates, then the commit, with the beats offered at once
    for (int k = 0; k < config_total; k++) begin
      if (k == config_total - 1) begin
        offering = 1'b1;
      end
      csr_access(1'b1, config_mem[k][72:64], config_mem[k][63:0], value);
    end

    // Every result, then the end of the pass
    waited_from = cycle;
    while (out_got < out_total) begin
      @(posedge clk);
      if (cycle - last_beat_cycle > STALL_LIMIT && cycle - waited_from > STALL_LIMIT) begin
        fail($sformatf("egress stalled after %0d of %0d beats, %0d of %0d ingress beats taken",
                       out_got, out_total, in_index, in_total));
      end
    end
    do begin
      csr_access(1'b0, ADDR_STATUS, '0, value);
      if (cycle - last_beat_cycle > STALL_LIMIT) begin
        fail("pass still active after its last result");
      end
    end while (value[0]);
    repeat (32) @(posedge clk);
    if (in_index != in_total) begin
      fail($sformatf("%0d of %0d ingress beats taken", in_index, in_total));
    end
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle) begin
      fail("window edges not seen");
    end

    for (int p = 0; p < page_index && p < PAGE_DEPTH; p++) begin
      $display("PAGE %0d %0d", p, page_first_cycle[p]);
    end
    $display("WINDOW rows %0d cycles %0d", window_rows, window_end_cycle - window_start_cycle);
    $display("FIGURE rows_per_cycle %0.3f", real'(window_rows) / real'(window_end_cycle - window_start_cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
