// Reset synchronizer with an early and a late output.
// Both edges of the pin are sampled, so the domain enters and leaves reset at
// its own clock edge. rst_early_n leads rst_late_n by one cycle: handshake
// outputs and memory enables are cleared from it, so that no transfer or write
// completes at the edge that resets the logic behind it. test_mode hands reset
// to the pin for scan.
module rf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_late_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign rst_early_n = test_mode ? rst_pin_n : stage3;
  assign rst_late_n = test_mode ? rst_pin_n : stage4;

endmodule
