// One slice's rebuild figures and least rebuild margin, on clk
module rf_csr_rebuild (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sts_rebuild_done,
  input  logic [7:0]         sts_rebuild_chunk,
  input  logic               sts_rebuild_bad,
  input  logic [15:0]        sts_rebuild_cycles,
  input  logic [15:0]        sts_rebuild_searches,
  output logic [47:0]        figures,
  output logic signed [15:0] worst,
  output logic               rebuild_event,
  output logic               table_error
);

  // Slice outputs registered at the top
  logic        done_in;
  logic [7:0]  chunk_in;
  logic        bad_in;
  logic [15:0] cycles_in;
  logic [15:0] searches_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_in <= 1'b0;
      chunk_in <= 8'd0;
      bad_in <= 1'b0;
      cycles_in <= 16'd0;
      searches_in <= 16'd0;
    end else begin
      done_in <= sts_rebuild_done;
      chunk_in <= sts_rebuild_chunk;
      bad_in <= sts_rebuild_bad;
      cycles_in <= sts_rebuild_cycles;
      searches_in <= sts_rebuild_searches;
    end
  end

  // Edge detection
  logic       done_last;
  logic [7:0] chunk_last;
  logic       bad_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_last <= 1'b0;
      chunk_last <= 8'd0;
      bad_last <= 1'b0;
    end else begin
      done_last <= done_in;
      chunk_last <= chunk_in;
      bad_last <= bad_in;
    end
  end

  // A rebuild is new when done rises or its chunk changes while done stays high
  logic new_rebuild;
  logic bad_rise;

  assign new_rebuild = done_in & (!done_last | (chunk_in != chunk_last));
  assign bad_rise = bad_in & !bad_last;

  // Last figures and count
  logic [15:0] cycles_last;
  logic [15:0] searches_last;
  logic [7:0]  chunk_done;
  logic [7:0]  count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_last <= 16'd0;
      searches_last <= 16'd0;
      chunk_done <= 8'd0;
      count <= 8'd0;
    end else if (new_rebuild) begin
      cycles_last <= cycles_in;
      searches_last <= searches_in;
      chunk_done <= chunk_in;
      count <= count + 8'd1;
    end
  end

  assign figures = {count, chunk_done, searches_last, cycles_last};

  // Margin 20 S + 8 - cycles, then saturation, then the minimum
  logic signed [22:0] margin;
  logic               margin_valid;
  logic signed [15:0] margin_clipped;
  logic               clipped_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin <= 23'sd0;
      margin_valid <= 1'b0;
    end else begin
      margin <= $signed({3'b000, searches_in, 4'b0000}) + $signed({5'b00000, searches_in, 2'b00}) + 23'sd8 - $signed({7'b0000000, cycles_in});
      margin_valid <= new_rebuild;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin_clipped <= 16'sh7fff;
      clipped_valid <= 1'b0;
    end else begin
      if (margin > 23'sd32767) begin
        margin_clipped <= 16'sh7fff;
      end else if (margin < -23'sd32768) begin
        margin_clipped <= 16'sh8000;
      end else begin
        margin_clipped <= margin[15:0];
      end
      clipped_valid <= margin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      worst <= 16'sh7fff;
    end else if (clipped_valid && (margin_clipped < worst)) begin
      worst <= margin_clipped;
    end
  end

  assign rebuild_event = new_rebuild;
  assign table_error = bad_rise | (new_rebuild & bad_in);

endmodule
