// Two code-table buffers of 512 entries on eight 256x64 macros, written from
// the table bus and read by the rebuilder. Each buffer has two deep halves
// chosen by entry bit 0, so that both entries of a beat land in one cycle, and
// each half is two macros wide (key bits 63:0, then key bits 95:64 with the
// code word). Tables fill the buffers in turn and are rebuilt in the same
// order, and a buffer is free again once the rebuilder releases it.
module rf_table_loader (
  input  logic         clk,
  input  logic         rst_n,

  // Table bus
  input  logic         tbl_valid,
  input  logic         tbl_start,
  input  logic [7:0]   tbl_chunk,
  input  logic [9:0]   tbl_count,
  input  logic [8:0]   tbl_index,
  input  logic [1:0]   tbl_mask,
  input  logic [255:0] tbl_data,

  // Table to rebuild
  output logic         table_ready,
  output logic [7:0]   table_chunk,
  output logic [9:0]   table_count,
  output logic [24:0]  table_first_word,
  input  logic         table_release,

  // Read port, data one cycle after the index
  input  logic         read_active,
  input  logic         read_valid,
  input  logic [8:0]   read_index,
  output logic [127:0] read_data
);

  localparam int ENTRY_BITS = 128;

  // Table bus register
  logic         beat_valid;
  logic         beat_start;
  logic [7:0]   beat_chunk;
  logic [9:0]   beat_count;
  logic [8:0]   beat_index;
  logic [1:0]   beat_mask;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= tbl_valid;
      beat_start <= tbl_valid & tbl_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_chunk <= tbl_chunk;
    beat_count <= tbl_count;
    beat_index <= tbl_index;
    beat_mask <= tbl_mask;
    beat_data <= tbl_data;
  end

  // Buffer state
  logic       load_select;
  logic       rebuild_select;
  logic       loading;
  logic [9:0] written;
  logic [1:0] busy;
  logic [1:0] complete;
  logic [7:0] chunk [2];
  logic [9:0] count [2];
  logic [24:0] first_word [2];

  // Beat into deep halves
  // An odd beat_index puts the low half's entry into deep half 1, and the
  // high half's entry (index + 1) into the next row of deep half 0.
  logic                  beat_take;
  logic                  swap;
  logic [1:0]            write_half;
  logic [7:0]            write_addr [2];
  logic [ENTRY_BITS-1:0] write_entry [2];
  logic [1:0]            beat_entries;
  logic [9:0]            written_next;
  logic [9:0]            count_now;

  assign beat_take = beat_valid & (beat_start | loading);
  assign swap = beat_index[0];
  assign write_half[0] = beat_take & (swap ? beat_mask[1] : beat_mask[0]);
  assign write_half[1] = beat_take & (swap ? beat_mask[0] : beat_mask[1]);
  assign write_addr[0] = swap ? beat_index[8:1] + 8'd1 : beat_index[8:1];
  assign write_addr[1] = beat_index[8:1];
  assign write_entry[0] = swap ? beat_data[255:128] : beat_data[127:0];
  assign write_entry[1] = swap ? beat_data[127:0] : beat_data[255:128];

  assign beat_entries = {1'b0, beat_mask[0]} + {1'b0, beat_mask[1]};
  assign written_next = (beat_start ? 10'd0 : written) + {8'd0, beat_entries};
  assign count_now = beat_start ? beat_count : count[load_select];

  // Table bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_select <= 1'b0;
      rebuild_select <= 1'b0;
      loading <= 1'b0;
      written <= 10'd0;
      busy <= 2'b00;
      complete <= 2'b00;
    end else begin
      if (table_release) begin
        busy[rebuild_select] <= 1'b0;
        complete[rebuild_select] <= 1'b0;
        rebuild_select <= ~rebuild_select;
      end
      if (beat_take) begin
        written <= written_next;
        busy[load_select] <= 1'b1;
        if (written_next >= count_now) begin
          complete[load_select] <= 1'b1;
          loading <= 1'b0;
          load_select <= ~load_select;
        end else begin
          complete[load_select] <= 1'b0;
          loading <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_start) begin
      chunk[load_select] <= beat_chunk;
      count[load_select] <= beat_count;
    end
    if (write_half[0] && write_addr[0] == 8'd0) begin
      first_word[load_select] <= {write_entry[0][123:120], write_entry[0][116:96]};
    end
  end

  assign table_ready = complete[rebuild_select];
  assign table_chunk = chunk[rebuild_select];
  assign table_count = count[rebuild_select];
  assign table_first_word = first_word[rebuild_select];

  // Macro ports
  logic [1:0] read_half;
  logic       read_half_q;
  logic       read_buffer_q;
  logic [63:0] read_word [2][2][2];

  assign read_half[0] = read_valid & ~read_index[0];
  assign read_half[1] = read_valid & read_index[0];

  // A buffer under rebuild takes the read index, any other the write index
  logic [1:0] reading;

  assign reading[0] = read_active & ~rebuild_select;
  assign reading[1] = read_active & rebuild_select;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       write;
      logic       read;
      logic       enable;
      logic [7:0] addr;

      assign write = write_half[h] & (load_select == b);
      assign read = read_half[h] & (rebuild_select == b);
      assign enable = rst_n & (write | read);
      assign addr = reading[b] ? read_index[8:1] : write_addr[h];

      rf_sram_256x64 u_key (
        .clk   (clk),
        .ce    (enable),
        .we    (rst_n & write),
        .addr  (addr),
        .wdata (write_entry[h][63:0]),
        .rdata (read_word[b][h][0])
      );

      rf_sram_256x64 u_word (
        .clk   (clk),
        .ce    (enable),
        .we    (rst_n & write),
        .addr  (addr),
        .wdata (write_entry[h][127:64]),
        .rdata (read_word[b][h][1])
      );
    end
  end

  // Read data select
  always_ff @(posedge clk) begin
    read_half_q <= read_index[0];
    read_buffer_q <= rebuild_select;
  end

  assign read_data = {read_word[read_buffer_q][read_half_q][1], read_word[read_buffer_q][read_half_q][0]};

`ifndef SYNTHESIS
  // The checks start once this domain has been in reset, because the state at
  // power-up is random.
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  // A new table never lands on a buffer that still waits for its rebuild
  a_buffer_free : assert property (@(posedge clk) disable iff (!rst_n || !checked)
    beat_valid && beat_start && !loading |-> !busy[load_select] || (table_release && rebuild_select == load_select));
`endif

endmodule
