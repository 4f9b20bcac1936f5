// Chunk starts: the first blocks that are parked, and their descriptors after the marker
module rf_dispatch_park_tb;
  import rf_pkg::*;

`include "rf_dispatch_harness.svh"

  // Chunks whose marker waits long enough for every parkable block to be parked
  bit strict [$];

  // The chunk's first blocks up to sixteen, up to the first one that cannot be parked
  function automatic logic [15:0] parkable_lanes(input int chunk);
    logic [15:0] lanes;
    int first;
    lanes = '0;
    first = chunk_first_block[chunk];
    for (int k = first; k < blocks.size() && k < first + 16 && blocks[k].chunk == chunk; k++) begin
      if (blocks[k].bad || blocks[k].words > LANE_WORDS) begin
        break;
      end
      lanes[k % 16] = 1'b1;
    end
    return lanes;
  endfunction

  // Park registers at each marker, which every link carries in the same cycle
  int markers = 0;
  int strict_checked = 0;

  always @(posedge clk) begin
    if (rst_late_n && dn_valid[0] && dn_kind[1:0] == DN_MARKER) begin
      if (markers < strict.size() && strict[markers]) begin
        logic [15:0] parked;
        logic [15:0] want;
        for (int s = 0; s < 4; s++) begin
          for (int a = 0; a < 4; a++) begin
            parked[4 * a + s] = park_valid[s][a];
          end
        end
        want = parkable_lanes(markers);
        if (parked != want) begin
          error($sformatf("chunk %0d marker: lanes %b parked, expected %b", markers, parked, want));
        end
        strict_checked++;
      end
      markers++;
    end
  end

  initial begin
    shape_t plan [$];
    shape_t none [$];
    logic [15:0] lanes;

    // Chunk 0, and a slow rebuild of each later chunk so that the walker
    // reaches the chunk's first blocks well before the marker
    table_page(1, 40, 900);
    fill_page(plan, '{12}, none, 0);
    data_page(1, plan, 0, 1'b0);
    strict.push_back(1'b1);
    table_page(2, 30, 900);
    plan.delete();
    fill_page(plan, '{10, 11, 12, 13, 14}, none, 0);
    data_page(1, plan, 0, 1'b0);

    // Chunk 1: sixteen first blocks of six words
    plan.delete();
    fill_page(plan, '{12}, none, 0);
    data_page(2, plan, 0, 1'b0);
    strict.push_back(1'b1);
    table_page(3, 30, 900);

    // Chunk 2: a first block of 16-bit rows 64 bits into a beat, nine words
    plan = '{shape(64, 16)};
    fill_page(plan, '{12}, none, 64);
    data_page(3, plan, 64, 1'b0);
    strict.push_back(1'b1);
    table_page(4, 30, 900);

    // Chunk 3: five blocks of seven words, then one of ten
    plan = '{shape(64, 12), shape(64, 12), shape(64, 12), shape(64, 12), shape(64, 12), shape(64, 16, 92)};
    fill_page(plan, '{12}, none, 64);
    data_page(4, plan, 64, 1'b0);
    strict.push_back(1'b1);
    table_page(5, 30, 900);

    // Chunk 4: five blocks only
    plan = '{shape(64, 12), shape(64, 12), shape(64, 12), shape(64, 12), shape(30, 14)};
    data_page(5, plan, 0, 1'b0);
    strict.push_back(1'b1);
    table_page(6, 30, 900);

    // Chunk 5: three good blocks, then a page with a header error
    plan = '{shape(64, 12), shape(64, 12), shape(64, 12)};
    data_page(6, plan, 0, 1'b0);
    plan = '{shape(64, 12), shape(64, 12), shape(22, 12)};
    data_page(6, plan, 0, 1'b0, 1'b1);
    strict.push_back(1'b1);
    table_page(7, 30, 900);
    plan.delete();
    fill_page(plan, '{12}, none, 0);
    data_page(6, plan, 0, 1'b0);

    // Chunk 6: a long block third, and the pass end
    plan = '{shape(64, 12), shape(64, 12), shape(64, 40)};
    fill_page(plan, '{12}, none, 0);
    data_page(7, plan, 0, 1'b1);
    strict.push_back(1'b1);

    // The plans must hold what their comments say
    if (blocks[chunk_first_block[2]].words != 9 || blocks[chunk_first_block[3] + 5].words != 10
        || blocks[chunk_first_block[3]].words != 7) begin
      error("page plans: first blocks of other sizes than intended");
    end

    run_pass(200000);

    if (markers != 7 || strict_checked != 7) begin
      error($sformatf("%0d markers, %0d checked for parked lanes, expected 7 of each", markers, strict_checked));
    end
    $display("%0d markers, %0d lanes parked, descriptors at most %0d cycles after the marker, %0d rows", markers,
             parked_total, park_spread, rows_done);
    finish();
  end

endmodule
