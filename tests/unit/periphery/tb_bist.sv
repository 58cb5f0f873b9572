// Memory BIST bench
`timescale 1ns/1ps

module tb_bist;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n;
  logic rst_fe_n;

  always #4.255 clk_core = !clk_core;
  always #10.0 clk_fe = !clk_fe;

  clu_reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_n), .rst_sync_n(rst_core_n));
  clu_reset_sync u_fe_reset (.clk(clk_fe), .rst_n(rst_n), .rst_sync_n(rst_fe_n));

  logic         start = 1'b0;
  logic         bist_fr_en;
  logic         bist_fr_men;
  logic         bist_fr_wen;
  logic         bist_fr_ren;
  logic [8:0]   bist_fr_addr;
  logic [31:0]  bist_fr_din;
  logic [255:0] fr_rdata;
  logic         bist_st_en;
  logic         bist_st_men;
  logic         bist_st_wen;
  logic         bist_st_ren;
  logic [7:0]   bist_st_addr;
  logic [63:0]  bist_st_din;
  logic [63:0]  st_dout_q;
  logic         bist_mx_en;
  logic         bist_mx_men;
  logic         bist_mx_wen;
  logic         bist_mx_ren;
  logic [7:0]   bist_mx_addr;
  logic [31:0]  bist_mx_din;
  logic [31:0]  mx_dout_q;
  logic         hit_a_bist_en;
  logic         hit_a_bist_men;
  logic [8:0]   hit_a_bist_addr;
  logic [31:0]  hit_a_bist_din;
  logic         hit_b_bist_en;
  logic         hit_b_bist_men;
  logic [8:0]   hit_b_bist_addr;
  logic [31:0]  hit_b_dout_q;
  logic [31:0]  hit_a_dout_q;
  logic         out_a_bist_en;
  logic         out_a_bist_men;
  logic         out_a_bist_wen;
  logic         out_a_bist_ren;
  logic [8:0]   out_a_bist_addr;
  logic [31:0]  out_a_bist_din;
  logic [31:0]  out_a_dout_q;
  logic         out_b_bist_en;
  logic         out_b_bist_men;
  logic         out_b_bist_ren;
  logic [8:0]   out_b_bist_addr;
  logic [31:0]  out_b_dout_q;
  logic         reader_start_toggle;
  logic         reader_done_toggle;
  logic         reader_fail;
  logic         fifo_restart;
  logic         frame_clear_req;
  logic         frame_ready = 1'b0;
  logic         hit_rd_open;
  logic         out_wr_open;
  logic         result_we;
  logic         result_fail;
  logic         status_req;
  logic         status_written = 1'b0;
  logic         core_restart;
  logic         bist_end_toggle;

  clu_bist dut (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(1'b0),
    .start(start),
    .bist_fr_en(bist_fr_en),
    .bist_fr_men(bist_fr_men),
    .bist_fr_wen(bist_fr_wen),
    .bist_fr_ren(bist_fr_ren),
    .bist_fr_addr(bist_fr_addr),
    .bist_fr_din(bist_fr_din),
    .fr_rdata(fr_rdata),
    .bist_st_en(bist_st_en),
    .bist_st_men(bist_st_men),
    .bist_st_wen(bist_st_wen),
    .bist_st_ren(bist_st_ren),
    .bist_st_addr(bist_st_addr),
    .bist_st_din(bist_st_din),
    .st_dout_q(st_dout_q),
    .bist_mx_en(bist_mx_en),
    .bist_mx_men(bist_mx_men),
    .bist_mx_wen(bist_mx_wen),
    .bist_mx_ren(bist_mx_ren),
    .bist_mx_addr(bist_mx_addr),
    .bist_mx_din(bist_mx_din),
    .mx_dout_q(mx_dout_q),
    .hit_a_bist_en(hit_a_bist_en),
    .hit_a_bist_men(hit_a_bist_men),
    .hit_a_bist_addr(hit_a_bist_addr),
    .hit_a_bist_din(hit_a_bist_din),
    .hit_b_bist_en(hit_b_bist_en),
    .hit_b_bist_men(hit_b_bist_men),
    .hit_b_bist_addr(hit_b_bist_addr),
    .hit_b_dout_q(hit_b_dout_q),
    .out_a_bist_en(out_a_bist_en),
    .out_a_bist_men(out_a_bist_men),
    .out_a_bist_wen(out_a_bist_wen),
    .out_a_bist_ren(out_a_bist_ren),
    .out_a_bist_addr(out_a_bist_addr),
    .out_a_bist_din(out_a_bist_din),
    .out_a_dout_q(out_a_dout_q),
    .out_b_bist_en(out_b_bist_en),
    .reader_start_toggle(reader_start_toggle),
    .reader_done_toggle(reader_done_toggle),
    .reader_fail(reader_fail),
    .fifo_restart(fifo_restart),
    .frame_clear_req(frame_clear_req),
    .frame_ready(frame_ready),
    .hit_fifo_open(hit_rd_open),
    .out_fifo_open(out_wr_open),
    .result_we(result_we),
    .result_fail(result_fail),
    .status_req(status_req),
    .status_written(status_written),
    .core_restart(core_restart),
    .bist_end_toggle(bist_end_toggle)
  );

  clu_bist_reader u_reader (
    .clk(clk_fe),
    .rst_n(rst_fe_n),
    .scan_en(1'b0),
    .start_toggle(reader_start_toggle),
    .b_bist_men(out_b_bist_men),
    .b_bist_ren(out_b_bist_ren),
    .b_bist_addr(out_b_bist_addr),
    .b_dout_q(out_b_dout_q),
    .done_toggle(reader_done_toggle),
    .fail(reader_fail)
  );

  // frame banks, idle on their functional ports
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    clu_sram_1p #(
      .WORDS(512),
      .BITS(32)
    ) u_ram (
      .clk(clk_core),
      .scan_en(1'b0),
      .men(1'b0),
      .wen(1'b0),
      .ren(1'b0),
      .addr('0),
      .din('0),
      .bm('1),
      .bist_en(bist_fr_en),
      .bist_men(bist_fr_men),
      .bist_wen(bist_fr_wen),
      .bist_ren(bist_fr_ren),
      .bist_addr(bist_fr_addr),
      .bist_din(bist_fr_din),
      .dout_q(fr_rdata[32*bank +: 32])
    );
  end

  clu_sram_1p #(
    .WORDS(256),
    .BITS(64)
  ) u_stats (
    .clk(clk_core),
    .scan_en(1'b0),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .bm('1),
    .bist_en(bist_st_en),
    .bist_men(bist_st_men),
    .bist_wen(bist_st_wen),
    .bist_ren(bist_st_ren),
    .bist_addr(bist_st_addr),
    .bist_din(bist_st_din),
    .dout_q(st_dout_q)
  );

  clu_sram_1p #(
    .WORDS(256),
    .BITS(32)
  ) u_maxima (
    .clk(clk_core),
    .scan_en(1'b0),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .bm('1),
    .bist_en(bist_mx_en),
    .bist_men(bist_mx_men),
    .bist_wen(bist_mx_wen),
    .bist_ren(bist_mx_ren),
    .bist_addr(bist_mx_addr),
    .bist_din(bist_mx_din),
    .dout_q(mx_dout_q)
  );

  // FIFOs, with a little traffic after each run
  logic        hit_wr_en = 1'b0;
  logic        hit_wr_ready;
  logic [9:0]  hit_wr_free;
  logic        hit_wr_empty;
  logic        hit_wr_open;
  logic        hit_rd_valid;
  logic [31:0] hit_rd_data;
  logic        hit_rd_empty;
  logic        out_wr_en = 1'b0;
  logic        out_wr_ready;
  logic [9:0]  out_wr_free;
  logic        out_wr_empty;
  logic        out_rd_valid;
  logic [31:0] out_rd_data;
  logic        out_rd_empty;
  logic        out_rd_open;
  logic [31:0] traffic_word = 32'h1234_0000;

  clu_async_fifo #(
    .WRITE_LEADS(1'b0),
    .SLOTS_GATED(1'b1)
  ) u_hit_fifo (
    .scan_en(1'b0),
    .restart(fifo_restart),
    .wr_clk(clk_fe),
    .wr_rst_n(rst_fe_n),
    .wr_en(hit_wr_en),
    .wr_data(traffic_word),
    .wr_ready(hit_wr_ready),
    .wr_free(hit_wr_free),
    .wr_empty(hit_wr_empty),
    .wr_open(hit_wr_open),
    .rd_clk(clk_core),
    .rd_rst_n(rst_core_n),
    .rd_valid(hit_rd_valid),
    .rd_data(hit_rd_data),
    .rd_ready(1'b1),
    .rd_empty(hit_rd_empty),
    .rd_open(hit_rd_open),
    .a_bist_clk(clk_core),
    .a_bist_en(hit_a_bist_en),
    .a_bist_men(hit_a_bist_men),
    .a_bist_wen(1'b1),
    .a_bist_ren(1'b0),
    .a_bist_addr(hit_a_bist_addr),
    .a_bist_din(hit_a_bist_din),
    .a_dout_q(hit_a_dout_q),
    .b_bist_clk(clk_core),
    .b_bist_en(hit_b_bist_en),
    .b_bist_men(hit_b_bist_men),
    .b_bist_wen(1'b0),
    .b_bist_ren(1'b1),
    .b_bist_addr(hit_b_bist_addr),
    .b_bist_din('0),
    .b_dout_q(hit_b_dout_q)
  );

  clu_async_fifo #(
    .WRITE_LEADS(1'b1),
    .WRITE_GATED(1'b1)
  ) u_out_fifo (
    .scan_en(1'b0),
    .restart(fifo_restart),
    .wr_clk(clk_core),
    .wr_rst_n(rst_core_n),
    .wr_en(out_wr_en),
    .wr_data(traffic_word),
    .wr_ready(out_wr_ready),
    .wr_free(out_wr_free),
    .wr_empty(out_wr_empty),
    .wr_open(out_wr_open),
    .rd_clk(clk_fe),
    .rd_rst_n(rst_fe_n),
    .rd_valid(out_rd_valid),
    .rd_data(out_rd_data),
    .rd_ready(1'b1),
    .rd_empty(out_rd_empty),
    .rd_open(out_rd_open),
    .a_bist_clk(clk_core),
    .a_bist_en(out_a_bist_en),
    .a_bist_men(out_a_bist_men),
    .a_bist_wen(out_a_bist_wen),
    .a_bist_ren(out_a_bist_ren),
    .a_bist_addr(out_a_bist_addr),
    .a_bist_din(out_a_bist_din),
    .a_dout_q(out_a_dout_q),
    .b_bist_clk(clk_fe),
    .b_bist_en(out_b_bist_en),
    .b_bist_men(out_b_bist_men),
    .b_bist_wen(1'b0),
    .b_bist_ren(out_b_bist_ren),
    .b_bist_addr(out_b_bist_addr),
    .b_bist_din('0),
    .b_dout_q(out_b_dout_q)
  );

  // Answer the frame clear and the status request. The bench drives every
  // input after the falling edge, so that it never races the gated clock.
  always @(negedge clk_core) begin
    if (frame_clear_req) begin
      frame_ready = 1'b0;
      fork
        begin
          repeat (480) @(negedge clk_core);
          frame_ready = 1'b1;
        end
      join_none
    end
    if (status_req) begin
      fork
        begin
          repeat (20) @(negedge clk_core);
          status_written = 1'b1;
          @(negedge clk_core);
          status_written = 1'b0;
        end
      join_none
    end
  end

  // Fault injection: a bit stuck at 1 in the last word of one macro, or a
  // port B output bit of the output FIFO stuck at 0.
  int fault = -1;

  localparam int FAULT_BIT = 5;

  always @(negedge clk_core) begin
    case (fault)
      0, 1, 2, 3, 4, 5, 6, 7: begin
        case (fault)
          0: g_bank[0].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
          1: g_bank[1].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
          2: g_bank[2].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
          3: g_bank[3].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
          4: g_bank[4].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
          5: g_bank[5].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
          6: g_bank[6].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
          default: g_bank[7].u_ram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][FAULT_BIT] = 1'b1;
        endcase
      end
      8: u_stats.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][FAULT_BIT] = 1'b1;
      9: u_maxima.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][FAULT_BIT] = 1'b1;
      10: u_hit_fifo.u_ram.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][FAULT_BIT] = 1'b1;
      11: u_out_fifo.u_ram.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][FAULT_BIT] = 1'b1;
      default: begin
      end
    endcase
  end

  // port B of the output FIFO, wrong only at the last address
  logic port_b_fault = 1'b0;
  logic [8:0] port_b_address;

  always @(posedge clk_fe) begin
    if (u_out_fifo.u_ram.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX) begin
      port_b_address <= u_out_fifo.u_ram.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX;
    end
  end

  always @(negedge clk_fe) begin
    if (port_b_fault && port_b_address == 9'd511) begin
      force u_out_fifo.u_ram.b_dout[FAULT_BIT] = 1'b0;
    end else begin
      release u_out_fifo.u_ram.b_dout[FAULT_BIT];
    end
  end

  int unsigned errors = 0;
  int unsigned runs = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, text);
  endtask

  // one BIST run from the formatter's hand-over to core_restart
  task automatic run(input int fault_at, input bit port_b, input bit expect_fail, input string name);
    realtime began;
    bit seen_restart;
    bit toggle_before;
    fault = fault_at;
    port_b_fault = port_b;
    toggle_before = bist_end_toggle;
    began = $realtime;
    @(negedge clk_core);
    start = 1'b1;
    @(negedge clk_core);
    start = 1'b0;
    @(posedge result_we);
    #1;
    if (result_fail !== expect_fail) begin
      fail($sformatf("%s: fail %b, expected %b", name, result_fail, expect_fail));
    end
    if (!frame_ready || !hit_rd_open || !out_wr_open) begin
      fail($sformatf("%s: result before the FIFOs and the frame were ready", name));
    end
    seen_restart = 1'b0;
    repeat (100) begin
      @(posedge clk_core);
      seen_restart |= core_restart;
    end
    if (!seen_restart || bist_end_toggle == toggle_before) begin
      fail($sformatf("%s: no core_restart or end toggle after the status record", name));
    end
    fault = -1;
    port_b_fault = 1'b0;
    runs++;
    $display("tb_bist: %s, fail %b, %0.1f us", name, result_fail, ($realtime - began) / 1000.0);
  endtask

  // words must cross both FIFOs again after a run
  task automatic traffic();
    int unsigned words_in = 0;
    int unsigned words_out = 0;
    int unsigned records_out = 0;
    fork
      begin
        repeat (8) begin
          @(negedge clk_fe);
          hit_wr_en = hit_wr_ready;
          if (hit_wr_ready) begin
            words_in++;
          end
          @(negedge clk_fe);
          hit_wr_en = 1'b0;
        end
      end
      begin
        repeat (8) begin
          @(negedge clk_core);
          out_wr_en = out_wr_ready;
          @(negedge clk_core);
          out_wr_en = 1'b0;
        end
      end
      begin
        repeat (200) begin
          @(negedge clk_core);
          if (hit_rd_valid) begin
            words_out++;
          end
        end
      end
      begin
        repeat (100) begin
          @(negedge clk_fe);
          if (out_rd_valid) begin
            records_out++;
          end
        end
      end
    join
    if (words_in != 8 || words_out != 8 || records_out != 8) begin
      fail($sformatf("FIFOs moved %0d and %0d of 8 words after BIST", words_out, records_out));
    end
  endtask

  initial begin
    $display("tb_bist: starting");
    #100;
    rst_n = 1'b1;
    repeat (700) @(posedge clk_core);
    frame_ready = 1'b1;

    run(-1, 1'b0, 1'b0, "no fault");
    traffic();
    for (int macro = 0; macro < 12; macro++) begin
      if (macro == 0 || macro == 5 || macro >= 7) begin
        run(macro, 1'b0, 1'b1, $sformatf("stuck bit at the last address of macro %0d", macro));
      end
    end
    run(-1, 1'b1, 1'b1, "output FIFO port B wrong at its last address");
    run(-1, 1'b0, 1'b0, "no fault again");
    traffic();

    if (errors == 0 && runs == 10) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(5ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
