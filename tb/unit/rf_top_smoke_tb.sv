// Smoke testbench of rf_top: one commit, a 16-entry code table and one data
// page of 100 rows, with every result checked against a one-predicate model
`timescale 1ps / 100fs

module rf_top_smoke_tb;

  localparam real CLK_HALF = 344.8;
  localparam real REG_CLK_HALF = 2500.0;
  localparam int ROWS = 100;
  localparam int CHUNK = 5;
  localparam int LOW_NIBBLE = 3;
  localparam int HIGH_NIBBLE = 9;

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

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Register port
  task automatic access(input bit we, input logic [8:0] addr, input logic [63:0] wdata,
                        output bit err, output logic [63:0] rdata);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    do begin
      @(negedge reg_clk);
    end while (!csr_ack);
    err = csr_err;
    rdata = csr_rdata;
    csr_req = 1'b0;
    do begin
      @(negedge reg_clk);
    end while (csr_ack);
  endtask

  task automatic write_expect_ok(input logic [8:0] addr, input logic [63:0] wdata);
    bit err;
    logic [63:0] rdata;
    access(1'b1, addr, wdata, err, rdata);
    if (err) begin
      fail($sformatf("write to %h refused", addr));
    end
  endtask

  task automatic read(input logic [8:0] addr, output logic [63:0] rdata);
    bit err;
    access(1'b0, addr, 64'd0, err, rdata);
  endtask

  // Pages, in stream order
  logic [255:0] pages [256];
  int           page_beats = 0;

  function automatic void put_bits(input int page, input int position, input int width, input logic [63:0] value);
    for (int k = 0; k < width; k++) begin
      pages[128 * page + (position + k) / 256][(position + k) % 256] = value[width - 1 - k];
    end
  endfunction

  // Row i carries the 4-bit code i % 16 behind the prefix 3
  function automatic int row_nibble(input int row);
    return row % 16;
  endfunction

  task automatic build_pages();
    logic [127:0] entry;
    for (int b = 0; b < 256; b++) begin
      pages[b] = '0;
    end

    // Code table: entry i has key byte 16 i, code i in 4 bits, one byte consumed
    pages[0][1:0] = 2'd1;
    pages[0][15:8] = 8'(CHUNK);
    pages[0][23:16] = 8'd16;
    pages[0][40:32] = 9'd0;
    pages[0][57:48] = 10'd16;
    for (int i = 0; i < 16; i++) begin
      entry = '0;
      entry[95:88] = 8'(16 * i);
      entry[111:108] = 4'(i);
      entry[116:112] = 5'd4;
      entry[123:120] = 4'd1;
      if (i == 0) begin
        pages[0][255:128] = entry;
      end else begin
        pages[(i + 1) / 2][128 * ((i + 1) % 2) +: 128] = entry;
      end
    end

    // Data page: two mini-blocks of 64 and 36 rows, 8 bits a row
    pages[128][1:0] = 2'd0;
    pages[128][2] = 1'b1;
    pages[128][15:8] = 8'(CHUNK);
    pages[128][27:16] = 12'(ROWS);
    pages[128][38:32] = 7'd2;
    pages[128][63:48] = 16'(256 + 8 * ROWS);
    pages[128][79:64] = 16'd256;
    pages[128][95:80] = 16'(256 + 8 * 64);
    for (int r = 0; r < ROWS; r++) begin
      put_bits(1, 256 + 8 * r, 4, 64'd3);
      put_bits(1, 256 + 8 * r + 4, 4, 64'(row_nibble(r)));
    end
    page_beats = 256;
  endtask

  // Ingress driver
  int beat_sent = 0;
  bit sending = 1'b0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beat_sent <= beat_sent + 1;
      if (beat_sent + 1 < page_beats) begin
        in_data <= pages[beat_sent + 1];
      end else begin
        in_valid <= 1'b0;
      end
    end else if (sending && !in_valid && beat_sent < page_beats) begin
      in_valid <= 1'b1;
      in_data <= pages[beat_sent];
    end
  end

  // Egress monitor
  int  rows_seen = 0;
  int  beats_seen = 0;
  bit  page_end_seen = 1'b0;
  bit  pass_end_seen = 1'b0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      int count;
      count = int'(out_data[124:120]);
      beats_seen++;
      if (count < 1 || count > 24) begin
        fail($sformatf("egress beat with %0d rows", count));
      end
      for (int i = 0; i < count; i++) begin
        int nibble;
        logic [4:0] expected;
        nibble = row_nibble(rows_seen + i);
        expected = '0;
        expected[0] = (nibble >= LOW_NIBBLE) && (nibble <= HIGH_NIBBLE);
        if (out_data[5 * i +: 5] !== expected) begin
          fail($sformatf("row %0d: result %b, expected %b", rows_seen + i, out_data[5 * i +: 5], expected));
        end
      end
      for (int i = count; i < 24; i++) begin
        if (out_data[5 * i +: 5] !== 5'd0) begin
          fail($sformatf("unused row %0d of a beat is not 0", i));
        end
      end
      rows_seen += count;
      if (out_data[125]) begin
        page_end_seen = 1'b1;
        if (rows_seen != ROWS) begin
          fail($sformatf("page end after %0d rows", rows_seen));
        end
      end
      if (out_data[126]) begin
        pass_end_seen = 1'b1;
      end
    end
  end

  logic [63:0] rdata;
  bit          err;

  initial begin
    build_pages();
    #(100000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);

    // Bounds: low bound of predicate 0 is the byte 0x30, high bound 0x90
    write_expect_ok(9'h000, {8'(16 * LOW_NIBBLE), 56'd0});
    write_expect_ok(9'h001, 64'd0);
    write_expect_ok(9'h002, 64'd0);
    write_expect_ok(9'h003, {8'(16 * HIGH_NIBBLE), 56'd0});
    write_expect_ok(9'h004, 64'd0);
    write_expect_ok(9'h005, 64'd0);
    write_expect_ok(9'h100, 64'h0000_0000_0001_0101);
    write_expect_ok(9'h140, 64'd1);
    read(9'h141, rdata);
    if (!rdata[0]) begin
      fail("pass not active after commit");
    end

    // Pages
    sending = 1'b1;
    fork
      begin
        wait (pass_end_seen);
      end
      begin
        repeat (20000) @(negedge clk);
        fail("no pass end within 20000 cycles");
      end
    join_any
    disable fork;

    repeat (20) @(negedge reg_clk);
    read(9'h141, rdata);
    if (rdata[0]) begin
      fail("pass still active after the pass end beat");
    end
    if (rdata[15:8] != 8'd1) begin
      fail($sformatf("rebuild count %0d, expected 1", rdata[15:8]));
    end
    read(9'h142, rdata);
    if (rdata[2:0] != 3'd0) begin
      fail($sformatf("errors %b", rdata[2:0]));
    end
    for (int s = 0; s < 4; s++) begin
      logic [63:0] worst;
      read(9'h148 + 9'(s), rdata);
      read(9'h150 + 9'(s), worst);
      $display("slice %0d: rebuild_cycles %0d rebuild_searches %0d chunk %0d margin %0d",
               s, rdata[15:0], rdata[31:16], rdata[39:32], $signed(worst[15:0]));
      if (rdata[39:32] != 8'(CHUNK) || rdata[47:40] != 8'd1) begin
        fail($sformatf("slice %0d rebuild record %h", s, rdata));
      end
      if ($signed(worst[15:0]) < 0) begin
        fail($sformatf("slice %0d rebuild over its budget", s));
      end
    end
    if (rows_seen != ROWS || !page_end_seen) begin
      fail($sformatf("%0d rows seen in %0d beats", rows_seen, beats_seen));
    end

    if (failures == 0) begin
      $display("PASS rf_top_smoke_tb rows=%0d beats=%0d", rows_seen, beats_seen);
    end else begin
      $fatal(1, "FAIL rf_top_smoke_tb failures=%0d", failures);
    end
    $finish;
  end

endmodule
