// Buffer reads, deferred ranges and parked descriptors of the dispatch unit.
// The checker binds to rf_dispatch rather than to rf_top: mutant runs flatten
// rf_top, where a bind that names its instances would not build, while a bind
// to rf_dispatch then finds no instance and the run goes on without it.
module rf_dispatch_checker
  import rf_pkg::*;
(
  input logic        clk,
  input logic        rst_n,

  // Ingress writes
  input logic        write_enable,
  input logic [7:0]  write_addr,
  input logic        write_bank,

  // Buffer reads and page release
  input logic        read_valid,
  input logic [1:0]  read_slot,
  input logic [6:0]  read_beat,
  input logic        read_grant,
  input logic        read_deferred,
  input logic        reader_release,

  // Mini-block records
  input logic        record_valid,
  input logic        record_ready,
  input logic [1:0]  record_slot,
  input logic [14:0] record_start,
  input logic [15:0] record_end,
  input logic        record_bad,
  input logic        record_skip,

  // Slice links and park registers, slice s in bits 4s to 4s+3
  input logic [3:0]  dn_valid,
  input logic [7:0]  dn_kind,
  input logic [7:0]  dn_lane,
  input logic [15:0] park_valid
);

  localparam int PARK_WINDOW = 4;
  localparam int LONG_BEATS = 5;
  localparam int DEALT_BEATS = 1;

  // Beats of each slot in its current tenure
  logic [127:0] written [4];
  logic [127:0] read_any [4];
  logic [127:0] block_beats [4];
  logic [127:0] deferred_owed [4];
  logic [127:0] deferred_read [4];
  logic [1:0]   release_slot;
  longint       cycle;
  bit           in_reset;

  // Park windows after a marker
  logic [3:0] park_expected [4];
  int         park_age [4];
  int         park_spread_worst;

  function automatic int unread_deferred();
    int count = 0;
    for (int s = 0; s < 4; s++) begin
      count += $countones(deferred_owed[s] & ~deferred_read[s]);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!in_reset && unread_deferred() != 0) begin
        $display("FIGURE reset_open_deferred_beats %0d", unread_deferred());
      end
      in_reset = 1'b1;
      release_slot = '0;
      for (int s = 0; s < 4; s++) begin
        written[s] = '0;
        read_any[s] = '0;
        block_beats[s] = '0;
        deferred_owed[s] = '0;
        deferred_read[s] = '0;
        park_expected[s] = '0;
        park_age[s] = 0;
      end
    end else begin
      in_reset = 1'b0;

      // Reads against the tenure's writes
      if (read_valid && read_grant) begin
        if (!written[read_slot][read_beat]) begin
          $error("dispatch read of slot %0d beat %0d, which the ingress has not written in this tenure (cycle %0d)",
                 read_slot, read_beat, cycle);
        end
        if (read_deferred) begin
          if (deferred_read[read_slot][read_beat]) begin
            $error("second deferred read of slot %0d beat %0d in one tenure (cycle %0d)", read_slot, read_beat, cycle);
          end
          if (!deferred_owed[read_slot][read_beat]) begin
            $error("deferred read of slot %0d beat %0d, which no long block leaves to the reader (cycle %0d)",
                   read_slot, read_beat, cycle);
          end
          deferred_read[read_slot][read_beat] = 1'b1;
        end
        read_any[read_slot][read_beat] = 1'b1;
      end

      if (write_enable) begin
        written[write_addr[7:6]][{write_addr[5:0], write_bank}] = 1'b1;
      end

      // Beats of each block, and the ranges of long ones
      if (record_valid && record_ready && !record_bad && !record_skip) begin
        int first;
        int last;
        first = int'(record_start[14:8]);
        last = int'(16'(record_end - 16'd1) >> 8);
        for (int b = first; b <= last; b++) begin
          block_beats[record_slot][b] = 1'b1;
          if (last - first + 1 > LONG_BEATS && b >= first + DEALT_BEATS) begin
            deferred_owed[record_slot][b] = 1'b1;
          end
        end
      end

      // Page release
      if (reader_release) begin
        logic [127:0] unread;
        logic [127:0] owed;
        unread = block_beats[release_slot] & ~read_any[release_slot];
        owed = deferred_owed[release_slot] & ~deferred_read[release_slot];
        if (owed != '0) begin
          $error("slot %0d released with %0d deferred beats unread, the first at beat %0d (cycle %0d)",
                 release_slot, $countones(owed), first_set(owed), cycle);
        end else if (unread != '0) begin
          $error("slot %0d released with %0d block beats unread, the first at beat %0d (cycle %0d)",
                 release_slot, $countones(unread), first_set(unread), cycle);
        end
        written[release_slot] = '0;
        read_any[release_slot] = '0;
        block_beats[release_slot] = '0;
        deferred_owed[release_slot] = '0;
        deferred_read[release_slot] = '0;
        release_slot = release_slot + 2'd1;
      end

      // Parked descriptors after each marker
      for (int s = 0; s < 4; s++) begin
        logic [1:0] kind;
        logic [1:0] lane;
        kind = dn_kind[2*s +: 2];
        lane = dn_lane[2*s +: 2];
        if (park_expected[s] != '0) begin
          park_age[s]++;
          if (dn_valid[s]) begin
            if (kind != DN_DESCRIPTOR || lane != lowest(park_expected[s])) begin
              $error("slice %0d link: item of kind %0d for lane %0d while parked lanes %b wait, lane %0d next (cycle %0d)",
                     s, kind, lane, park_expected[s], lowest(park_expected[s]), cycle);
            end
            park_expected[s][lane] = 1'b0;
            if (park_expected[s] == '0 && park_age[s] > park_spread_worst) begin
              park_spread_worst = park_age[s];
              $display("FIGURE park_spread_cycles %0d", park_spread_worst);
            end
          end
          if (park_expected[s] != '0 && park_age[s] >= PARK_WINDOW) begin
            $error("slice %0d: parked lanes %b have no descriptor %0d cycles after the marker (cycle %0d)",
                   s, park_expected[s], PARK_WINDOW, cycle);
            park_expected[s] = '0;
          end
        end
        if (dn_valid[s] && kind == DN_MARKER) begin
          park_expected[s] = park_valid[4*s +: 4];
          park_age[s] = 0;
        end
      end
    end
  end

  function automatic int first_set(input logic [127:0] bits);
    for (int b = 0; b < 128; b++) begin
      if (bits[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] lanes);
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        return 2'(l);
      end
    end
    return 2'd0;
  endfunction

  initial begin
    cycle = 0;
    in_reset = 1'b0;
    park_spread_worst = 0;
  end

endmodule

bind rf_dispatch rf_dispatch_checker u_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_enable  (rf_top.u_ingress.write_enable),
  .write_addr    (rf_top.u_ingress.write_addr),
  .write_bank    (rf_top.u_ingress.write_bank),
  .read_valid    (read_valid),
  .read_slot     (read_slot),
  .read_beat     (read_beat),
  .read_grant    (read_grant),
  .read_deferred (read_deferred),
  .reader_release(reader_release),
  .record_valid  (record_valid),
  .record_ready  (record_ready),
  .record_slot   (record_slot),
  .record_start  (record_start),
  .record_end    (record_end),
  .record_bad    (record_bad),
  .record_skip   (record_skip),
  .dn_valid      (dn_valid),
  .dn_kind       (dn_kind),
  .dn_lane       (dn_lane),
  .park_valid    ({g_queue[3].u_queue.park_valid, g_queue[2].u_queue.park_valid,
                   g_queue[1].u_queue.park_valid, g_queue[0].u_queue.park_valid})
);
