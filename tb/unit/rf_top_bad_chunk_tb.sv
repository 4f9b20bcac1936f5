// Chunks whose first or only data page has a header error: later pages, chunks
// and passes must still run
`timescale 1ps / 100fs

module rf_top_bad_chunk_tb;

  localparam string BENCH = "rf_top_bad_chunk_tb";
  localparam int PREDICATES = 13;
  localparam int unsigned SEED = 404;
  localparam int ROWS = 300;
  localparam int WATCHDOG = 20000;

`include "rf_top_host.svh"

  // Every header error of the Interface document, Page format, and those of
  // them that still give rows
  string faults [9] = '{"falling", "rows0", "kind2", "kind3", "rows4065", "blocks", "offset0", "end_high",
                        "end_low"};
  string faults_with_rows [6] = '{"falling", "rows4065", "blocks", "offset0", "end_high", "end_low"};

  // No bound memory read once the core has ended the pass
  int late_reads = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_bound_server.read_en && !dut.u_csr.u_core.pass_active) begin
      late_reads++;
      if (late_reads <= 3) begin
        fail("bound memory read while no pass is active");
      end
    end
  end

  logic [63:0] rdata;
  bit          done;
  bit          idle;
  int          passed_a = 0;
  int          passed_b = 0;

  task automatic configure(input int low_length, input int high_length);
    predicates_clear();
    for (int p = 0; p < PREDICATES; p++) begin
      bound_write(2 * p, text_random(low_length, high_length));
      bound_write(2 * p + 1, text_random(low_length, high_length));
      predicate_write(p, 1'b1, p % 4);
    end
  endtask

  task automatic recover();
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    in_queue.delete();
    rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    wait_idle(20, idle);
  endtask

  task automatic expect_header_error(input string what);
    read(ADDR_ERRORS, rdata);
    if (rdata[2:0] != 3'b001) begin
      fail($sformatf("%s: errors %b, expected header_error alone", what, rdata[2:0]));
    end
    write(ADDR_ERRORS, 64'h7);
  endtask

  initial begin
    reset_all();
    table_make(0, 40, 6, 6);
    table_make(1, 64, 4, 7);
    table_make(2, 32, 8, 5);

    // Input A: three chunks in a pass, the middle one's first page in error,
    // alone or followed by a good page of its chunk
    for (int run = 0; run < 2 * $size(faults); run++) begin
      int f;
      bit follow;
      int chunk;
      int bad_rows;
      int differ;
      int expected_rows;
      string label;
      f = run % $size(faults);
      follow = run >= $size(faults);
      label = follow ? {faults[f], " then a good page"} : faults[f];
      chunk = 3 * run + 'h40;
      egress_clear();
      configure(1, 3);
      write(ADDR_COMMIT, 64'd1);

      table_send(0, chunk);
      rows_random(0, ROWS, 1, 3);
      data_page_make(chunk, ROWS, 1'b0);
      page_send();
      rows_expect(0, ROWS);

      table_send(1, chunk + 1);
      rows_random(1, ROWS, 1, 3);
      data_page_make(chunk + 1, ROWS, 1'b0);
      bad_rows = header_error_make(faults[f]);
      page_send();
      rows_expect_recheck(bad_rows);
      if (follow) begin
        rows_random(1, ROWS, 1, 3);
        data_page_make(chunk + 1, ROWS, 1'b0);
        page_send();
        rows_expect(1, ROWS);
      end

      table_send(2, chunk + 2);
      rows_random(2, ROWS, 1, 3);
      data_page_make(chunk + 2, ROWS, 1'b1);
      page_send();
      rows_expect(2, ROWS);
      differ = 0;
      for (int r = 0; r < ROWS; r++) begin
        differ += int'(expected_result(0, row_code[r]) != expected_result(2, row_code[r]));
      end
      if (differ == 0) begin
        fail("chunk 3's rows give the same results under table 1's bounds");
      end

      expected_rows = expect_rows.size();
      wait_egress(expected_rows, 1, WATCHDOG, done);
      if (!done) begin
        fail($sformatf("A, %s: %0d of %0d rows and %0d pass ends after %0d cycles, %0d of %0d beats taken",
                       label, out_rows.size(), expected_rows, pass_ends, WATCHDOG, beats_taken,
                       beats_taken + in_queue.size()));
        recover();
        continue;
      end
      egress_check($sformatf("A, %s", label));
      wait_idle(40, idle);
      if (!idle) begin
        fail($sformatf("A, %s: pass still active after its results", label));
        recover();
        continue;
      end
      expect_header_error($sformatf("A, %s", label));
      passed_a++;
    end

    // Input B: a pass whose only data page is in error with pass end, while
    // long bounds keep the rebuild running, then a second pass
    foreach (faults_with_rows[f]) begin
      int chunk;
      int bad_rows;
      string what;
      what = $sformatf("B, %s", faults_with_rows[f]);
      chunk = 2 * f + 'h80;
      egress_clear();
      configure(20, 24);
      write(ADDR_COMMIT, 64'd1);
      table_send(0, chunk);
      rows_random(0, ROWS, 1, 3);
      data_page_make(chunk, ROWS, 1'b1);
      bad_rows = header_error_make(faults_with_rows[f]);
      page_send();
      rows_expect_recheck(bad_rows);

      wait_egress(bad_rows, 0, WATCHDOG, done);
      wait_idle(WATCHDOG / 20, idle);
      if (!done || !idle) begin
        fail($sformatf("%s: first pass gave %0d of %0d rows, pass active %0d", what, out_rows.size(), bad_rows,
                       !idle));
        recover();
        continue;
      end
      for (int r = 0; r < bad_rows; r++) begin
        if (out_rows[r] !== 5'h10) begin
          fail($sformatf("%s: row %0d of the page in error gives %h", what, r, out_rows[r]));
          break;
        end
      end
      expect_header_error(what);

      // Second pass, with new bounds
      egress_clear();
      configure(1, 6);
      write(ADDR_COMMIT, 64'd1);
      table_send(2, chunk + 1);
      rows_random(2, ROWS, 1, 3);
      data_page_make(chunk + 1, ROWS, 1'b1);
      page_send();
      rows_expect(2, ROWS);
      wait_egress(ROWS, 1, WATCHDOG, done);
      if (!done) begin
        fail($sformatf("%s: second pass gave %0d of %0d rows and %0d pass ends after %0d cycles", what,
                       out_rows.size(), ROWS, pass_ends, WATCHDOG));
        recover();
        continue;
      end
      egress_check($sformatf("%s, second pass", what));
      wait_idle(40, idle);
      if (!idle) begin
        fail($sformatf("%s: second pass still active after its results", what));
        recover();
        continue;
      end
      passed_b++;
    end

    finish($sformatf("input_a=%0d/%0d input_b=%0d/%0d late_reads=%0d", passed_a, 2 * $size(faults), passed_b,
                     $size(faults_with_rows), late_reads));
  end

endmodule
