// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int SETTLE = 4;

  logic       clk = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

  // both clocks share one 40 ns edge, with reset and the functional inputs held
  pamir_clu dut (
    .clk_core(clk),
    .clk_fe(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_data(24'd0),
    .fe_valid(1'b0),
    .fe_eoe(1'b0),
    .trigger(1'b0),
    .daq_ready(1'b0),
    .daq_data(),
    .daq_valid(),
    .daq_last(),
    .busy(),
    .status()
  );

  function automatic logic pattern_bit(int cycle);
    return cycle % 4 >= 2;
  endfunction

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int window;
  int cycles;
  int longest;
  int failed;

  initial begin
    // read the chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "scan_shift_tb: no +length%0d", k);
      end
      if (length[k] > longest) longest = length[k];
      first_bad[k] = -1;
    end

    // Check a window as long as the longest chain, so that every stage passes 0s while checked bits fill
    // the chains. A domain reset from any stage would then clear checked 1s.
    if (!$value$plusargs("window=%d", window)) begin
      window = (longest + 3) / 4 * 4;
    end
    cycles = SETTLE + longest + window;
    $display("scan_shift_tb: %0d cycles of 0011, %0d checked at each output", cycles, window);

    // sample before each edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      for (int k = 0; k < CHAINS; k++) begin
        int age;
        age = cycle - length[k];
        if (age >= SETTLE && age < SETTLE + window) begin
          checked[k]++;
          if ($isunknown(scan_out[k])) begin
            unknowns[k]++;
          end
          if (scan_out[k] !== pattern_bit(age)) begin
            mismatches[k]++;
            if (first_bad[k] < 0) first_bad[k] = cycle;
          end
        end
      end
      scan_in = {CHAINS{pattern_bit(cycle)}};
      #10 clk = 1'b1;
      #20 clk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // report each chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && checked[k] == window) begin
        $display("scan_shift_tb: chain %0d length %0d PASS (%0d bits checked)", k, length[k], checked[k]);
      end else begin
        failed++;
        $display("scan_shift_tb: chain %0d length %0d FAIL (%0d of %0d bits wrong, %0d unknown, first at cycle %0d)",
                 k, length[k], mismatches[k], checked[k], unknowns[k], first_bad[k]);
      end
    end
    if (failed) begin
      $error("scan_shift_tb: %0d chains FAIL", failed);
    end else begin
      $display("scan_shift_tb: PASS");
    end
    $finish;
  end

endmodule
