// Long mini-blocks that start in the last beat of the block before them
module rf_dispatch_shared_tb;
  import rf_pkg::*;

`include "rf_dispatch_harness.svh"

  initial begin
    shape_t plan [$];
    shape_t tail [$];

    // 16 bits a row on average, every block 64 bits into a beat
    table_page(1, 40, 60);
    tail = '{shape(64, 44)};
    fill_page(plan, '{12, 12, 12, 44, 12, 12, 12, 12}, tail, 64);
    data_page(1, plan, 64, 1'b0);

    // 9-bit rows and every eighth block at 41 bits
    plan.delete();
    tail = '{shape(64, 41)};
    fill_page(plan, '{9, 9, 9, 9, 9, 9, 9, 41}, tail, 0);
    data_page(1, plan, 0, 1'b1);

    run_pass(100000);

    if (deferred_reads == 0) begin
      error("the reader made no read: the scenario did not run");
    end
    $display("%0d deferred reads, %0d single, %0d pages given back, %0d rows", deferred_reads, single_reads,
             pages_released, rows_done);
    finish();
  end

endmodule
