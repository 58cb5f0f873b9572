// Crossing FIFO bench
`timescale 1ns/1ps

module tb_fifo;

  parameter bit WRITE_LEADS = 1'b0;
  parameter bit WRITE_GATED = 1'b0;
  parameter bit SLOTS_GATED = 1'b0;

  localparam int DEPTH = 512;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  realtime wr_half = 10.0;
  realtime rd_half = 4.255;

  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  clu_reset_sync u_wr_reset (.clk(wr_clk), .rst_n(rst_n), .rst_sync_n(wr_rst_n));
  clu_reset_sync u_rd_reset (.clk(rd_clk), .rst_n(rst_n), .rst_sync_n(rd_rst_n));

  logic        wr_en;
  logic [31:0] wr_data;
  logic        wr_ready;
  logic [9:0]  wr_free;
  logic        wr_empty;
  logic        wr_open;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_ready;
  logic        rd_empty;
  logic        rd_open;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;

  clu_async_fifo #(
    .WORDS(DEPTH),
    .BITS(32),
    .WRITE_LEADS(WRITE_LEADS),
    .WRITE_GATED(WRITE_GATED),
    .SLOTS_GATED(SLOTS_GATED)
  ) dut (
    .scan_en(1'b0),
    .restart(restart),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_free(wr_free),
    .wr_empty(wr_empty),
    .wr_open(wr_open),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_empty(rd_empty),
    .rd_open(rd_open),
    .a_bist_clk(wr_clk),
    .a_bist_en(1'b0),
    .a_bist_men(1'b0),
    .a_bist_wen(1'b0),
    .a_bist_ren(1'b0),
    .a_bist_addr('0),
    .a_bist_din('0),
    .a_dout_q(a_dout_q),
    .b_bist_clk(rd_clk),
    .b_bist_en(1'b0),
    .b_bist_men(1'b0),
    .b_bist_wen(1'b0),
    .b_bist_ren(1'b0),
    .b_bist_addr('0),
    .b_bist_din('0),
    .b_dout_q(b_dout_q)
  );

  // scoreboard
  logic [31:0] expected [$];
  int unsigned push_percent = 50;
  int unsigned pop_percent = 50;
  int unsigned errors = 0;
  int unsigned popped = 0;
  int unsigned pushed = 0;
  logic [7:0]  epoch = 8'd0;
  logic [23:0] sequence_number = 24'd0;
  int unsigned max_level = 0;
  bit          bad_scoreboard = $test$plusargs("bad_scoreboard");

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, text);
  endtask

  // Drive after each falling edge and decide there what the next rising
  // edge moves, so that the bench never races the design.
  always @(negedge wr_clk) begin
    wr_en = ($urandom_range(99) < push_percent);
    wr_data = {epoch, sequence_number};
    #0.01;
    if (rst_n && wr_en && wr_ready) begin
      if (!(bad_scoreboard && pushed == 1000)) begin
        expected.push_back(wr_data);
      end
      sequence_number = sequence_number + 1'b1;
      pushed++;
      if (expected.size() > DEPTH) begin
        fail($sformatf("%0d words held, more than the macro", expected.size()));
      end
      if (expected.size() > max_level) begin
        max_level = expected.size();
      end
    end
    if (!rd_rst_n && wr_open) begin
      fail("write side open while the read side is in reset");
    end
  end

  always @(negedge rd_clk) begin
    rd_ready = ($urandom_range(99) < pop_percent);
    #0.01;
    if (rst_n && rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("word %h read from an empty FIFO", rd_data));
      end else begin
        if (rd_data !== expected[0]) begin
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      popped++;
    end
    if (!wr_rst_n && rd_open) begin
      fail("read side open while the write side is in reset");
    end
  end

  // apply reset at a random phase of both clocks
  task automatic chip_reset(input realtime low_time);
    rst_n = 1'b0;
    expected.delete();
    epoch = epoch + 1'b1;
    #(low_time);
    rst_n = 1'b1;
  endtask

  task automatic pick_clocks();
    wr_half = 2.0 + $urandom_range(2000) / 100.0;
    rd_half = 2.0 + $urandom_range(2000) / 100.0;
  endtask

  task automatic wait_drained();
    int unsigned guard = 0;
    push_percent = 0;
    pop_percent = 100;
    while (expected.size() != 0 && guard < 100000) begin
      @(posedge rd_clk);
      guard++;
    end
    repeat (20) @(posedge wr_clk);
    if (expected.size() != 0) begin
      fail("FIFO did not drain");
    end
  endtask

  // leader restart, as after BIST
  task automatic leader_restart();
    if (WRITE_LEADS) begin
      @(posedge wr_clk);
      restart <= 1'b1;
      @(posedge wr_clk);
      restart <= 1'b0;
    end else begin
      @(posedge rd_clk);
      restart <= 1'b1;
      @(posedge rd_clk);
      restart <= 1'b0;
    end
  endtask

  int unsigned phases;

  initial begin
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 120;
    end
    $display("tb_fifo: WRITE_LEADS=%0d, WRITE_GATED=%0d, SLOTS_GATED=%0d, %0d phases", WRITE_LEADS, WRITE_GATED,
             SLOTS_GATED, phases);
    wr_en = 1'b0;
    rd_ready = 1'b0;
    chip_reset(100.0);

    for (int phase = 0; phase < phases; phase++) begin
      // run traffic at random rates
      push_percent = $urandom_range(100);
      pop_percent = $urandom_range(100);
      if (phase % 5 == 1) begin
        pop_percent = 0;
      end
      repeat ($urandom_range(3000, 200)) @(posedge rd_clk);

      case (phase % 4)
        0, 2: begin
          // reset in mid-transfer at a random phase
          #($urandom_range(4000) / 100.0);
          pick_clocks();
          chip_reset(90.0 + $urandom_range(10000) / 100.0);
        end
        1: begin
          // fill to the top, then drain and restart
          push_percent = 100;
          pop_percent = 0;
          repeat (DEPTH + 40) @(posedge wr_clk);
          if (expected.size() != DEPTH) begin
            fail($sformatf("full FIFO holds %0d words", expected.size()));
          end
          if (wr_free != 0 || wr_ready) begin
            fail("full FIFO still ready");
          end
          wait_drained();
          if (!wr_empty) begin
            fail("drained FIFO not empty on the write side");
          end
          leader_restart();
          repeat (40) @(posedge wr_clk);
          repeat (40) @(posedge rd_clk);
          if (!wr_open || !rd_open) begin
            fail("FIFO not open again after restart");
          end
          if (wr_free != DEPTH) begin
            fail("restarted FIFO not empty");
          end
        end
        default: begin
          pick_clocks();
        end
      endcase
      $display("tb_fifo: phase %0d, %0d pushed, %0d popped, %0d errors", phase, pushed, popped, errors);
    end

    wait_drained();
    $display("tb_fifo: highest level %0d words", max_level);
    if (max_level != DEPTH) begin
      fail("FIFO was never seen full");
    end
    if (errors == 0 && popped > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d words read", errors, popped);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(50ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
