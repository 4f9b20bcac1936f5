// One row against one bound in two stages: less, greater, both for unknown, neither for equal
module rf_compare_unit (
  input  logic        clk,
  input  logic [63:0] row_code,
  input  logic [6:0]  row_length,
  input  logic        row_long,
  input  logic [63:0] bound_code,
  input  logic [6:0]  bound_length,
  input  logic        bound_cut,
  output logic        less,
  output logic        greater
);

  // Halves and lengths, registered
  logic high_less;
  logic high_equal;
  logic low_less;
  logic low_equal;
  logic length_less;
  logic length_equal;
  logic long_row;
  logic cut;

  always_ff @(posedge clk) begin
    high_less <= row_code[63:32] < bound_code[63:32];
    high_equal <= row_code[63:32] == bound_code[63:32];
    low_less <= row_code[31:0] < bound_code[31:0];
    low_equal <= row_code[31:0] == bound_code[31:0];
    length_less <= row_length < bound_length;
    length_equal <= row_length == bound_length;
    long_row <= row_long;
    cut <= bound_cut;
  end

  logic code_less;
  logic code_equal;

  assign code_less = high_less || (high_equal && low_less);
  assign code_equal = high_equal && low_equal;

  // Tie rules
  always_comb begin
    if (!code_equal) begin
      less = code_less;
      greater = !code_less;
    end else if (long_row) begin
      less = 1'b1;
      greater = 1'b1;
    end else if (cut) begin
      less = 1'b1;
      greater = 1'b0;
    end else begin
      less = length_less;
      greater = !length_less && !length_equal;
    end
  end

endmodule
