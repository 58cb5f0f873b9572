// Scan shift activity window

`timescale 1ns/1ps

module shift_power_tb;

  localparam real PERIOD_NS = 40.0;

  scan_shift_tb bench ();

  string vcd_file = "shift.vcd";
  real   from_ns = 0.0;
  int    cycles = 1000;

  // Dump the nets of the chip from the first full shift cycle on, and end the run with the window, because
  // the flush verdict comes from the plain run.
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("cycles=%d", cycles));
    #(from_ns);
    $display("shift_power_tb: dumping %0d cycles from %.1f ns into %s", cycles, from_ns, vcd_file);
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
    #(cycles * PERIOD_NS);
    $display("shift_power_tb: window ends at %.1f ns", $realtime);
    $finish;
  end

endmodule
