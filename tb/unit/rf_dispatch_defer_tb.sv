// Deferred reads of long mini-blocks: pairs, no read before the write, pages given back only when read
module rf_dispatch_defer_tb;
  import rf_pkg::*;

`include "rf_dispatch_harness.svh"

  initial begin
    shape_t plan [$];
    shape_t tail [$];

    table_page(1, 40, 60);

    // 8-bit rows with every eighth block at 40 bits, and the port paused
    // inside the long blocks so that the reader finds unwritten beats
    tail = '{shape(64, 40)};
    fill_page(plan, '{8, 8, 8, 8, 8, 8, 8, 40}, tail, 0);
    data_page(1, plan, 0, 1'b0, 1'b0, 20, 24, 120);
    table_page(2, 30, 60);

    // Six long blocks in a row, more than the four ranges, then lane 3 long
    // in every round
    plan.delete();
    repeat (8) plan.push_back(shape(64, 8));
    plan.push_back(shape(64, 40));
    plan.push_back(shape(64, 48));
    plan.push_back(shape(64, 56));
    plan.push_back(shape(64, 64));
    plan.push_back(shape(64, 52));
    plan.push_back(shape(64, 44));
    tail = '{shape(64, 48)};
    fill_page(plan, '{8, 8, 40, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8}, tail, 0);
    data_page(1, plan, 0, 1'b0);

    // 16 bits a row on average, paused again
    plan.delete();
    tail = '{shape(64, 44)};
    fill_page(plan, '{12, 12, 12, 44, 12, 12, 12, 12}, tail, 0);
    data_page(2, plan, 0, 1'b0, 1'b0, 10, 17, 60);

    // The pass ends on a long block of 40 rows
    plan.delete();
    tail = '{shape(64, 40), shape(40, 64)};
    fill_page(plan, '{8, 8, 8, 8, 8, 8, 8, 40}, tail, 0);
    data_page(2, plan, 0, 1'b1);

    run_pass(100000);

    if (deferred_reads == 0 || single_reads == 0) begin
      error($sformatf("the reader made %0d reads, %0d of them single: the scenario did not run", deferred_reads,
                      single_reads));
    end
    if (pages_released != 4) begin
      error($sformatf("%0d pages given back, expected 4", pages_released));
    end
    $display("%0d deferred reads, %0d single, %0d pages given back, %0d rows", deferred_reads, single_reads,
             pages_released, rows_done);
    finish();
  end

endmodule
