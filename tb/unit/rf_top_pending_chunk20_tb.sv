// A table whose chunk no page opens by its number: each of its data pages has
// a header error under a number that names no table. The chunk starts at the
// next table, or at the pass-end page when that page is in error, so the
// filter goes on: the next chunk is filtered with its own table, the pass ends
// only after the rebuilds of all its tables, and the next pass runs. Interface
// document, Page format and Passes.
// This copy runs at PREDICATES 20, the most that a build takes.

`timescale 1ps / 100fs

module rf_top_pending_chunk20_tb;

  localparam string BENCH = "rf_top_pending_chunk20_tb";
  localparam int PREDICATES = 20;
  localparam int unsigned SEED = 2920;
  localparam int WATCHDOG = 60000;
  // 0 rows, page end and pass end
  localparam logic [127:0] CLOSING_BEAT = {3'b011, 125'd0};

`include "rf_top_pending_chunk.svh"

endmodule
