// Pages with a header error whose chunk number names no table of the pass, or
// an older table: each gives its rows with recheck set and sets header_error,
// the pages after it are filtered with the current chunk's table, and the pass
// ends with its pass-end page. Interface document, Page format and Passes.
`timescale 1ps / 100fs

module rf_top_error_chunk_tb;

  localparam string BENCH = "rf_top_error_chunk_tb";
  localparam int PREDICATES = 13;
  localparam int unsigned SEED = 606;
  localparam int ROWS = 300;
  localparam int WATCHDOG = 20000;
  // 0 rows, page end and pass end
  localparam logic [127:0] CLOSING_BEAT = {3'b011, 125'd0};

`include "rf_top_host.svh"

  // Every header error of the Interface document, Page format
  string faults [9] = '{"kind2", "kind3", "rows0", "falling", "end_high", "rows4065", "blocks", "offset0",
                        "end_low"};

  // Where the page in error stands in its pass
  //   between: table of chunk c, pages A, E, B and C (pass end), E naming no table
  //   first:   table of chunk c, pages E, A and B (pass end), E naming no table
  //   older:   tables and pages of chunks c and c + 1, then E naming chunk c,
  //            then C of chunk c + 1 (pass end)
  //   end:     table of chunk c, page A, then E with pass end, naming no table
  //   alone:   E with pass end and no table at all, for the faults without rows
  string places [5] = '{"between", "first", "older", "end", "alone"};

  logic [63:0] rdata;
  bit          done;
  bit          idle;
  int          passed = 0;
  int          runs = 0;

  task automatic configure();
    predicates_clear();
    for (int p = 0; p < PREDICATES; p++) begin
      bound_write(2 * p, text_random(1, 3));
      bound_write(2 * p + 1, text_random(1, 3));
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

  // A good page of chunk under table t, and its expected results
  function automatic void good_page(input int t, input int chunk, input int rows, input bit pass_end);
    rows_random(t, rows, 1, 3);
    data_page_make(chunk, rows, pass_end);
    page_send();
    rows_expect(t, rows);
  endfunction

  // The page in error, built from a good page of chunk, and its results
  function automatic int error_page(input string fault, input int chunk, input bit pass_end);
    int rows;
    rows_random(0, ROWS, 1, 3);
    data_page_make(chunk, ROWS, pass_end);
    rows = header_error_make(fault);
    page_send();
    rows_expect_recheck(rows);
    if (pass_end && rows == 0) begin
      expect_page_ends.push_back(expect_rows.size());
    end
    return rows;
  endfunction

  initial begin
    reset_all();
    table_make(0, 40, 6, 6);
    table_make(1, 64, 4, 7);

    foreach (places[k]) begin
      foreach (faults[f]) begin
        int chunk;
        int stray;
        int error_rows;
        int expected_rows;
        string what;
        what = $sformatf("%s, %s", places[k], faults[f]);
        if (places[k] == "alone" && !(faults[f] inside {"kind2", "kind3", "rows0"})) begin
          continue;
        end
        runs++;
        chunk = (16 * k + f) % 64 + 8;
        stray = chunk + 128;
        egress_clear();
        configure();
        write(ADDR_COMMIT, 64'd1);
        case (places[k])
          "between": begin
            table_send(0, chunk);
            good_page(0, chunk, 934, 1'b0);
            error_rows = error_page(faults[f], stray, 1'b0);
            good_page(0, chunk, ROWS, 1'b0);
            good_page(0, chunk, ROWS, 1'b1);
          end
          "first": begin
            table_send(0, chunk);
            error_rows = error_page(faults[f], stray, 1'b0);
            good_page(0, chunk, ROWS, 1'b0);
            good_page(0, chunk, ROWS, 1'b1);
          end
          "older": begin
            table_send(0, chunk);
            good_page(0, chunk, ROWS, 1'b0);
            table_send(1, chunk + 1);
            good_page(1, chunk + 1, ROWS, 1'b0);
            error_rows = error_page(faults[f], chunk, 1'b0);
            good_page(1, chunk + 1, ROWS, 1'b1);
          end
          "end": begin
            table_send(0, chunk);
            good_page(0, chunk, ROWS, 1'b0);
            error_rows = error_page(faults[f], stray, 1'b1);
          end
          default: begin
            error_rows = error_page(faults[f], stray, 1'b1);
          end
        endcase
        empty_beat_allowed = error_rows == 0 && places[k] inside {"end", "alone"};

        expected_rows = expect_rows.size();
        wait_egress(expected_rows, 1, WATCHDOG, done);
        if (!done) begin
          fail($sformatf("%s: %0d of %0d rows and %0d pass ends after %0d cycles, %0d of %0d beats taken", what,
                         out_rows.size(), expected_rows, pass_ends, WATCHDOG, beats_taken,
                         beats_taken + in_queue.size()));
          recover();
          continue;
        end
        egress_check(what);
        if (empty_beat_allowed && (empty_beats != 1 || empty_beat_data !== CLOSING_BEAT || beats_after_empty != 0)) begin
          fail($sformatf("%s: %0d closing beats (last %h, %0d beats after it)", what, empty_beats, empty_beat_data,
                         beats_after_empty));
        end
        wait_idle(40, idle);
        if (!idle) begin
          fail($sformatf("%s: pass still active after its results", what));
          recover();
          continue;
        end
        read(ADDR_ERRORS, rdata);
        if (rdata[2:0] != 3'b001) begin
          fail($sformatf("%s: errors %b, expected header_error alone", what, rdata[2:0]));
        end
        write(ADDR_ERRORS, 64'h7);
        passed++;
      end
    end

    // A last pass after them all
    egress_clear();
    empty_beat_allowed = 1'b0;
    configure();
    write(ADDR_COMMIT, 64'd1);
    table_send(1, 3);
    good_page(1, 3, ROWS, 1'b1);
    wait_egress(ROWS, 1, WATCHDOG, done);
    if (!done) begin
      fail($sformatf("last pass: %0d of %0d rows and %0d pass ends", out_rows.size(), ROWS, pass_ends));
    end else begin
      egress_check("last pass");
    end

    finish($sformatf("passes=%0d/%0d", passed, runs));
  end

endmodule
