// Unit testbench of the 128x64 register file wrapper: masked writes against a word model
module rf_regfile_mask_tb;

  logic        clk = 1'b0;
  logic        write_en = 1'b0;
  logic [6:0]  write_addr = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic        read_en = 1'b0;
  logic [6:0]  read_addr = '0;
  logic [63:0] read_data;

  always #1 clk = !clk;

  rf_regfile_128x64 dut (
    .write_clk (clk),
    .write_en  (write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_clk  (clk),
    .read_en   (read_en),
    .read_addr (read_addr),
    .read_data (read_data)
  );

  logic [63:0] model [128];
  int          errors = 0;

  task automatic write_word(input logic [6:0] addr, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    write_en = 1'b1;
    write_addr = addr;
    write_data = data;
    write_mask = mask;
    @(negedge clk);
    write_en = 1'b0;
    model[addr] = (model[addr] & ~mask) | (data & mask);
  endtask

  task automatic check_word(input logic [6:0] addr);
    @(negedge clk);
    read_en = 1'b1;
    read_addr = addr;
    @(negedge clk);
    read_en = 1'b0;
    if (read_data !== model[addr]) begin
      $display("REGFILE FAIL address %0d: got %h, expected %h (bits %h differ)", addr, read_data, model[addr],
               read_data ^ model[addr]);
      errors++;
    end
  endtask

  // Five-bit slots as the reorder buffer writes them, then single bits
  logic [63:0] mask;

  initial begin
    for (int a = 0; a < 128; a++) begin
      write_word(7'(a), 64'(a) * 64'h0123_4567_89ab_cdef, '1);
    end

    for (int round = 0; round < 4; round++) begin
      for (int a = 0; a < 128; a++) begin
        mask = '0;
        for (int k = 0; k < 12; k++) begin
          if ($urandom_range(1)) begin
            mask[5*k +: 5] = 5'h1f;
          end
        end
        write_word(7'(a), {$urandom, $urandom}, mask);
      end
      for (int a = 0; a < 128; a++) begin
        check_word(7'(a));
      end
    end

    for (int b = 0; b < 64; b++) begin
      write_word(7'(b), ~model[b], 64'd1 << b);
      write_word(7'(b + 64), ~model[b + 64], ~(64'd1 << b));
    end
    for (int a = 0; a < 128; a++) begin
      check_word(7'(a));
    end

    if (errors == 0) begin
      $display("REGFILE PASS");
    end else begin
      $error("REGFILE FAIL: %0d reads differ", errors);
    end
    $finish;
  end

endmodule
