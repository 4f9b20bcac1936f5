// Unit testbench of the bound memory path: writes through rf_csr, reads by
// four slice models through rf_bound_server, with resets in mid-traffic
`timescale 1ps / 100fs

module rf_csr_bound_tb;

  localparam int PREDICATES = 20;
  localparam real CLK_HALF = 344.8;
  localparam real REG_CLK_HALF = 2500.0;
  localparam int TRAFFIC_CYCLES = 6000;

  // Clocks with a random phase between them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #(real'($urandom_range(0, 5000)));
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    #(real'($urandom_range(0, 700)));
    forever #(CLK_HALF) clk = ~clk;
  end

  // Resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_early_n;
  logic rst_late_n;
  logic reg_rst_early_n;
  logic reg_rst_late_n;

  rf_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (1'b0),
    .rst_early_n(rst_early_n),
    .rst_late_n (rst_late_n)
  );

  rf_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (1'b0),
    .rst_early_n(reg_rst_early_n),
    .rst_late_n (reg_rst_late_n)
  );

  // Slices see the core reset two cycles after the top's late output
  logic [1:0] slice_reset_pipe;
  logic       slice_rst_n;

  always_ff @(posedge clk) begin
    slice_reset_pipe <= {slice_reset_pipe[0], rst_late_n};
  end

  assign slice_rst_n = slice_reset_pipe[1];

  // Devices under test
  logic                    csr_req = 1'b0;
  logic                    csr_we = 1'b0;
  logic [8:0]              csr_addr = '0;
  logic [63:0]             csr_wdata = '0;
  logic                    csr_ack;
  logic                    csr_err;
  logic [63:0]             csr_rdata;
  logic                    bound_write_en;
  logic [6:0]              bound_write_addr;
  logic [63:0]             bound_write_data;
  logic                    cfg_commit;
  logic [PREDICATES-1:0]   cfg_enable;
  logic [2*PREDICATES-1:0] cfg_group;
  logic [5*PREDICATES-1:0] cfg_low_length;
  logic [5*PREDICATES-1:0] cfg_high_length;
  logic [3:0]              bnd_req_valid = '0;
  logic [23:0]             bnd_req_index = '0;
  logic [3:0]              bnd_req_ready;
  logic [3:0]              bnd_rsp_valid;
  logic [7:0]              bnd_rsp_word;
  logic [255:0]            bnd_rsp_data;

  rf_csr #(
    .PREDICATES(PREDICATES)
  ) u_csr (
    .reg_clk             (reg_clk),
    .reg_rst_early_n     (reg_rst_early_n),
    .reg_rst_late_n      (reg_rst_late_n),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_err             (csr_err),
    .csr_rdata           (csr_rdata),
    .bound_write_en      (bound_write_en),
    .bound_write_addr    (bound_write_addr),
    .bound_write_data    (bound_write_data),
    .clk                 (clk),
    .rst_early_n         (rst_early_n),
    .rst_late_n          (rst_late_n),
    .cfg_commit          (cfg_commit),
    .cfg_enable          (cfg_enable),
    .cfg_group           (cfg_group),
    .cfg_low_length      (cfg_low_length),
    .cfg_high_length     (cfg_high_length),
    .pass_done           (1'b0),
    .err_header          (1'b0),
    .sts_rebuild_done    (4'd0),
    .sts_rebuild_chunk   (32'd0),
    .sts_rebuild_bad     (4'd0),
    .sts_rebuild_cycles  (64'd0),
    .sts_rebuild_searches(64'd0),
    .sts_block_overrun   (4'd0)
  );

  rf_bound_server dut (
    .write_clk    (reg_clk),
    .write_en     (bound_write_en),
    .write_addr   (bound_write_addr),
    .write_data   (bound_write_data),
    .clk          (clk),
    .rst_early_n  (rst_early_n),
    .rst_late_n   (rst_late_n),
    .bnd_req_valid(bnd_req_valid),
    .bnd_req_index(bnd_req_index),
    .bnd_req_ready(bnd_req_ready),
    .bnd_rsp_valid(bnd_rsp_valid),
    .bnd_rsp_word (bnd_rsp_word),
    .bnd_rsp_data (bnd_rsp_data)
  );

  // Failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures < 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Memory model, with the one word that a cut write may or may not have changed
  logic [63:0] memory_model [128];
  logic [63:0] memory_alternative [128];

  // Host
  task automatic access(input bit we, input logic [8:0] addr, input logic [63:0] wdata,
                        output bit done, output bit err);
    done = 1'b0;
    err = 1'b0;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    forever begin
      @(negedge reg_clk);
      if (csr_ack) begin
        done = 1'b1;
        err = csr_err;
        break;
      end
      if (!reg_rst_n) begin
        break;
      end
    end
    csr_req = 1'b0;
    while (csr_ack) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic write_bound(input int word, input logic [63:0] value);
    bit done;
    bit err;
    access(1'b1, 9'(word), value, done, err);
    if (done && !err) begin
      memory_model[word] = value;
      memory_alternative[word] = value;
    end else if (done) begin
      fail($sformatf("bound write to %0d refused", word));
    end else begin
      memory_alternative[word] = value;
    end
  endtask

  // Slice models
  // Mode 0 keeps at most two requests outstanding, as the rebuilder does.
  // Mode 1 raises a request in every cycle that it can. In mode 2 only slice 0
  // requests, one bound at a time, to measure the latency of an idle server.
  int  slice_mode = 0;
  bit  traffic_on = 1'b0;
  int  accepted [4];
  int  answered [4];
  int  latency_sum = 0;
  int  latency_max = 0;
  int  words_total = 0;
  int  outstanding_max = 0;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    int  expected_index [$];
    int  request_time [$];
    int  word_next;
    int  cycle;
    int  outstanding;

    initial begin
      word_next = 0;
      cycle = 0;
      outstanding = 0;
      accepted[s] = 0;
      answered[s] = 0;
    end

    always @(posedge clk) begin
      cycle++;
      if (!slice_rst_n) begin
        expected_index.delete();
        request_time.delete();
        word_next = 0;
        outstanding = 0;
        bnd_req_valid[s] <= 1'b0;
      end else begin
        // Response check
        if (bnd_rsp_valid[s]) begin
          if (expected_index.size() == 0) begin
            fail($sformatf("slice %0d: response without a request", s));
          end else begin
            int address;
            address = (3 * expected_index[0] + word_next) % 128;
            if (bnd_rsp_word[2*s +: 2] !== 2'(word_next)) begin
              fail($sformatf("slice %0d: word %0d, expected %0d", s, bnd_rsp_word[2*s +: 2], word_next));
            end
            if (bnd_rsp_data[64*s +: 64] !== memory_model[address] &&
                bnd_rsp_data[64*s +: 64] !== memory_alternative[address]) begin
              fail($sformatf("slice %0d: bound %0d word %0d is %h, expected %h", s, expected_index[0],
                             word_next, bnd_rsp_data[64*s +: 64], memory_model[address]));
            end
            if (word_next == 0) begin
              if (cycle - request_time[0] > latency_max) begin
                latency_max = cycle - request_time[0];
              end
              latency_sum += cycle - request_time[0];
            end
            words_total++;
            word_next++;
            if (word_next == 3) begin
              word_next = 0;
              void'(expected_index.pop_front());
              void'(request_time.pop_front());
              outstanding--;
              answered[s]++;
            end
          end
        end

        // Request handshake
        if (bnd_req_valid[s] && bnd_req_ready[s]) begin
          expected_index.push_back(int'(bnd_req_index[6*s +: 6]));
          request_time.push_back(cycle);
          accepted[s]++;
          if (expected_index.size() > outstanding_max) begin
            outstanding_max = expected_index.size();
          end
        end
        if (!bnd_req_valid[s] || bnd_req_ready[s]) begin
          bit raise;
          raise = traffic_on && (slice_mode == 1 || (slice_mode == 0 && outstanding < 2 && $urandom_range(0, 3) == 0) ||
                                 (slice_mode == 2 && s == 0 && outstanding == 0 && $urandom_range(0, 7) == 0));
          bnd_req_valid[s] <= raise;
          if (raise) begin
            bnd_req_index[6*s +: 6] <= 6'($urandom_range(0, 2 * PREDICATES - 1));
            outstanding++;
          end
        end
      end
    end
  end

  // A read enable at a resetting clk edge is an error
  always @(posedge clk) begin
    if (!rst_late_n && dut.read_en) begin
      fail("bound memory read enable at a resetting clk edge");
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain(input string what);
    traffic_on = 1'b0;
    wait_core(60);
    for (int s = 0; s < 4; s++) begin
      if (accepted[s] != answered[s]) begin
        fail($sformatf("%s: slice %0d accepted %0d, answered %0d", what, s, accepted[s], answered[s]));
      end
    end
  endtask

  task automatic clear_counts();
    for (int s = 0; s < 4; s++) begin
      accepted[s] = 0;
      answered[s] = 0;
    end
  endtask

  initial begin
    // Power-up reset
    #(100000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);

    // Fill the bound memory
    for (int w = 0; w < 128; w++) begin
      write_bound(w, {$urandom, $urandom});
    end

    // Latency of an idle server: the handshake edge to the edge that sees word 0
    slice_mode = 2;
    traffic_on = 1'b1;
    wait_core(1000);
    drain("single requests");
    $display("single requests: %0d words, latency %0d cycles", words_total, latency_max);
    if (latency_max != 3) begin
      fail($sformatf("idle latency %0d cycles, expected 3", latency_max));
    end
    clear_counts();
    words_total = 0;
    latency_sum = 0;
    latency_max = 0;

    // Rebuilder-like traffic
    slice_mode = 0;
    traffic_on = 1'b1;
    wait_core(TRAFFIC_CYCLES);
    drain("limited traffic");
    $display("limited traffic: %0d words, mean latency %0d, max latency %0d cycles",
             words_total, latency_sum / ((words_total / 3) + 1), latency_max);

    // Requests in every cycle
    clear_counts();
    words_total = 0;
    slice_mode = 1;
    traffic_on = 1'b1;
    wait_core(TRAFFIC_CYCLES);
    drain("greedy traffic");
    $display("greedy traffic: %0d words in %0d cycles, most requests held by a slice %0d",
             words_total, TRAFFIC_CYCLES, outstanding_max);
    if (outstanding_max > 2) begin
      fail($sformatf("a slice held %0d requests", outstanding_max));
    end
    if (words_total < (TRAFFIC_CYCLES * 9) / 10) begin
      fail($sformatf("greedy traffic gave %0d words in %0d cycles", words_total, TRAFFIC_CYCLES));
    end

    // Core reset in mid-traffic, then traffic again
    for (int round = 0; round < 10; round++) begin
      clear_counts();
      slice_mode = round % 2;
      traffic_on = 1'b1;
      wait_core($urandom_range(5, 200));
      rst_n = 1'b0;
      #(real'($urandom_range(16, 30)) * 2.0 * CLK_HALF + 1.0);
      // The slice models restart a few cycles after the pin, so counting starts here
      rst_n = 1'b1;
      clear_counts();
      wait_core(500);
      drain($sformatf("after core reset %0d", round));
    end

    // Register-port reset during bound writes
    slice_mode = 0;
    for (int round = 0; round < 10; round++) begin
      fork
        begin
          for (int w = 0; w < 40; w++) begin
            write_bound((w * 7 + round) % 128, {$urandom, $urandom});
            if (!reg_rst_n) begin
              break;
            end
          end
        end
        begin
          #(real'($urandom_range(0, 150000)));
          reg_rst_n = 1'b0;
          #(real'($urandom_range(8, 12)) * 2.0 * REG_CLK_HALF + 1.0);
          reg_rst_n = 1'b1;
        end
      join
      repeat (10) @(negedge reg_clk);
      clear_counts();
      traffic_on = 1'b1;
      wait_core(1500);
      drain($sformatf("after register-port reset %0d", round));
    end

    if (failures == 0) begin
      $display("PASS rf_csr_bound_tb");
    end else begin
      $fatal(1, "FAIL rf_csr_bound_tb failures=%0d", failures);
    end
    $finish;
  end

  initial begin
    #(200000000.0);
    $fatal(1, "FAIL rf_csr_bound_tb watchdog");
  end

endmodule
