// Rebuilds of one search that start just after a commit must end within 20 S + 8 cycles
`timescale 1ps / 100fs

module rf_top_rebuild_time_tb;

  localparam string BENCH = "rf_top_rebuild_time_tb";
  localparam int PREDICATES = 13;
  localparam int unsigned SEED = 4201;
  localparam int PASSES = 1000;
  localparam int SEARCHES = 1;
  localparam int BUDGET = 20 * SEARCHES + 8;

`include "rf_top_host.svh"

  // Slice pins
  logic [3:0] cbo_taken;
  logic [3:0] marker_seen;
  logic [3:0] done_pin;

  assign cbo_taken = {dut.u_slice3.cbo_valid & dut.u_slice3.cbo_ready, dut.u_slice2.cbo_valid & dut.u_slice2.cbo_ready,
                      dut.u_slice1.cbo_valid & dut.u_slice1.cbo_ready, dut.u_slice0.cbo_valid & dut.u_slice0.cbo_ready};
  assign marker_seen = {dut.u_slice3.dn_valid && dut.u_slice3.dn_kind == 2'd2,
                        dut.u_slice2.dn_valid && dut.u_slice2.dn_kind == 2'd2,
                        dut.u_slice1.dn_valid && dut.u_slice1.dn_kind == 2'd2,
                        dut.u_slice0.dn_valid && dut.u_slice0.dn_kind == 2'd2};
  assign done_pin = {dut.u_slice3.sts_rebuild_done, dut.u_slice2.sts_rebuild_done, dut.u_slice1.sts_rebuild_done,
                     dut.u_slice0.sts_rebuild_done};

  // Rebuild length as the Interface document defines it
  // The rebuild starts at the later of two edges: the one at which the slice
  // takes the table's last entry from its table bus, and the one at which it
  // takes the previous chunk's marker. It ends at the edge at which its last
  // rebuilt bound is taken on cbo, which is the last before sts_rebuild_done
  // rises.
  int table_cycle = 0;
  int marker_cycle [4] = '{default: 0};
  int cbo_cycle [4] = '{default: 0};
  int cbo_count [4] = '{default: 0};
  int measured [4] = '{default: -1};
  logic [3:0] done_before = '0;

  always @(posedge clk) begin
    logic [8:0] last;
    last = 9'(int'(dut.u_slice0.tbl_count) - 1);
    if (dut.u_slice0.tbl_valid &&
        ((dut.u_slice0.tbl_mask[0] && dut.u_slice0.tbl_index == last) ||
         (dut.u_slice0.tbl_mask[1] && 9'(dut.u_slice0.tbl_index + 9'd1) == last))) begin
      table_cycle = cycle;
    end
    for (int s = 0; s < 4; s++) begin
      if (marker_seen[s]) begin
        marker_cycle[s] = cycle;
      end
      if (cbo_taken[s]) begin
        cbo_cycle[s] = cycle;
        cbo_count[s]++;
      end
      if (done_pin[s] && !done_before[s]) begin
        measured[s] = cbo_cycle[s] - ((marker_cycle[s] > table_cycle) ? marker_cycle[s] : table_cycle);
      end
    end
    done_before = done_pin;
  end

  logic [63:0] rdata;
  bit          done;
  bit          idle;
  int          worst_reported = 0;
  int          worst_measured = 0;
  int          over_reported = 0;
  int          over_measured = 0;
  int          rebuilds = 0;
  text_t       text;

  initial begin
    reset_all();
    predicates_clear();

    for (int pass = 0; pass < PASSES; pass++) begin
      int entries;
      int chunk;

      // New phase between the clocks
      reg_clk_stretch = 0.1 * real'(random_range(0, 49999));
      repeat (2) @(negedge reg_clk);

      // One-byte bounds for predicates 0 and 1, so one search a slice
      for (int b = 0; b < 4; b++) begin
        text = text_random(1, 1);
        bound_write(b, text);
      end
      predicate_write(0, 1'b1, random_range(0, 3));
      predicate_write(1, 1'b1, random_range(0, 3));

      // The pages wait at the ingress for the commit
      entries = random_range(1, 40);
      chunk = pass % 256;
      table_make(0, entries, 6, 6);
      table_send(0, chunk);
      text = text_random(1, 1);
      row_code[0] = encode(0, text);
      data_page_make(chunk, 1, 1'b1);
      page_send();
      egress_clear();
      rows_expect(0, 1);
      for (int s = 0; s < 4; s++) begin
        cbo_count[s] = 0;
        measured[s] = -1;
      end
      write(ADDR_COMMIT, 64'd1);

      wait_egress(1, 1, 5000, done);
      if (!done) begin
        fail($sformatf("pass %0d: no result after 5000 cycles", pass));
        break;
      end
      egress_check($sformatf("pass %0d", pass));
      wait_idle(20, idle);
      if (!idle) begin
        fail($sformatf("pass %0d still active after its result", pass));
        break;
      end

      // Figures of every slice, once the snapshot holds this pass's rebuild
      for (int s = 0; s < 4; s++) begin
        int polls;
        polls = 0;
        do begin
          read(ADDR_REBUILD + 9'(s), rdata);
          polls++;
        end while (rdata[47:40] != 8'(pass + 1) && polls < 20);
        rebuilds++;
        if (rdata[47:40] != 8'(pass + 1) || rdata[39:32] != 8'(chunk) || rdata[31:16] != 16'(SEARCHES)) begin
          fail($sformatf("pass %0d: rebuild[%0d] reads %h", pass, s, rdata));
        end
        if (int'(rdata[15:0]) > worst_reported) begin
          worst_reported = int'(rdata[15:0]);
        end
        if (measured[s] > worst_measured) begin
          worst_measured = measured[s];
        end
        if (int'(rdata[15:0]) > BUDGET) begin
          over_reported++;
          fail($sformatf("pass %0d, %0d entries: slice %0d reports %0d cycles for %0d search", pass, entries, s,
                         rdata[15:0], SEARCHES));
        end
        if (measured[s] < 0 || measured[s] > BUDGET || cbo_count[s] != 1) begin
          over_measured++;
          fail($sformatf("pass %0d, %0d entries: slice %0d took %0d cycles from its start, %0d bounds on cbo", pass,
                         entries, s, measured[s], cbo_count[s]));
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      read(ADDR_WORST + 9'(s), rdata);
      $display("slice %0d: least margin %0d", s, $signed(rdata[15:0]));
      if ($signed(rdata[15:0]) < 0) begin
        fail($sformatf("rebuild_worst[%0d] reads %0d", s, $signed(rdata[15:0])));
      end
    end
    $display("worst rebuild of %0d search: %0d cycles reported, %0d cycles from the start; over %0d: %0d reported, %0d measured, of %0d",
             SEARCHES, worst_reported, worst_measured, BUDGET, over_reported, over_measured, rebuilds);
    finish($sformatf("rebuilds=%0d worst_reported=%0d worst_measured=%0d budget=%0d", rebuilds, worst_reported,
                     worst_measured, BUDGET));
  end

endmodule
