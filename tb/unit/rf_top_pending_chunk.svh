// Body of the pending-chunk benches (rf_top_pending_chunk at PREDICATES 13,
// rf_top_pending_chunk20 at 20), which set BENCH, PREDICATES, SEED,
// WATCHDOG and CLOSING_BEAT first
`include "rf_top_host.svh"

  // Every header error of the Interface document, Page format
  string faults [9] = '{"kind2", "kind3", "rows0", "falling", "end_high", "rows4065", "blocks", "offset0",
                        "end_low"};

  // Where the pages in error stand. E is a page with a header error under a
  // number that names no table; c is the case's chunk number.
  //   end:        table of chunk c (99 entries), then E with pass end
  //   end_two:    table of chunk c, E, then E with pass end
  //   next:       table and six pages of chunk c, table of c + 1, E, table of
  //               c + 2, then two pages of c + 2 (pass end)
  //   next_two:   as next, with two pages E after the table of c + 1
  //   next_end:   table and a page of c, table of c + 1, E, table of c + 2,
  //               then E with pass end
  //   own_after:  table of c, E, table of c + 1, a page of c, then a page of
  //               c + 1 (pass end): E was the first data page of c
  //   stays:      table and a page of c, table of c + 1, E, two pages of c,
  //               then a page of c + 1 (pass end): E belongs to chunk c
  // Each case is followed by a pass of one table and two pages.
  string places [7] = '{"end", "end_two", "next", "next_two", "next_end", "own_after", "stays"};

  logic [63:0] rdata;
  bit          done;
  bit          idle;
  int          passed = 0;
  int          runs = 0;
  int          next_passed = 0;
  int          tables_sent;
  int          rebuilds_before;

  // Bounds of 6 to 10 bytes make the rebuild of the 99-entry table long
  // against the pages' results.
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

  function automatic void table_out(input int t, input int chunk);
    table_send(t, chunk);
    tables_sent++;
  endfunction

  // A good page of chunk under table t, and its expected results
  function automatic void good_page(input int t, input int chunk, input int rows, input bit pass_end);
    rows_random(t, rows, 1, 3);
    data_page_make(chunk, rows, pass_end);
    page_send();
    rows_expect(t, rows);
  endfunction

  // A page in error of rows rows, built from a good page of chunk, and its
  // results
  function automatic int error_page(input string fault, input int chunk, input int rows, input bit pass_end);
    int given;
    rows_random(0, rows, 1, 3);
    data_page_make(chunk, rows, pass_end);
    given = header_error_make(fault);
    page_send();
    rows_expect_recheck(given);
    if (pass_end && given == 0) begin
      expect_page_ends.push_back(expect_rows.size());
    end
    return given;
  endfunction

  // Waits for the pass's results, checks them and the pass's end; gives 1
  // when the pass ended as it must
  task automatic pass_check(input string what, input bit closing, output bit ok);
    int expected_rows;
    ok = 1'b0;
    empty_beat_allowed = closing;
    expected_rows = expect_rows.size();
    wait_egress(expected_rows, 1, WATCHDOG, done);
    if (!done) begin
      fail($sformatf("%s: %0d of %0d rows and %0d pass ends after %0d cycles, %0d of %0d beats taken", what,
                     out_rows.size(), expected_rows, pass_ends, WATCHDOG, beats_taken,
                     beats_taken + in_queue.size()));
      recover();
      return;
    end
    // The copy of the rebuild count lags a rebuild by at most 9 reg_clk
    // cycles and 10 clk cycles (Interface document, Registers); 12 reg_clk
    // cycles after the pass-end beat it must hold every table of the pass.
    repeat (12) @(negedge reg_clk);
    read(ADDR_STATUS, rdata);
    if (int'(rdata[15:8]) != (rebuilds_before + tables_sent) % 256) begin
      fail($sformatf("%s: %0d of %0d rebuilds done 60 ns after the pass-end beat", what,
                     (int'(rdata[15:8]) - rebuilds_before + 256) % 256, tables_sent));
    end
    egress_check(what);
    if (closing && (empty_beats != 1 || empty_beat_data !== CLOSING_BEAT || beats_after_empty != 0)) begin
      fail($sformatf("%s: %0d closing beats (last %h, %0d beats after it)", what, empty_beats, empty_beat_data,
                     beats_after_empty));
    end
    if (!closing && empty_beats != 0) begin
      fail($sformatf("%s: %0d beats of no rows", what, empty_beats));
    end
    wait_idle(40, idle);
    if (!idle) begin
      fail($sformatf("%s: pass still active after its results", what));
      recover();
      return;
    end
    ok = 1'b1;
  endtask

  task automatic pass_begin(input int low_length, input int high_length);
    egress_clear();
    configure(low_length, high_length);
    read(ADDR_STATUS, rdata);
    rebuilds_before = int'(rdata[15:8]);
    tables_sent = 0;
    write(ADDR_COMMIT, 64'd1);
  endtask

  initial begin
    if (dut.PREDICATES != PREDICATES) begin
      fail($sformatf("top built for %0d predicates, the bench for %0d", dut.PREDICATES, PREDICATES));
    end
    reset_all();
    table_make(0, 11, 23, 4);
    table_make(1, 73, 3, 7);
    table_make(2, 99, 2, 7);
    table_make(3, 63, 4, 6);

    foreach (places[k]) begin
      foreach (faults[f]) begin
        int chunk;
        int stray;
        int given;
        bit closing;
        bit ok;
        string what;
        what = $sformatf("%s, %s", places[k], faults[f]);
        runs++;
        chunk = (16 * k + f) % 60 + 8;
        stray = chunk + 128;
        closing = 1'b0;
        pass_begin(places[k] inside {"end", "end_two"} ? 6 : 1, places[k] inside {"end", "end_two"} ? 10 : 3);
        case (places[k])
          "end": begin
            table_out(2, chunk);
            given = error_page(faults[f], stray, 212, 1'b1);
            closing = given == 0;
          end
          "end_two": begin
            table_out(2, chunk);
            void'(error_page(faults[f], stray, 300, 1'b0));
            given = error_page(faults[f], stray, 700, 1'b1);
            closing = given == 0;
          end
          "next", "next_two": begin
            table_out(3, chunk);
            for (int p = 0; p < 6; p++) begin
              good_page(3, chunk, p == 0 ? 934 : 300, 1'b0);
            end
            table_out(1, chunk + 1);
            void'(error_page(faults[f], stray, 262, 1'b0));
            if (places[k] == "next_two") begin
              void'(error_page(faults[f], stray, 500, 1'b0));
            end
            table_out(2, chunk + 2);
            good_page(2, chunk + 2, 855, 1'b0);
            good_page(2, chunk + 2, 402, 1'b1);
          end
          "next_end": begin
            table_out(3, chunk);
            good_page(3, chunk, 300, 1'b0);
            table_out(1, chunk + 1);
            void'(error_page(faults[f], stray, 262, 1'b0));
            table_out(2, chunk + 2);
            given = error_page(faults[f], stray, 212, 1'b1);
            closing = given == 0;
          end
          "own_after": begin
            table_out(3, chunk);
            void'(error_page(faults[f], stray, 300, 1'b0));
            table_out(1, chunk + 1);
            good_page(3, chunk, 600, 1'b0);
            good_page(1, chunk + 1, 400, 1'b1);
          end
          default: begin
            table_out(3, chunk);
            good_page(3, chunk, 600, 1'b0);
            table_out(1, chunk + 1);
            void'(error_page(faults[f], stray, 300, 1'b0));
            good_page(3, chunk, 300, 1'b0);
            good_page(3, chunk, 700, 1'b0);
            good_page(1, chunk + 1, 400, 1'b1);
          end
        endcase

        pass_check(what, closing, ok);
        if (!ok) begin
          continue;
        end
        read(ADDR_ERRORS, rdata);
        if (rdata[2:0] != 3'b001) begin
          fail($sformatf("%s: errors %b, expected header_error alone", what, rdata[2:0]));
          ok = 1'b0;
        end
        write(ADDR_ERRORS, 64'h7);

        // The next pass: table of chunk 60's size, 856 rows, then 246 rows
        pass_begin(1, 3);
        table_out(1, chunk + 3);
        good_page(1, chunk + 3, 856, 1'b0);
        good_page(1, chunk + 3, 246, 1'b1);
        begin
          bit next_ok;
          pass_check({what, ", next pass"}, 1'b0, next_ok);
          if (next_ok) begin
            read(ADDR_ERRORS, rdata);
            if (rdata[2:0] != 3'b000) begin
              fail($sformatf("%s, next pass: errors %b, expected none", what, rdata[2:0]));
              next_ok = 1'b0;
            end
            write(ADDR_ERRORS, 64'h7);
          end
          if (next_ok) begin
            next_passed++;
          end
          ok = ok & next_ok;
        end
        if (ok) begin
          passed++;
        end
      end
    end

    finish($sformatf("passes=%0d/%0d next_passes=%0d/%0d", passed, runs, next_passed, runs));
  end

