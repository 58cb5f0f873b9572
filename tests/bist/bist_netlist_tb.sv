// BIST netlist testbench

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real FE_HALF_NS = 10.0;
  localparam real CORE_HALF_NS = 4.255;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int PADS = 3840;
  localparam int BIST_START = PADS + 4;
  localparam int READY_LIMIT = 2000;
  localparam int BIST_LIMIT = 20000;
  localparam int RECORD_LIMIT = 2000;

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

  int cycle = 0;
  always @(posedge clk_fe) cycle++;

  function automatic void fail(string message);
    $display("bist_netlist_tb: FAIL: %s at %.1f ns, clk_fe cycle %0d", message, $realtime, cycle);
    $error("bist_netlist_tb: %s", message);
    $finish;
  endfunction

  // Watch the control outputs once armed
  bit armed = 1'b0;
  wire [12:0] control = {busy, daq_valid, daq_last, status, scan_out};

  always @(control or armed) begin
    if (armed && $isunknown(control)) begin
      fail($sformatf("unknown control output {busy, daq_valid, daq_last, status, scan_out} = %b", control));
    end
  end

  // Collect the DAQ beats in the middle of each cycle, since daq_ready is held high
  logic [15:0] beats [$];
  bit          lasts [$];

  always @(negedge clk_fe) begin
    if (armed && daq_valid && daq_ready) begin
      beats.push_back(daq_data);
      lasts.push_back(daq_last);
    end
  end

  task automatic wait_ready(int limit, string what);
    int waited = 0;
    while (busy !== 1'b0) begin
      @(negedge clk_fe);
      if (++waited > limit) fail($sformatf("busy still high %0d cycles into %s", limit, what));
    end
  endtask

  task automatic send(logic [11:0] address, logic [11:0] value, logic eoe);
    fe_data = {address, value};
    fe_valid = 1'b1;
    fe_eoe = eoe;
    @(negedge clk_fe);
    fe_valid = 1'b0;
    fe_eoe = 1'b0;
    fe_data = '0;
  endtask

  task automatic take_word(int limit, string what, output logic [31:0] word, output bit last);
    int waited = 0;
    while (beats.size() < 2) begin
      @(negedge clk_fe);
      if (++waited > limit) fail($sformatf("no %s within %0d cycles", what, limit));
    end
    if (lasts[0]) fail($sformatf("daq_last on the first beat of the %s", what));
    word = {beats.pop_front(), beats.pop_front()};
    void'(lasts.pop_front());
    last = lasts.pop_front();
  endtask

  logic [31:0] status_expected = 32'h2001_8000;
  string       vcd_file;
  bit          dump = 1'b0;

  initial begin
    logic [31:0] word;
    bit          last;
    int          waited;
    int          photons;
    realtime     window_start;

    void'($value$plusargs("status_word=%h", status_expected));
    dump = $value$plusargs("vcd=%s", vcd_file);

    // release reset and arm the watch
    repeat (RESET_CYCLES) @(posedge clk_fe);
    #1 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_fe);
    #1 armed = 1'b1;
    $display("bist_netlist_tb: reset released, watching control outputs from %.1f ns", $realtime);

    // wait for the frame clear after reset
    @(negedge clk_fe);
    wait_ready(READY_LIMIT, "reset");
    $display("bist_netlist_tb: ready after reset at clk_fe cycle %0d", cycle);

    // Start the BIST and dump its window from the first busy cycle to the last, so the VCD holds exactly the
    // run that the power analysis reads.
    send(12'(BIST_START), 12'h0, 1'b0);
    waited = 0;
    while (busy !== 1'b1) begin
      @(negedge clk_fe);
      if (++waited > 8) fail("busy did not rise after BIST_START");
    end
    window_start = $realtime;
    if (dump) begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    $display("bist_netlist_tb: BIST_START taken, busy high from %.1f ns", $realtime);

    // wait for the end of the march
    waited = 0;
    while (busy !== 1'b0) begin
      @(negedge clk_fe);
      if (++waited > BIST_LIMIT) fail($sformatf("BIST still busy after %0d clk_fe cycles", BIST_LIMIT));
      if (waited % 1000 == 0) $display("bist_netlist_tb: BIST running, %0d clk_fe cycles", waited);
    end
    if (dump) $dumpoff;
    $display("bist_netlist_tb: busy fell after %0d clk_fe cycles (%.1f us)", waited,
             ($realtime - window_start) / 1000.0);
    $display("bist_netlist_tb: window from %.1f ns to %.1f ns", window_start, $realtime);

    // check the status record
    take_word(RECORD_LIMIT, "status record", word, last);
    $display("bist_netlist_tb: status record %08h, expected %08h", word, status_expected);
    if (word !== status_expected) fail($sformatf("status record %08h, expected %08h", word, status_expected));
    if (!last) fail("no daq_last on the status record");
    if (beats.size() != 0) fail($sformatf("%0d beats behind the status record", beats.size()));

    // check the status pins
    repeat (4) @(negedge clk_fe);
    $display("bist_netlist_tb: status pins %06b", status);
    if (status[0] !== 1'b1) fail("bist_done is not set at the pins");
    if (status[1] !== 1'b0) fail("bist_fail is set at the pins");

    // send one event of four hits on row 10
    wait_ready(READY_LIMIT, "the event");
    send(12'(10 * 80 + 20), 12'd120, 1'b0);
    send(12'(10 * 80 + 21), 12'd400, 1'b0);
    send(12'(10 * 80 + 22), 12'd150, 1'b0);
    send(12'(11 * 80 + 21), 12'd90, 1'b1);
    $display("bist_netlist_tb: event of 4 hits sent");

    // check its header and count its photons
    take_word(RECORD_LIMIT, "event header", word, last);
    $display("bist_netlist_tb: event header %08h", word);
    if (word[31:28] !== 4'b0001) fail($sformatf("header type %04b, expected 0001", word[31:28]));
    if (word[11:0] !== 12'd0) fail($sformatf("event number %0d, expected 0", word[11:0]));
    photons = 0;
    while (!last) begin
      take_word(RECORD_LIMIT, "photon", word, last);
      photons++;
      $display("bist_netlist_tb: photon %08h", word);
    end
    if (photons == 0) fail("the event record has no photon");

    $display("bist_netlist_tb: event record of %0d photons", photons);
    $display("bist_netlist_tb: PASS");
    $finish;
  end

endmodule
