// A pass whose pass-end page gives no rows ends when that page's last beat is
// taken, closed by one beat of 0 rows with page end and pass end
`timescale 1ps / 100fs

module rf_top_empty_end_tb;

  localparam string BENCH = "rf_top_empty_end_tb";
  localparam int PREDICATES = 13;
  localparam int unsigned SEED = 303;
  localparam int ROWS = 150;
  localparam int HOLD_CYCLES = 300;
  localparam int WATCHDOG = 4000;
  // 0 rows, page end and pass end
  localparam logic [127:0] CLOSING_BEAT = {3'b011, 125'd0};

`include "rf_top_host.svh"

  string faults [3] = '{"rows0", "kind2", "kind3"};

  logic [63:0] rdata;
  bit          done;
  bit          idle;
  int          ended = 0;

  task automatic configure();
    predicates_clear();
    for (int p = 0; p < 4; p++) begin
      bound_write(2 * p, text_random(1, 3));
      bound_write(2 * p + 1, text_random(1, 3));
      predicate_write(p, 1'b1, p);
    end
  endtask

  // Beat count at which the queue will have been taken whole
  function automatic int queue_end();
    return beats_taken + in_queue.size();
  endfunction

  task automatic wait_beats(input int count, input int limit, output bit reached);
    int waited;
    waited = 0;
    while (beats_taken < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    reached = beats_taken >= count;
  endtask

  initial begin
    reset_all();
    table_make(0, 40, 6, 6);
    table_make(1, 64, 4, 7);

    foreach (faults[f]) begin
      int chunk;
      int last_beat;
      int next_table_end;
      int rows_fallen;
      bit reached;

      // A pass of one good page, then a pass-end page without rows
      chunk = 16 * f + 1;
      egress_clear();
      configure();
      table_send(0, chunk);
      rows_random(0, ROWS, 1, 3);
      data_page_make(chunk, ROWS, 1'b0);
      page_send();
      rows_expect(0, ROWS);
      rows_random(0, ROWS, 1, 3);
      data_page_make(chunk, ROWS, 1'b1);
      if (header_error_make(faults[f]) != 0) begin
        fail({faults[f], " gives rows"});
      end
      page_send();
      last_beat = queue_end() - 1;
      hold_beat = last_beat;
      empty_beat_allowed = 1'b1;

      // The next pass's first page is offered at once
      table_send(1, chunk + 1);
      next_table_end = queue_end();
      write(ADDR_COMMIT, 64'd1);

      // Rows out, and the pass held while the last beat is held back
      wait_egress(ROWS, 0, WATCHDOG, done);
      wait_beats(last_beat, WATCHDOG, reached);
      if (!done || !reached) begin
        fail($sformatf("%s: %0d rows out and %0d beats taken, expected %0d and %0d", faults[f], out_rows.size(),
                       beats_taken, ROWS, last_beat));
      end
      repeat (HOLD_CYCLES) @(negedge clk);
      read(ADDR_STATUS, rdata);
      if (!rdata[0]) begin
        fail($sformatf("%s: pass active fell before the last beat of its pass-end page was taken", faults[f]));
      end
      write(ADDR_COMMIT, 64'd1, 1'b1);

      // Last beat: the pass must end
      hold_beat = -1;
      wait_beats(last_beat + 1, WATCHDOG, reached);
      wait_idle(WATCHDOG / 20, idle);
      if (!reached || !idle) begin
        fail($sformatf("%s: pass active still 1 %0d cycles after the pass-end page's last beat was taken",
                       faults[f], cycle - last_beat_cycle));
      end
      if (empty_beats != 1 || empty_beat_data !== CLOSING_BEAT || empty_beat_rows != ROWS || beats_after_empty != 0
          || pass_ends != 1) begin
        fail($sformatf("%s: %0d closing beats (last %h after %0d rows, %0d beats after it), %0d pass ends",
                       faults[f], empty_beats, empty_beat_data, empty_beat_rows, beats_after_empty, pass_ends));
      end
      rows_fallen = out_rows.size();
      if (rows_fallen != ROWS) begin
        fail($sformatf("%s: %0d rows out, expected %0d", faults[f], rows_fallen, ROWS));
      end
      for (int r = 0; r < ROWS && r < rows_fallen; r++) begin
        if (out_rows[r] !== expect_rows[r]) begin
          fail($sformatf("%s: row %0d result %h, expected %h", faults[f], r, out_rows[r], expect_rows[r]));
          break;
        end
      end

      // Only a core reset frees a hung pass
      if (!idle) begin
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        in_queue.delete();
        rst_n = 1'b1;
        repeat (10) @(negedge reg_clk);
        wait_idle(20, idle);
        empty_beat_allowed = 1'b0;
        continue;
      end
      ended++;

      // Next pass: writes accepted, its first page taken, its rows out
      egress_clear();
      empty_beat_allowed = 1'b0;
      configure();
      write(ADDR_COMMIT, 64'd1);
      wait_beats(next_table_end, WATCHDOG, reached);
      if (!reached) begin
        fail($sformatf("%s: the next pass's first page not taken", faults[f]));
      end
      rows_random(1, ROWS, 1, 3);
      data_page_make(chunk + 1, ROWS, 1'b1);
      page_send();
      rows_expect(1, ROWS);
      wait_egress(ROWS, 1, WATCHDOG, done);
      if (!done) begin
        fail($sformatf("%s: the next pass gave %0d rows and %0d pass ends", faults[f], out_rows.size(), pass_ends));
      end
      egress_check($sformatf("%s, next pass", faults[f]));
      wait_idle(40, idle);
      if (!idle) begin
        fail($sformatf("%s: the next pass did not end", faults[f]));
      end
    end

    finish($sformatf("passes_ended=%0d of %0d", ended, $size(faults)));
  end

endmodule
