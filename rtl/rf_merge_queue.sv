// Mini-block order queue of the reorder buffer
module rf_merge_queue #(
  parameter int DEPTH = 40,
  parameter int WIDTH = 26,
  parameter int PW = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,

  output logic [PW-1:0]    count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;

  assign head_valid = (count != '0);
  assign head_data = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // The checks start once this domain has been in reset, because the state at
  // power-up is random.
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(pop && (count == '0)));
      assert (!(push && !pop && (count == PW'(DEPTH))));
    end
  end
`endif

endmodule
