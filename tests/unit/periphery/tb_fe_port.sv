// Front-end port bench
`timescale 1ns/1ps

module tb_fe_port;

  import clu_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n;
  logic rst_fe_n;

  always #4.255 clk_core = !clk_core;
  always #10.0 clk_fe = !clk_fe;

  clu_reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_n), .rst_sync_n(rst_core_n));
  clu_reset_sync u_fe_reset (.clk(clk_fe), .rst_n(rst_n), .rst_sync_n(rst_fe_n));

  logic [23:0] fe_data = '0;
  logic        fe_valid = 1'b0;
  logic        fe_eoe = 1'b0;
  logic        trigger = 1'b0;
  logic        busy;
  logic        hit_wr_en;
  logic [31:0] hit_wr_data;
  logic        hit_wr_ready;
  logic [9:0]  hit_wr_free;
  logic        hit_wr_empty;
  logic        hit_wr_open;
  logic        frame_ready = 1'b0;
  logic        bist_end_toggle = 1'b0;
  logic        err_dropped;

  clu_fe_port dut (
    .clk(clk_fe),
    .rst_n(rst_fe_n),
    .fe_data(fe_data),
    .fe_valid(fe_valid),
    .fe_eoe(fe_eoe),
    .trigger(trigger),
    .busy(busy),
    .hit_wr_en(hit_wr_en),
    .hit_wr_data(hit_wr_data),
    .hit_wr_ready(hit_wr_ready),
    .hit_wr_free(hit_wr_free),
    .hit_wr_open(hit_wr_open),
    .frame_ready(frame_ready),
    .bist_end_toggle(bist_end_toggle),
    .err_dropped(err_dropped)
  );

  logic        hit_valid;
  logic [31:0] hit_word;
  logic        hit_ready = 1'b0;
  logic        hit_empty;
  logic        hit_rd_open;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;

  clu_async_fifo #(
    .WRITE_LEADS(1'b0),
    .SLOTS_GATED(1'b1)
  ) u_hit_fifo (
    .scan_en(1'b0),
    .restart(1'b0),
    .wr_clk(clk_fe),
    .wr_rst_n(rst_fe_n),
    .wr_en(hit_wr_en),
    .wr_data(hit_wr_data),
    .wr_ready(hit_wr_ready),
    .wr_free(hit_wr_free),
    .wr_empty(hit_wr_empty),
    .wr_open(hit_wr_open),
    .rd_clk(clk_core),
    .rd_rst_n(rst_core_n),
    .rd_valid(hit_valid),
    .rd_data(hit_word),
    .rd_ready(hit_ready),
    .rd_empty(hit_empty),
    .rd_open(hit_rd_open),
    .a_bist_clk(clk_core),
    .a_bist_en(1'b0),
    .a_bist_men(1'b0),
    .a_bist_wen(1'b0),
    .a_bist_ren(1'b0),
    .a_bist_addr('0),
    .a_bist_din('0),
    .a_dout_q(a_dout_q),
    .b_bist_clk(clk_core),
    .b_bist_en(1'b0),
    .b_bist_men(1'b0),
    .b_bist_wen(1'b0),
    .b_bist_ren(1'b0),
    .b_bist_addr('0),
    .b_bist_din('0),
    .b_dout_q(b_dout_q)
  );

  int unsigned errors = 0;
  logic [31:0] offered [$];
  logic [31:0] received [$];
  logic [6:0]  trigger_count = '0;
  int unsigned trigger_percent = 20;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, text);
  endtask

  // drive the pads after the falling edge, and model each rising edge
  task automatic offer(input logic [23:0] data, input logic eoe);
    @(negedge clk_fe);
    fe_valid = 1'b1;
    fe_data = data;
    fe_eoe = eoe;
    @(negedge clk_fe);
    fe_valid = 1'b0;
  endtask

  always @(negedge clk_fe) begin
    trigger = $urandom_range(99) < trigger_percent;
  end

  always @(posedge clk_fe) begin
    if (rst_fe_n) begin
      trigger_count = trigger_count + 7'(trigger);
      if (fe_valid) begin
        offered.push_back({fe_eoe, trigger_count, fe_data});
      end
    end
  end

  // read the core side
  always @(negedge clk_core) begin
    #0.01;
    if (hit_valid && hit_ready) begin
      received.push_back(hit_word);
    end
  end

  // Every received word must be the next offered word or a later one.
  task automatic match(output int unsigned dropped);
    dropped = 0;
    while (received.size() != 0) begin
      if (offered.size() == 0) begin
        fail($sformatf("word %h never offered", received[0]));
        void'(received.pop_front());
      end else if (offered[0] == received[0]) begin
        void'(offered.pop_front());
        void'(received.pop_front());
      end else begin
        dropped++;
        if (dropped == 1) begin
          $display("tb_fe_port: first dropped word %h, next received %h", offered[0], received[0]);
        end
        void'(offered.pop_front());
      end
    end
    dropped += offered.size();
    offered.delete();
  endtask

  int unsigned dropped;
  int unsigned writes = 0;

  always @(posedge clk_fe) begin
    if (hit_wr_en) begin
      writes++;
    end
  end

  initial begin
    $display("tb_fe_port: starting");
    #100;
    rst_n = 1'b1;
    @(negedge clk_core);
    hit_ready = 1'b1;

    // ignore words until the frame is ready
    repeat (5) offer(24'h000123, 1'b0);
    repeat (5) @(posedge clk_core);
    if (!busy || err_dropped || received.size() != 0) begin
      fail("words taken or flagged before the frame was ready");
    end
    offered.delete();
    frame_ready = 1'b1;
    repeat (6) @(posedge clk_fe);
    if (busy) begin
      fail("busy still high once ready");
    end

    // take words at full rate
    $display("tb_fe_port: words at full rate");
    for (int i = 0; i < 300; i++) begin
      offer(24'(i * 4), i % 37 == 36);
    end
    repeat (40) @(posedge clk_fe);
    match(dropped);
    if (dropped != 0 || err_dropped) begin
      fail($sformatf("%0d words dropped at full rate", dropped));
    end

    // fill the FIFO, drop with err_dropped
    $display("tb_fe_port: fill against a stalled core");
    @(negedge clk_core);
    hit_ready = 1'b0;
    for (int i = 0; i < 600; i++) begin
      offer(24'(i), 1'b0);
    end
    if (!busy) begin
      fail("busy low with a full FIFO");
    end
    if (!err_dropped) begin
      fail("no err_dropped after words were lost");
    end
    @(negedge clk_core);
    hit_ready = 1'b1;
    repeat (800) @(posedge clk_core);
    match(dropped);
    $display("tb_fe_port: %0d words dropped while full, %0d written", dropped, writes);
    if (dropped != 600 - 512) begin
      fail($sformatf("%0d words dropped, expected %0d", dropped, 600 - 512));
    end

    // clear the flag with ERROR_CLEAR
    offer({BIST_START_ADDRESS + 12'd1, 12'd0}, 1'b0);
    repeat (4) @(posedge clk_fe);
    if (err_dropped) begin
      fail("ERROR_CLEAR left err_dropped set");
    end

    // lock after BIST_START until the run ends
    $display("tb_fe_port: BIST_START lock");
    offer({BIST_START_ADDRESS, 12'd0}, 1'b0);
    repeat (3) @(posedge clk_fe);
    if (!busy) begin
      fail("busy low after BIST_START");
    end
    repeat (10) offer(24'h000555, 1'b0);
    repeat (50) @(posedge clk_core);
    match(dropped);
    if (dropped != 10 || !err_dropped) begin
      fail($sformatf("%0d words dropped after BIST_START, expected 10 and the flag", dropped));
    end
    bist_end_toggle = 1'b1;
    repeat (6) @(posedge clk_fe);
    if (busy) begin
      fail("busy still high after the run ended");
    end
    offer({BIST_START_ADDRESS + 12'd1, 12'd0}, 1'b0);
    repeat (20) offer(24'h000777, 1'b1);
    repeat (50) @(posedge clk_core);
    match(dropped);
    if (dropped != 0 || err_dropped) begin
      fail("words dropped after the run ended");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
