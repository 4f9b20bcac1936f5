// Unit testbench of rf_compare_bank across core resets: cleared bound sets and results
module rf_compare_reset_tb;

  localparam int P = 13;
  localparam int BOUNDS = 2 * P;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic              cbi_valid = 1'b0;
  logic [5:0]        cbi_index = '0;
  logic [63:0]       cbi_code = '0;
  logic [6:0]        cbi_length = '0;
  logic              cbi_cut = 1'b0;
  logic              marker = 1'b0;
  logic [3:0]        row_valid = '0;
  logic [3:0]        row_last = '0;
  logic [3:0]        row_undecodable = '0;
  logic [255:0]      row_code = '0;
  logic [31:0]       row_length = '0;
  logic [3:0]        cmp_valid;
  logic [3:0]        cmp_last;
  logic [3:0]        cmp_undecodable;
  logic [4*BOUNDS-1:0] cmp_less;
  logic [4*BOUNDS-1:0] cmp_greater;

  rf_compare_bank #(
    .PREDICATES(P)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cbi_valid      (cbi_valid),
    .cbi_index      (cbi_index),
    .cbi_code       (cbi_code),
    .cbi_length     (cbi_length),
    .cbi_cut        (cbi_cut),
    .marker         (marker),
    .row_valid      (row_valid),
    .row_last       (row_last),
    .row_undecodable(row_undecodable),
    .row_code       (row_code),
    .row_length     (row_length),
    .cmp_valid      (cmp_valid),
    .cmp_last       (cmp_last),
    .cmp_undecodable(cmp_undecodable),
    .cmp_less       (cmp_less),
    .cmp_greater    (cmp_greater)
  );

  // Bound sets of the model
  typedef struct packed {
    logic [63:0] code;
    logic [6:0]  length;
    logic        cut;
  } bound_t;

  bound_t active [BOUNDS];
  bound_t shadow [BOUNDS];

  function automatic void clear_sets();
    for (int b = 0; b < BOUNDS; b++) begin
      active[b] = '0;
      shadow[b] = '0;
    end
  endfunction

  // Tie rules: a row that ties a bound's code and runs past 64 bits is
  // unknown, and one that ties a cut bound is less
  function automatic logic [1:0] expected(input logic [63:0] code, input logic [7:0] length, input bound_t bound);
    logic long_row;
    long_row = length > 8'd64;
    if (code != bound.code) begin
      return code < bound.code ? 2'b01 : 2'b10;
    end else if (long_row) begin
      return 2'b11;
    end else if (bound.cut) begin
      return 2'b01;
    end
    return {length[6:0] > bound.length, length[6:0] < bound.length};
  endfunction

  int          errors = 0;
  int          checked = 0;

  function automatic logic [63:0] random_code();
    case ($urandom_range(3))
      0: return '0;
      1: return {$urandom, $urandom};
      2: return active[$urandom_range(BOUNDS - 1)].code;
      default: return {$urandom, 32'd0};
    endcase
  endfunction

  task automatic send_rows(input int cycles, input bit idle);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int l = 0; l < 4; l++) begin
        row_valid[l] = !idle && $urandom_range(3) != 0;
        row_code[64*l +: 64] = idle ? '0 : random_code();
        row_length[8*l +: 8] = idle ? '0 : 8'($urandom_range(2) == 0 ? $urandom_range(65, 255) : $urandom_range(0, 64));
      end
    end
  endtask

  // Bound sets as the design holds them: the broadcast is registered once,
  // and the marker copies the shadow set as it stood before its edge
  logic        write_valid = 1'b0;
  bound_t      write_bound;
  logic [5:0]  write_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_sets();
      write_valid = 1'b0;
    end else begin
      if (marker) begin
        for (int b = 0; b < BOUNDS; b++) begin
          active[b] = shadow[b];
        end
      end
      if (write_valid && write_index < BOUNDS) begin
        shadow[write_index] = write_bound;
      end
      write_valid = cbi_valid;
      write_index = cbi_index;
      write_bound = {cbi_code, cbi_length, cbi_cut};
    end
  end

  // Every cycle after reset is checked, valid or not: a row left in flight by
  // the reset must not show, and idle inputs compare as cleared rows. Each row
  // meets the active set of the edge that takes it.
  logic [63:0] history_code [LATENCY+1][4];
  logic [7:0]  history_length [LATENCY+1][4];
  bound_t      history_set [LATENCY+1][BOUNDS];
  int          since_reset = 0;

  always @(posedge clk) begin
    #0.01;
    if (!rst_n) begin
      since_reset = 0;
      for (int d = 0; d <= LATENCY; d++) begin
        for (int l = 0; l < 4; l++) begin
          history_code[d][l] = '0;
          history_length[d][l] = '0;
        end
        for (int b = 0; b < BOUNDS; b++) begin
          history_set[d][b] = '0;
        end
      end
    end else begin
      since_reset++;
      for (int d = LATENCY; d >= 1; d--) begin
        history_code[d] = history_code[d-1];
        history_length[d] = history_length[d-1];
        history_set[d] = history_set[d-1];
      end
      for (int l = 0; l < 4; l++) begin
        history_code[0][l] = row_code[64*l +: 64];
        history_length[0][l] = row_length[8*l +: 8];
      end
      history_set[0] = active;
    end
  end

  logic [1:0] want;
  logic [1:0] got;

  always @(negedge clk) begin
    if (rst_n && since_reset >= 1) begin
      for (int l = 0; l < 4; l++) begin
        for (int b = 0; b < BOUNDS; b++) begin
          want = expected(history_code[LATENCY-1][l], history_length[LATENCY-1][l], history_set[LATENCY-1][b]);
          got = {cmp_greater[l*BOUNDS+b], cmp_less[l*BOUNDS+b]};
          if (got !== want) begin
            if (errors < 10) begin
              $display("COMPARE FAIL cycle %0d after reset, lane %0d, bound %0d: got greater/less %b, expected %b",
                       since_reset, l, b, got, want);
            end
            errors++;
          end
          checked++;
        end
      end
    end
  end

  task automatic load_bounds();
    for (int b = 0; b < BOUNDS; b++) begin
      @(negedge clk);
      cbi_valid = 1'b1;
      cbi_index = 6'(b);
      cbi_code = {$urandom, $urandom};
      cbi_length = 7'($urandom_range(1, 96));
      cbi_cut = $urandom_range(1);
    end
    @(negedge clk);
    cbi_valid = 1'b0;
    repeat (2) @(negedge clk);
    marker = 1'b1;
    @(negedge clk);
    marker = 1'b0;
  endtask

  // A reset in the middle of traffic, with long rows in every lane just before it
  task automatic core_reset();
    @(negedge clk);
    for (int l = 0; l < 4; l++) begin
      row_valid[l] = 1'b1;
      row_code[64*l +: 64] = active[2 * l].code;
      row_length[8*l +: 8] = 8'd200;
    end
    @(negedge clk);
    rst_n = 1'b0;
    row_valid = '0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // Rows before any marker meet the cleared active set
    send_rows(6, 1'b1);
    send_rows(60, 1'b0);
    send_rows(4, 1'b1);

    repeat (3) begin
      load_bounds();
      send_rows(80, 1'b0);
      core_reset();
      send_rows(6, 1'b1);
      send_rows(60, 1'b0);
    end
    send_rows(6, 1'b1);

    if (errors == 0) begin
      $display("COMPARE RESET PASS, %0d compares checked", checked);
    end else begin
      $error("COMPARE RESET FAIL: %0d of %0d compares differ", errors, checked);
    end
    $finish;
  end

endmodule
