// Output queue and down-link register of one slice. Each entry holds one
// buffer beat with the words of it that this slice's block needs and, for the
// first beat of a block, the block's descriptor. The link sends the
// descriptor and then the marked words, one item a cycle, against the lane's
// word credits and descriptor slots. A parked block's descriptor is announced
// in its turn but kept in the lane's park register until the chunk marker has
// gone, and the park registers are sent in the cycles after the marker. An
// empty block, which closes a pass whose last page gives no rows, is announced
// in its turn and sends nothing on the link.
module rf_dispatch_queue
  import rf_pkg::*;
#(
  parameter int DEPTH = 5
) (
  // Clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Entry push
  input  logic         push,
  input  logic         push_park,
  input  logic         push_tag,
  input  logic         push_descriptor,
  input  logic         push_empty,
  input  logic [31:0]  push_descriptor_data,
  input  logic         push_page_end,
  input  logic         push_pass_end,
  input  logic [1:0]   push_aligner,
  input  logic [1:0]   push_words,
  input  logic [255:0] push_data,
  output logic         pop,

  // Configuration and chunk markers for every slice
  input  logic         broadcast_valid,
  input  logic [1:0]   broadcast_kind,
  input  logic [127:0] broadcast_data,

  // Descriptor order, decided across the slices
  input  logic         descriptor_allowed,
  output logic         descriptor_send,
  output logic [1:0]   descriptor_aligner,
  output logic [6:0]   descriptor_rows,
  output logic         descriptor_page_end,
  output logic         descriptor_pass_end,

  // Lane returns, registered
  input  logic [3:0]   credit_return,
  input  logic [3:0]   block_return,
  output logic         lanes_idle,

  // Slice down link
  output logic         dn_valid,
  output logic [1:0]   dn_kind,
  output logic [1:0]   dn_lane,
  output logic [127:0] dn_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Entries
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_park;
  logic [DEPTH-1:0]        entry_tag;
  logic                    entry_descriptor [DEPTH];
  logic [DEPTH-1:0]        entry_empty;
  logic [31:0]             entry_descriptor_data [DEPTH];
  logic                    entry_page_end [DEPTH];
  logic                    entry_pass_end [DEPTH];
  logic [1:0]              entry_aligner [DEPTH];
  logic [1:0]              entry_words [DEPTH];
  logic [255:0]            entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = push & (write_pointer == POINTER_BITS'(e));

    rf_clock_gate u_gate (
      .clk        (clk),
      .enable     (load | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic         park_q;
    logic         tag_q;
    logic         descriptor_q;
    logic         empty_q;
    logic [31:0]  descriptor_data_q;
    logic         page_end_q;
    logic         pass_end_q;
    logic [1:0]   aligner_q;
    logic [1:0]   words_q;
    logic [255:0] data_q;

    always_ff @(posedge gated_clk) begin
      park_q <= push_park;
      tag_q <= push_tag;
      descriptor_q <= push_descriptor;
      empty_q <= push_empty;
      descriptor_data_q <= push_descriptor_data;
      page_end_q <= push_page_end;
      pass_end_q <= push_pass_end;
      aligner_q <= push_aligner;
      words_q <= push_words;
      data_q <= push_data;
    end

    assign entry_park[e] = park_q;
    assign entry_tag[e] = tag_q;
    assign entry_descriptor[e] = descriptor_q;
    assign entry_empty[e] = empty_q;
    assign entry_descriptor_data[e] = descriptor_data_q;
    assign entry_page_end[e] = page_end_q;
    assign entry_pass_end[e] = pass_end_q;
    assign entry_aligner[e] = aligner_q;
    assign entry_words[e] = words_q;
    assign entry_data[e] = data_q;
  end

  // Head entry
  logic         head_valid;
  logic         head_descriptor;
  logic         head_empty;
  logic [31:0]  head_descriptor_data;
  logic [1:0]   head_aligner;
  logic [1:0]   head_words;
  logic [255:0] head_data;
  logic         descriptor_done;
  logic         low_done;

  assign head_valid = count != '0;
  assign head_descriptor = entry_descriptor[read_pointer];
  assign head_empty = entry_empty[read_pointer];
  assign head_descriptor_data = entry_descriptor_data[read_pointer];
  assign head_aligner = entry_aligner[read_pointer];
  assign head_words = entry_words[read_pointer];
  assign head_data = entry_data[read_pointer];

  // Lane credits and descriptor slots
  logic [3:0] credit [LANES_PER_SLICE];
  logic [1:0] slots [LANES_PER_SLICE];
  logic       credit_ok;
  logic       slot_ok;

  assign credit_ok = credit[head_aligner] != 4'd0;
  assign slot_ok = slots[head_aligner] != 2'd2;

  // Parked blocks
  // An entry is parked for the coming marker while its tag equals the epoch,
  // which turns at each marker. After the marker it is an ordinary entry.
  logic                       epoch;
  logic [DEPTH-1:0]           entry_future;
  logic                       head_future;
  logic [LANES_PER_SLICE-1:0] park_valid;
  logic [31:0]                park_data [LANES_PER_SLICE];
  logic [LANES_PER_SLICE-1:0] park_send;
  logic                       park_sending;
  logic [1:0]                 park_lane;
  logic                       marker_now;

  assign entry_future = entry_valid & entry_park & (epoch ? entry_tag : ~entry_tag);
  assign head_future = entry_park[read_pointer] & (entry_tag[read_pointer] == epoch);
  assign marker_now = broadcast_valid & (broadcast_kind == DN_MARKER);
  assign park_sending = ~broadcast_valid & (park_send != '0);

  always_comb begin
    park_lane = 2'd0;
    for (int l = LANES_PER_SLICE - 1; l >= 0; l--) begin
      if (park_send[l]) begin
        park_lane = 2'(l);
      end
    end
  end

  // Item select
  logic want_descriptor;
  logic want_low;
  logic want_high;
  logic word_send;
  logic send_low;
  logic last_item;

  logic park_store;
  logic descriptor_link;
  logic empty_announce;

  assign want_descriptor = head_valid & head_descriptor & ~descriptor_done;
  assign want_low = head_valid & ~want_descriptor & head_words[0] & ~low_done;
  assign want_high = head_valid & ~want_descriptor & ~want_low & head_words[1];
  assign park_store = ~broadcast_valid & ~park_sending & want_descriptor & head_future & descriptor_allowed & ~park_valid[head_aligner];
  assign descriptor_link = ~broadcast_valid & ~park_sending & want_descriptor & ~head_future & ~head_empty & descriptor_allowed & slot_ok;
  assign empty_announce = want_descriptor & head_empty & descriptor_allowed;
  assign descriptor_send = park_store | descriptor_link | empty_announce;
  assign word_send = ~broadcast_valid & ~park_sending & (want_low | want_high) & credit_ok;
  assign send_low = want_low;
  assign last_item = descriptor_send ? head_words == 2'b00 : (want_high | ~head_words[1]);
  assign pop = (descriptor_send | word_send) & last_item;

  assign descriptor_aligner = head_aligner;
  assign descriptor_rows = head_descriptor_data[30:24];
  assign descriptor_page_end = entry_page_end[read_pointer];
  assign descriptor_pass_end = entry_pass_end[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      entry_valid <= '0;
      descriptor_done <= 1'b0;
      low_done <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && write_pointer == POINTER_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
        descriptor_done <= 1'b0;
        low_done <= 1'b0;
      end else begin
        if (descriptor_send) begin
          descriptor_done <= 1'b1;
        end
        if (word_send && send_low) begin
          low_done <= 1'b1;
        end
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        credit[l] <= 4'(LANE_WORDS);
        slots[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        credit[l] <= credit[l] + {3'd0, credit_return[l]} - {3'd0, word_send && head_aligner == l[1:0]};
        slots[l] <= slots[l] + {1'b0, (descriptor_link && head_aligner == l[1:0]) || (park_sending && park_lane == l[1:0])} - {1'b0, block_return[l]};
      end
    end
  end

  // Park registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      park_valid <= '0;
      park_send <= '0;
    end else begin
      if (marker_now) begin
        epoch <= ~epoch;
        park_send <= park_valid;
      end else if (park_sending) begin
        park_send[park_lane] <= 1'b0;
      end
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        if (park_store && head_aligner == l[1:0]) begin
          park_valid[l] <= 1'b1;
        end else if (park_sending && park_lane == l[1:0]) begin
          park_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_store) begin
      park_data[head_aligner] <= head_descriptor_data;
    end
  end

  // Idle for the marker: no descriptor out, and only parked entries queued
  assign lanes_idle = (slots[0] == 2'd0) & (slots[1] == 2'd0) & (slots[2] == 2'd0) & (slots[3] == 2'd0) & ((entry_valid & ~entry_future) == '0);

  // Down-link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_kind <= DN_WORD;
      dn_lane <= 2'd0;
    end else begin
      dn_valid <= broadcast_valid | park_sending | descriptor_link | word_send;
      if (broadcast_valid) begin
        dn_kind <= broadcast_kind;
        dn_lane <= 2'd0;
      end else if (park_sending) begin
        dn_kind <= DN_DESCRIPTOR;
        dn_lane <= park_lane;
      end else begin
        dn_kind <= descriptor_link ? DN_DESCRIPTOR : DN_WORD;
        dn_lane <= head_aligner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_valid) begin
      dn_data <= broadcast_data;
    end else if (park_sending) begin
      dn_data <= {96'd0, park_data[park_lane]};
    end else if (descriptor_link) begin
      dn_data <= {96'd0, head_descriptor_data};
    end else if (word_send) begin
      dn_data <= send_low ? head_data[127:0] : head_data[255:128];
    end
  end

endmodule
