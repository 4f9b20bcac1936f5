// Ingress port, page counter, ingress buffer and table bus. Data pages are
// written into four page slots of the buffer (two banks of four 256x64 macros,
// even and odd beats), and code-table pages go straight onto the table bus.
// in_ready is computed one cycle ahead from the page position, the free slots
// and the table buffers, and is cleared from the early reset.
module rf_ingress
  import rf_pkg::*;
(
  // Clock and resets
  input  logic         clk,
  input  logic         rst_early_n,
  input  logic         rst_late_n,

  // Ingress port
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  // Pass control
  input  logic         pass_start,
  input  logic         results_done,
  output logic         pass_done,

  // Beat stream to the parser
  output logic         beat_valid,
  output logic [6:0]   beat_index,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_slot,

  // Slot release
  input  logic         parser_release,
  input  logic         reader_release,

  // Write progress
  output logic         write_open,
  output logic [1:0]   write_slot,
  output logic [7:0]   write_count,

  // Buffer read port
  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [6:0]   read_beat,
  output logic         read_grant,
  output logic [255:0] read_data,

  // Table bus
  output logic         tbl_valid,
  output logic         tbl_start,
  output logic [7:0]   tbl_chunk,
  output logic [9:0]   tbl_count,
  output logic [8:0]   tbl_index,
  output logic [1:0]   tbl_mask,
  output logic [255:0] tbl_data,

  // Table buffer returned by the slices
  input  logic         table_free
);

  // Port handshake
  logic       accept;
  logic [6:0] beat_count;
  logic [6:0] beat_count_next;
  logic       taking;
  logic       slot_free;
  logic       header_stall;
  logic       page_ready;
  logic       ready_taken;
  logic       ready_idle;
  logic       table_hold;
  logic       table_hold_next;
  logic [1:0] table_buffers;

  assign accept = in_valid & in_ready;
  assign beat_count_next = accept ? beat_count + 7'd1 : beat_count;

  // A new table header that finds no free table buffer stops the port after
  // its own beat. It is decoded from the pins because in_ready is registered.
  assign header_stall = (beat_count == 7'd0) & (in_data[1:0] == KIND_TABLE) & (in_data[40:32] == 9'd0) & (table_buffers == 2'd0);

  // Ready for a cycle that takes a beat and for one that doesn't. in_valid
  // only selects between the two, so that its path from the pin is one mux.
  assign page_ready = taking & slot_free & ~table_hold_next;
  assign ready_taken = (beat_count == 7'd127) ? page_ready : ~header_stall & ~table_hold_next;
  assign ready_idle = (beat_count == 7'd0) ? page_ready : ~table_hold_next;

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      in_ready <= 1'b0;
    end else if (accept) begin
      in_ready <= ready_taken;
    end else begin
      in_ready <= ready_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      beat_count <= 7'd0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // Input register
  logic         header_now;
  logic [1:0]   header_kind;
  logic         page_store;
  logic         store_now;
  logic [1:0]   page_slot;
  logic [1:0]   slot_now;
  logic         write_enable;
  logic [7:0]   write_addr;
  logic         write_bank;

  assign header_now = beat_valid & (beat_index == 7'd0);
  assign header_kind = beat_data[1:0];
  assign store_now = header_now ? header_kind == KIND_DATA : page_store;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      beat_valid <= 1'b0;
      beat_index <= 7'd0;
      write_enable <= 1'b0;
      write_addr <= 8'd0;
      write_bank <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_index <= beat_count;
      write_enable <= accept & (beat_count != 7'd0) & store_now;
      write_addr <= {slot_now, beat_count[6:1]};
      write_bank <= beat_count[0];
    end
  end

  // The register loads whenever the port is ready, so that in_valid does not
  // fan out to its 256 enables. A beat that was not taken is never read,
  // because every reader waits for beat_valid, and a held table header stays
  // put because in_ready is low while it is held.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      beat_data <= in_data;
    end
  end

  // Page slots
  // A slot is free again once both the parser and the buffer reader have
  // released it, so three pointers run over the four slots.
  logic [2:0] alloc_pointer;
  logic [2:0] parser_pointer;
  logic [2:0] reader_pointer;
  logic [2:0] parser_held;
  logic [2:0] reader_held;
  logic       allocate;

  assign allocate = header_now & (header_kind != KIND_TABLE);
  assign slot_now = allocate ? alloc_pointer[1:0] : page_slot;
  assign parser_held = alloc_pointer - parser_pointer;
  assign reader_held = alloc_pointer - reader_pointer;
  assign slot_free = (parser_held < 3'd4) & (reader_held < 3'd4);
  assign beat_slot = slot_now;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      alloc_pointer <= 3'd0;
      parser_pointer <= 3'd0;
      reader_pointer <= 3'd0;
      page_slot <= 2'd0;
      page_store <= 1'b0;
    end else begin
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 3'd1;
        page_slot <= alloc_pointer[1:0];
      end
      if (header_now) begin
        page_store <= header_kind == KIND_DATA;
      end
      if (parser_release) begin
        parser_pointer <= parser_pointer + 3'd1;
      end
      if (reader_release) begin
        reader_pointer <= reader_pointer + 3'd1;
      end
    end
  end

  // Pass state
  // The pass-end flag counts on a page with a header error too, kind 2 and 3
  // included, because the host sends nothing after that page.
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      taking <= 1'b0;
    end else if (pass_start) begin
      taking <= 1'b1;
    end else if (header_now && header_kind != KIND_TABLE && beat_data[2]) begin
      taking <= 1'b0;
    end
  end

  // Pass end
  // The pass ends once the pass-end page's last result beat has left and its
  // last beat has been taken, whichever comes later. The host may leave gaps
  // after the page's data, so its results can leave first, and pass active
  // then stays set so that no bound write or commit meets those beats.
  logic page_open;
  logic results_left;

  assign page_open = ~taking & (beat_count != 7'd0);
  assign pass_done = (results_done | results_left) & ~page_open;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      results_left <= 1'b0;
    end else begin
      results_left <= (results_done | results_left) & page_open;
    end
  end

  // Write progress
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      write_open <= 1'b0;
      write_slot <= 2'd0;
      write_count <= 8'd0;
    end else begin
      if (header_now && header_kind == KIND_DATA) begin
        write_open <= 1'b1;
        write_slot <= slot_now;
        write_count <= 8'd1;
      end else if (write_enable) begin
        write_count <= write_count + 8'd1;
        if (write_addr[5:0] == 6'd63 && write_bank) begin
          write_open <= 1'b0;
        end
      end
    end
  end

  // Buffer macros
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic        read_bank;
  logic [63:0] macro_rdata [2][4];

  assign bank_write[0] = write_enable & ~write_bank;
  assign bank_write[1] = write_enable & write_bank;
  assign bank_read[0] = read_valid & ~read_beat[0] & ~bank_write[0];
  assign bank_read[1] = read_valid & read_beat[0] & ~bank_write[1];
  assign read_grant = bank_read[0] | bank_read[1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       enable;
    logic       write;
    logic [7:0] addr;

    assign enable = rst_early_n & (bank_write[b] | bank_read[b]);
    assign write = rst_early_n & bank_write[b];
    assign addr = bank_write[b] ? write_addr : {read_slot, read_beat[6:1]};

    for (genvar m = 0; m < 4; m++) begin : g_macro
      rf_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (enable),
        .we    (write),
        .addr  (addr),
        .wdata (beat_data[64*m +: 64]),
        .rdata (macro_rdata[b][m])
      );
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_beat[0];
  end

  for (genvar m = 0; m < 4; m++) begin : g_read
    assign read_data[64*m +: 64] = read_bank ? macro_rdata[1][m] : macro_rdata[0][m];
  end

  // Table page state
  logic       table_header;
  logic       table_new;
  logic       table_page;
  logic       table_send;
  logic [8:0] table_next_index;
  logic [7:0] table_left;
  logic [7:0] table_page_chunk;
  logic [9:0] table_page_count;
  logic       header_send;
  logic       body_send;
  logic [1:0] body_mask;
  logic       buffer_taken;

  assign table_header = header_now & (header_kind == KIND_TABLE);
  assign table_new = table_header & (beat_data[40:32] == 9'd0);
  assign header_send = table_header & ~(table_new & (table_buffers == 2'd0)) | table_hold & (table_buffers != 2'd0);
  assign body_mask[0] = table_left != 8'd0;
  assign body_mask[1] = table_left > 8'd1;
  assign body_send = beat_valid & (beat_index != 7'd0) & table_page & body_mask[0];
  assign table_send = header_send | body_send;
  assign buffer_taken = header_send & (table_hold | table_new);
  assign table_hold_next = (table_new | table_hold) & (table_buffers == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      table_page <= 1'b0;
      table_hold <= 1'b0;
      table_buffers <= 2'd2;
      table_next_index <= 9'd0;
      table_left <= 8'd0;
      table_page_chunk <= 8'd0;
      table_page_count <= 10'd0;
    end else begin
      table_hold <= table_hold_next;
      table_buffers <= table_buffers - {1'b0, buffer_taken} + {1'b0, table_free};
      if (header_now) begin
        table_page <= header_kind == KIND_TABLE;
      end
      if (table_header) begin
        table_next_index <= beat_data[40:32] + 9'd1;
        table_left <= beat_data[23:16] - 8'd1;
        table_page_chunk <= beat_data[15:8];
        table_page_count <= beat_data[57:48];
      end else if (body_send) begin
        table_next_index <= table_next_index + 9'd2;
        table_left <= body_mask[1] ? table_left - 8'd2 : 8'd0;
      end
    end
  end

  // Table bus register
  // The header beat carries entry F in its upper half, so its index is F - 1.
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      tbl_valid <= 1'b0;
      tbl_start <= 1'b0;
      tbl_mask <= 2'b00;
    end else begin
      tbl_valid <= table_send;
      tbl_start <= buffer_taken;
      tbl_mask <= header_send ? 2'b10 : body_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (table_send) begin
      tbl_data <= beat_data;
      if (header_send) begin
        tbl_chunk <= beat_data[15:8];
        tbl_count <= beat_data[57:48];
        tbl_index <= beat_data[40:32] - 9'd1;
      end else begin
        tbl_chunk <= table_page_chunk;
        tbl_count <= table_page_count;
        tbl_index <= table_next_index;
      end
    end
  end

endmodule
