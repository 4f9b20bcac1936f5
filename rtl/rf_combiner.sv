// Match groups and recheck of each lane's row, registered onto the up pins
module rf_combiner
  import rf_pkg::*;
#(
  parameter int PREDICATES = 13
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [PREDICATES-1:0]                   cfg_enable,
  input  logic [2*PREDICATES-1:0]                 cfg_group,
  input  logic                                    chunk_bad,

  input  logic [LANES_PER_SLICE-1:0]              cmp_valid,
  input  logic [LANES_PER_SLICE-1:0]              cmp_last,
  input  logic [LANES_PER_SLICE-1:0]              cmp_undecodable,
  input  logic [LANES_PER_SLICE*2*PREDICATES-1:0] cmp_less,
  input  logic [LANES_PER_SLICE*2*PREDICATES-1:0] cmp_greater,

  output logic [LANES_PER_SLICE-1:0]              up_valid,
  output logic [LANES_PER_SLICE-1:0]              up_last,
  output logic [LANES_PER_SLICE*RESULT_BITS-1:0]  up_result
);

  localparam int BOUNDS = 2 * PREDICATES;

  // Enabled predicates of each group
  logic [PREDICATES-1:0] member [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < PREDICATES; p++) begin
        member[g][p] = cfg_enable[p] && cfg_group[2*p +: 2] == g[1:0];
      end
    end
  end

  // Predicate outcomes and groups
  logic [RESULT_BITS-1:0] result [LANES_PER_SLICE];

  always_comb begin
    for (int l = 0; l < LANES_PER_SLICE; l++) begin
      logic [PREDICATES-1:0] sure;
      logic [PREDICATES-1:0] possible;
      logic [3:0]            group_match;
      logic                  recheck;

      for (int p = 0; p < PREDICATES; p++) begin
        logic low_less;
        logic low_greater;
        logic high_less;
        logic high_greater;

        low_less = cmp_less[l*BOUNDS+2*p];
        low_greater = cmp_greater[l*BOUNDS+2*p];
        high_less = cmp_less[l*BOUNDS+2*p+1];
        high_greater = cmp_greater[l*BOUNDS+2*p+1];
        sure[p] = !low_less && !high_greater;
        possible[p] = !(low_less && !low_greater) && !(high_greater && !high_less) && (low_less && low_greater || high_less && high_greater);
      end

      recheck = 1'b0;
      for (int g = 0; g < 4; g++) begin
        group_match[g] = (sure & member[g]) != '0;
        recheck = recheck || (!group_match[g] && (possible & member[g]) != '0);
      end

      if (cmp_undecodable[l] || chunk_bad) begin
        result[l] = 5'b10000;
      end else begin
        result[l] = {recheck, group_match};
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= '0;
      up_last <= '0;
      up_result <= '0;
    end else begin
      up_valid <= cmp_valid;
      up_last <= cmp_valid & cmp_last;
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        up_result[RESULT_BITS*l +: RESULT_BITS] <= cmp_valid[l] ? result[l] : '0;
      end
    end
  end

endmodule
