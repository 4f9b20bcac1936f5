// rf_top at 20 predicates: predicate 17 alone, in group 1, must filter
`timescale 1ps / 100fs

module rf_top_predicates_tb;

  localparam string BENCH = "rf_top_predicates_tb";
  localparam int PREDICATES = 20;
  localparam int unsigned SEED = 2017;
  localparam int CHUNK = 8'h21;
  localparam int ROWS = 200;
  localparam int PREDICATE = 17;
  localparam int GROUP = 1;

`include "rf_top_host.svh"

  text_t       low_text;
  text_t       high_text;
  text_t       text;
  logic [63:0] rdata;
  int          in_range;
  bit          done;
  bit          idle;

  initial begin
    reset_all();

    // The top and every slice must be built for the bench's predicates
    if (dut.PREDICATES != PREDICATES) begin
      fail($sformatf("top built for %0d predicates, the bench for %0d", dut.PREDICATES, PREDICATES));
    end
    if (dut.u_slice0.PREDICATES != PREDICATES || dut.u_slice1.PREDICATES != PREDICATES ||
        dut.u_slice2.PREDICATES != PREDICATES || dut.u_slice3.PREDICATES != PREDICATES) begin
      fail($sformatf("slices built for %0d, %0d, %0d and %0d predicates, the top for %0d",
                     dut.u_slice0.PREDICATES, dut.u_slice1.PREDICATES, dut.u_slice2.PREDICATES,
                     dut.u_slice3.PREDICATES, PREDICATES));
    end

    // Bounds 34 and 35, predicate 17 alone
    table_make(0, 32, 8, 5);
    predicates_clear();
    low_text.length = 2;
    low_text.bytes = '{default: 8'd0};
    low_text.bytes[0] = 8'h40;
    low_text.bytes[1] = 8'h13;
    high_text.length = 3;
    high_text.bytes = '{default: 8'd0};
    high_text.bytes[0] = 8'hA0;
    high_text.bytes[1] = 8'h05;
    high_text.bytes[2] = 8'h77;
    bound_write(2 * PREDICATE, low_text);
    bound_write(2 * PREDICATE + 1, high_text);
    predicate_write(PREDICATE, 1'b1, GROUP);
    read(ADDR_PREDICATE + 9'(PREDICATE), rdata);
    if (rdata[20:0] != 21'h03_0211) begin
      fail($sformatf("predicate[%0d] reads %h", PREDICATE, rdata));
    end
    write(ADDR_COMMIT, 64'd1);

    // Table, then one page whose first rows lie inside the range and on its
    // bounds, then random strings
    table_send(0, CHUNK);
    rows_random(0, ROWS, 1, 3);
    text.length = 1;
    text.bytes = '{default: 8'd0};
    text.bytes[0] = 8'h60;
    row_code[0] = encode(0, text);
    row_code[1] = encode(0, low_text);
    row_code[2] = encode(0, high_text);
    text.bytes[0] = 8'h10;
    row_code[3] = encode(0, text);
    data_page_make(CHUNK, ROWS, 1'b1);
    page_send();
    rows_expect(0, ROWS);
    in_range = 0;
    foreach (expect_rows[r]) begin
      in_range += int'(expect_rows[r][GROUP]);
    end
    if (in_range == 0 || in_range == ROWS || expect_rows[0] != 5'h02) begin
      fail($sformatf("the input has %0d of %0d rows inside the range", in_range, ROWS));
    end

    wait_egress(ROWS, 1, 20000, done);
    if (!done) begin
      fail($sformatf("%0d rows and %0d pass ends out after 20000 cycles", out_rows.size(), pass_ends));
    end
    egress_check("page");

    // Rebuild figures: slice 2 searches bound 34, slice 3 bound 35
    wait_idle(40, idle);
    if (!idle) begin
      fail("pass still active after its results");
    end
    for (int s = 0; s < 4; s++) begin
      int searches;
      read(ADDR_REBUILD + 9'(s), rdata);
      $display("slice %0d: rebuild_cycles %0d rebuild_searches %0d chunk %h", s, rdata[15:0], rdata[31:16],
               rdata[39:32]);
      searches = (s == 2) ? low_text.length : (s == 3) ? high_text.length : 0;
      if (rdata[31:16] != 16'(searches) || rdata[39:32] != 8'(CHUNK) || rdata[47:40] != 8'd1) begin
        fail($sformatf("rebuild[%0d] reads %h, expected %0d searches for chunk %h", s, rdata, searches, 8'(CHUNK)));
      end
    end
    read(ADDR_ERRORS, rdata);
    if (rdata[2:0] != 3'd0) begin
      fail($sformatf("errors %b", rdata[2:0]));
    end

    finish($sformatf("rows=%0d in_range=%0d", out_rows.size(), in_range));
  end

endmodule
