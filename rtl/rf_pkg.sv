// Predicates a pass, 6 to 20. The build may set it with RF_PREDICATES.
`ifndef RF_PREDICATES
`define RF_PREDICATES 13
`endif

package rf_pkg;

  // Size
  // The top and the hardened slices both take it from here, so that no top
  // stands on slices of another size.
  localparam int PREDICATE_COUNT = `RF_PREDICATES;

  // Page and stream
  localparam int BEAT_BITS = 256;
  localparam int PAGE_BEATS = 128;
  localparam int PAGE_BITS = BEAT_BITS * PAGE_BEATS;
  localparam int WORD_BITS = 128;
  localparam int MAX_ROWS = 4064;
  localparam int BLOCK_ROWS = 64;
  localparam int MAX_BLOCKS = 64;

  // Page kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_TABLE = 2'd1;

  // Down link item kinds
  localparam logic [1:0] DN_WORD = 2'd0;
  localparam logic [1:0] DN_DESCRIPTOR = 2'd1;
  localparam logic [1:0] DN_MARKER = 2'd2;
  localparam logic [1:0] DN_CONFIG = 2'd3;

  // Lanes and slices
  localparam int SLICES = 4;
  localparam int LANES_PER_SLICE = 4;
  localparam int LANES = SLICES * LANES_PER_SLICE;
  localparam int LANE_WORDS = 8;
  localparam int RESULT_BITS = 5;

  // Code tables
  localparam int TABLE_ENTRIES = 512;
  localparam int KEY_BITS = 96;
  localparam int TABLE_CODE_BITS = 16;
  localparam int BOUND_BYTES = 24;

  // Egress
  localparam int EGRESS_ROWS = 24;

endpackage
