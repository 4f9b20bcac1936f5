// Egress pin registers with a skid register.
// The beat ready that goes back to the packer is the skid register's own state,
// so out_ready only reaches flops placed here beside the pins. out_ready still
// decides at the edge of a transfer whether the pin registers take the next
// beat, because a valid-ready stream must not show a taken beat again.
module rf_egress_port (
  input  logic          clk,
  input  logic          rst_early_n,
  input  logic          rst_late_n,

  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [127:0]  beat_data,

  output logic [127:0]  out_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic          pass_done
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         push;
  logic         transfer;
  logic         load;

  assign beat_ready = !skid_valid;
  assign push = beat_valid && !skid_valid;
  assign transfer = out_valid && out_ready;
  assign load = transfer || !out_valid;

  // Skid register
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= beat_data;
    end
  end

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= transfer && out_data[126];
    end
  end

endmodule
