// Egress packer.
// Aligned pieces of mini-blocks from the reorder buffer are appended behind the
// rows held from earlier pieces, and every 24 rows, or the last row of a page,
// make a beat. A page end piece that overflows 24 rows leaves a remainder, which
// goes out as the page's last beat in the next cycle while the input waits. The
// beat register feeds the pin registers in rf_egress_port.
module rf_egress (
  input  logic          clk,
  input  logic          rst_early_n,
  input  logic          rst_late_n,

  input  logic          chunk_valid,
  output logic          chunk_ready,
  input  logic [119:0]  chunk_rows,
  input  logic [4:0]    chunk_count,
  input  logic          chunk_page_end,
  input  logic          chunk_pass_end,

  output logic [127:0]  out_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic          pass_done
);

  import rf_pkg::*;

  logic [114:0] held_rows;
  logic [4:0]   held_count;
  logic         flush;
  logic         flush_pass_end;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         advance;

  assign advance = !beat_valid || beat_ready;
  assign chunk_ready = advance && !flush;

  // Append behind the held rows
  logic [234:0] shift_by_one;
  logic [234:0] shift_by_two;
  logic [234:0] shift_by_four;
  logic [234:0] shift_by_eight;
  logic [234:0] shift_by_sixteen;
  logic [234:0] joined;
  logic [5:0]   total;
  logic         full;
  logic         over;
  logic         emit;

  assign shift_by_one = held_count[0] ? {115'd0, chunk_rows} << 5 : {115'd0, chunk_rows};
  assign shift_by_two = held_count[1] ? shift_by_one << 10 : shift_by_one;
  assign shift_by_four = held_count[2] ? shift_by_two << 20 : shift_by_two;
  assign shift_by_eight = held_count[3] ? shift_by_four << 40 : shift_by_four;
  assign shift_by_sixteen = held_count[4] ? shift_by_eight << 80 : shift_by_eight;
  assign joined = shift_by_sixteen | {120'd0, held_rows};

  assign total = 6'(held_count) + 6'(chunk_count);
  assign full = (total >= 6'(EGRESS_ROWS));
  assign over = (total > 6'(EGRESS_ROWS));
  assign emit = full || chunk_page_end;

  // Held rows
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      held_rows <= '0;
      held_count <= '0;
      flush <= 1'b0;
      flush_pass_end <= 1'b0;
    end else if (advance) begin
      if (flush) begin
        held_rows <= '0;
        held_count <= '0;
        flush <= 1'b0;
      end else if (chunk_valid && emit) begin
        held_rows <= over ? joined[234:120] : '0;
        held_count <= over ? 5'(total - 6'(EGRESS_ROWS)) : 5'd0;
        flush <= chunk_page_end && over;
        flush_pass_end <= chunk_pass_end;
      end else if (chunk_valid) begin
        held_rows <= joined[114:0];
        held_count <= total[4:0];
      end
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= flush || (chunk_valid && emit);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (flush) begin
        beat_data <= {1'b0, flush_pass_end, 1'b1, held_count, 5'd0, held_rows};
      end else begin
        beat_data <= {1'b0, chunk_pass_end && !over, chunk_page_end && !over, full ? 5'(EGRESS_ROWS) : total[4:0], joined[119:0]};
      end
    end
  end

  // Pin registers
  rf_egress_port u_port (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .rst_late_n  (rst_late_n),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .pass_done   (pass_done)
  );

endmodule
