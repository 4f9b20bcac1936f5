// Bound sets and the comparators of all four lanes against every bound.
// The rebuilt bounds are written into the shadow set and the chunk marker copies
// the shadow set into the active one. Each lane's row is first copied into
// ROW_COPIES registers, each of which feeds a share of the bounds, and every
// compare then takes two cycles. A result with both less and greater set is unknown,
// and one with neither set is equal.
module rf_compare_bank
  import rf_pkg::*;
#(
  parameter int PREDICATES = 13
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    cbi_valid,
  input  logic [5:0]                              cbi_index,
  input  logic [63:0]                             cbi_code,
  input  logic [6:0]                              cbi_length,
  input  logic                                    cbi_cut,
  input  logic                                    marker,

  input  logic [LANES_PER_SLICE-1:0]              row_valid,
  input  logic [LANES_PER_SLICE-1:0]              row_last,
  input  logic [LANES_PER_SLICE-1:0]              row_undecodable,
  input  logic [LANES_PER_SLICE*64-1:0]           row_code,
  input  logic [LANES_PER_SLICE*8-1:0]            row_length,

  output logic [LANES_PER_SLICE-1:0]              cmp_valid,
  output logic [LANES_PER_SLICE-1:0]              cmp_last,
  output logic [LANES_PER_SLICE-1:0]              cmp_undecodable,
  output logic [LANES_PER_SLICE*2*PREDICATES-1:0] cmp_less,
  output logic [LANES_PER_SLICE*2*PREDICATES-1:0] cmp_greater
);

  localparam int BOUNDS = 2 * PREDICATES;
  localparam int ROW_COPIES = 8;
  localparam int BOUNDS_PER_COPY = (BOUNDS + ROW_COPIES - 1) / ROW_COPIES;

  // Broadcast input register
  logic        write_valid;
  logic [5:0]  write_index;
  logic [63:0] write_code;
  logic [6:0]  write_length;
  logic        write_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= 6'd0;
      write_code <= 64'd0;
      write_length <= 7'd0;
      write_cut <= 1'b0;
    end else begin
      write_valid <= cbi_valid;
      write_index <= cbi_index;
      write_code <= cbi_code;
      write_length <= cbi_length;
      write_cut <= cbi_cut;
    end
  end

  // Bound sets. Each bound of each set sits behind its own clock gate, which is
  // also open during reset so that the synchronous reset reaches the flops.
  logic [63:0] active_code [BOUNDS];
  logic [6:0]  active_length [BOUNDS];
  logic        active_cut [BOUNDS];

  for (genvar b = 0; b < BOUNDS; b++) begin : g_bound
    logic shadow_clk;
    logic active_clk;
    logic shadow_enable;
    logic active_enable;
    logic [63:0] shadow_code;
    logic [6:0]  shadow_length;
    logic        shadow_cut;
    logic [63:0] bound_code;
    logic [6:0]  bound_length;
    logic        bound_cut;

    assign shadow_enable = !rst_n || (write_valid && write_index == b[5:0]);
    assign active_enable = !rst_n || marker;

    rf_clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (shadow_enable),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    rf_clock_gate u_active_gate (
      .clk        (clk),
      .enable     (active_enable),
      .test_enable(scan_en),
      .gated_clk  (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_code <= 64'd0;
        shadow_length <= 7'd0;
        shadow_cut <= 1'b0;
      end else begin
        shadow_code <= write_code;
        shadow_length <= write_length;
        shadow_cut <= write_cut;
      end
    end

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        bound_code <= 64'd0;
        bound_length <= 7'd0;
        bound_cut <= 1'b0;
      end else begin
        bound_code <= shadow_code;
        bound_length <= shadow_length;
        bound_cut <= shadow_cut;
      end
    end

    assign active_code[b] = bound_code;
    assign active_length[b] = bound_length;
    assign active_cut[b] = bound_cut;
  end

  // Row copies
  logic [63:0] copy_code [LANES_PER_SLICE][ROW_COPIES];
  logic [6:0]  copy_length [LANES_PER_SLICE][ROW_COPIES];
  logic        copy_long [LANES_PER_SLICE][ROW_COPIES];
  logic [LANES_PER_SLICE-1:0] copy_valid;
  logic [LANES_PER_SLICE-1:0] copy_last;
  logic [LANES_PER_SLICE-1:0] copy_undecodable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= '0;
      copy_last <= '0;
      copy_undecodable <= '0;
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        for (int c = 0; c < ROW_COPIES; c++) begin
          copy_code[l][c] <= 64'd0;
          copy_length[l][c] <= 7'd0;
          copy_long[l][c] <= 1'b0;
        end
      end
    end else begin
      copy_valid <= row_valid;
      copy_last <= row_last;
      copy_undecodable <= row_undecodable;
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        for (int c = 0; c < ROW_COPIES; c++) begin
          copy_code[l][c] <= row_code[64*l +: 64];
          copy_length[l][c] <= row_length[8*l +: 7];
          copy_long[l][c] <= row_length[8*l+7] || (row_length[8*l+6] && row_length[8*l +: 6] != 6'd0);
        end
      end
    end
  end

  // Compare
  logic [LANES_PER_SLICE*BOUNDS-1:0] less;
  logic [LANES_PER_SLICE*BOUNDS-1:0] greater;

  for (genvar l = 0; l < LANES_PER_SLICE; l++) begin : g_lane
    for (genvar b = 0; b < BOUNDS; b++) begin : g_compare
      localparam int C = b / BOUNDS_PER_COPY;

      rf_compare_unit u_compare (
        .clk         (clk),
        .row_code    (copy_code[l][C]),
        .row_length  (copy_length[l][C]),
        .row_long    (copy_long[l][C]),
        .bound_code  (active_code[b]),
        .bound_length(active_length[b]),
        .bound_cut   (active_cut[b]),
        .less        (less[l*BOUNDS+b]),
        .greater     (greater[l*BOUNDS+b])
      );
    end
  end

  // Row flags beside the compare stages
  logic [LANES_PER_SLICE-1:0] stage_valid;
  logic [LANES_PER_SLICE-1:0] stage_last;
  logic [LANES_PER_SLICE-1:0] stage_undecodable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_undecodable <= '0;
      cmp_valid <= '0;
      cmp_last <= '0;
      cmp_undecodable <= '0;
      cmp_less <= '0;
      cmp_greater <= '0;
    end else begin
      stage_valid <= copy_valid;
      stage_last <= copy_last;
      stage_undecodable <= copy_undecodable;
      cmp_valid <= stage_valid;
      cmp_last <= stage_last;
      cmp_undecodable <= stage_undecodable;
      cmp_less <= less;
      cmp_greater <= greater;
    end
  end

endmodule
