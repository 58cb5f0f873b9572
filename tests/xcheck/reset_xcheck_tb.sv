// Reset X check bench
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real FE_HALF_NS = 10.0;
  localparam real CORE_HALF_NS = 4.255;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;

  int run_cycles = 400;

  logic [23:0] fe_data = '0;
  logic        fe_valid = 1'b0;
  logic        fe_eoe = 1'b0;
  logic        clk_fe = 1'b0;
  logic        trigger = 1'b0;
  logic        rst_n = 1'b0;
  logic        daq_ready = 1'b1;
  logic        clk_core = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire         busy;
  wire  [15:0] daq_data;
  wire         daq_valid;
  wire         daq_last;
  wire  [3:0]  scan_out;
  wire  [5:0]  status;

  pamir_clu dut (.*);

  always #(FE_HALF_NS) clk_fe = ~clk_fe;
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // Watch the control outputs once armed
  bit armed = 1'b0;
  int released_cycles = 0;
  wire [12:0] control = {busy, daq_valid, daq_last, status, scan_out};

  task automatic report_unknown();
    string names[13] = '{"busy", "daq_valid", "daq_last", "status[5]", "status[4]", "status[3]", "status[2]",
                         "status[1]", "status[0]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
    for (int bit_index = 12; bit_index >= 0; bit_index--) begin
      if ($isunknown(control[bit_index])) begin
        $display("XCHECK UNKNOWN %s = %b at %0t ps, %0d clk_fe cycles after reset release", names[12 - bit_index],
                 control[bit_index], $time, released_cycles);
        $error("reset_xcheck: control output %s is unknown", names[12 - bit_index]);
        $finish;
      end
    end
  endtask

  always @(control or armed) begin
    if (armed && $isunknown(control)) report_unknown();
  end

  // Hold reset, release it, then arm the watch
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    repeat (RESET_CYCLES) @(posedge clk_fe);
    #1 rst_n = 1'b1;
    $display("reset_xcheck: reset released at %0t ps", $time);
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_fe);
      released_cycles++;
    end
    #1 armed = 1'b1;
    $display("reset_xcheck: watching control outputs from %0t ps", $time);
    repeat (run_cycles) begin
      @(posedge clk_fe);
      released_cycles++;
    end
    $display("XCHECK PASS after %0d clk_fe cycles", released_cycles);
    $finish;
  end

endmodule
