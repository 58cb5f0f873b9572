// Formatter, output FIFO and DAQ port bench
`timescale 1ns/1ps

module tb_out_fmt;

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

  // formatter
  logic        ph_valid = 1'b0;
  logic        ph_ready;
  logic [2:0]  ph_type = '0;
  logic [1:0]  ph_kind = '0;
  logic [15:0] ph_centroid = '0;
  logic [12:0] ph_charge = '0;
  logic [6:0]  ph_trigger = '0;
  logic [4:0]  status_bits = '0;
  logic        of_wr_en;
  logic [31:0] of_wr_data;
  logic        of_wr_ready;
  logic [9:0]  of_wr_free;
  logic        of_wr_empty;
  logic        of_wr_open;
  logic        bist_start;
  logic        bist_status_req = 1'b0;
  logic        bist_status_written;
  logic        fmt_idle;
  logic        restart = 1'b0;

  clu_out_fmt dut (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(1'b0),
    .ph_valid(ph_valid),
    .ph_ready(ph_ready),
    .ph_type(ph_type),
    .ph_kind(ph_kind),
    .ph_centroid(ph_centroid),
    .ph_charge(ph_charge),
    .ph_trigger(ph_trigger),
    .status_bits(status_bits),
    .of_wr_en(of_wr_en),
    .of_wr_data(of_wr_data),
    .of_wr_ready(of_wr_ready),
    .of_wr_empty(of_wr_empty),
    .bist_start(bist_start),
    .bist_status_req(bist_status_req),
    .bist_status_written(bist_status_written),
    .fmt_idle(fmt_idle)
  );

  // output FIFO and DAQ port
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_ready;
  logic        rd_empty;
  logic        rd_open;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;
  logic [15:0] daq_data;
  logic        daq_valid;
  logic        daq_last;
  logic        daq_ready = 1'b0;

  clu_async_fifo #(
    .WORDS(512),
    .BITS(32),
    .WRITE_LEADS(1'b1),
    .WRITE_GATED(1'b1)
  ) u_out_fifo (
    .scan_en(1'b0),
    .restart(restart),
    .wr_clk(clk_core),
    .wr_rst_n(rst_core_n),
    .wr_en(of_wr_en),
    .wr_data(of_wr_data),
    .wr_ready(of_wr_ready),
    .wr_free(of_wr_free),
    .wr_empty(of_wr_empty),
    .wr_open(of_wr_open),
    .rd_clk(clk_fe),
    .rd_rst_n(rst_fe_n),
    .rd_valid(word_valid),
    .rd_data(word_data),
    .rd_ready(word_ready),
    .rd_empty(rd_empty),
    .rd_open(rd_open),
    .a_bist_clk(clk_core),
    .a_bist_en(1'b0),
    .a_bist_men(1'b0),
    .a_bist_wen(1'b0),
    .a_bist_ren(1'b0),
    .a_bist_addr('0),
    .a_bist_din('0),
    .a_dout_q(a_dout_q),
    .b_bist_clk(clk_fe),
    .b_bist_en(1'b0),
    .b_bist_men(1'b0),
    .b_bist_wen(1'b0),
    .b_bist_ren(1'b0),
    .b_bist_addr('0),
    .b_bist_din('0),
    .b_dout_q(b_dout_q)
  );

  clu_daq_port u_daq_port (
    .clk(clk_fe),
    .rst_n(rst_fe_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .daq_data(daq_data),
    .daq_valid(daq_valid),
    .daq_last(daq_last),
    .daq_ready(daq_ready)
  );

  // expected records, one word list each
  typedef logic [31:0] words_t [$];
  words_t      expected [$];
  logic [31:0] photons [$];
  logic [11:0] start_count = '0;
  logic [11:0] events_sent = '0;
  logic [6:0]  open_trigger;
  logic [11:0] open_number;
  bit          event_open = 1'b0;
  int unsigned status_owed = 0;
  int unsigned errors = 0;
  int unsigned records_seen = 0;
  int unsigned last_percent = 50;
  bit          bad_last = $test$plusargs("bad_last");

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, text);
  endtask

  function automatic logic [31:0] status_word();
    return {WORD_STATUS, 6'b0, 1'b0, status_bits, 1'b1, 3'b0, events_sent};
  endfunction

  task automatic expect_status();
    words_t record;
    record.push_back(status_word());
    expected.push_back(record);
  endtask

  // offer one token and model its records
  task automatic send(input logic [2:0] kind_of_token);
    words_t record;
    logic [31:0] header;
    // drive after the falling edge, and see ready before the rising one
    @(negedge clk_core);
    while ($urandom_range(3) == 0) begin
      @(negedge clk_core);
    end
    ph_valid = 1'b1;
    ph_type = kind_of_token;
    ph_kind = 2'($urandom_range(2));
    ph_centroid = 16'($urandom);
    ph_charge = 13'($urandom);
    ph_trigger = 7'($urandom);
    #1;
    while (!ph_ready) begin
      @(negedge clk_core);
      #1;
    end
    @(posedge clk_core);
    #1;
    ph_valid = 1'b0;
    case (kind_of_token)
      PH_START: begin
        event_open = 1'b1;
        open_trigger = ph_trigger;
        open_number = start_count;
        start_count++;
      end
      PH_PHOTON: begin
        photons.push_back({ph_centroid, 1'b0, ph_kind, ph_charge});
      end
      PH_END: begin
        header = {WORD_HEADER, 5'b0, open_trigger, 1'b0, 3'b0, open_number};
        if (photons.size() == 0 || bad_last) begin
          header[15] = 1'b1;
        end else begin
          photons[photons.size() - 1][15] = 1'b1;
        end
        record.push_back(header);
        foreach (photons[i]) begin
          record.push_back(photons[i]);
        end
        expected.push_back(record);
        photons.delete();
        event_open = 1'b0;
        events_sent++;
        repeat (status_owed) begin
          expect_status();
        end
        status_owed = 0;
      end
      PH_STATUS: begin
        if (event_open) begin
          status_owed++;
        end else begin
          expect_status();
        end
      end
      default: begin
      end
    endcase
  endtask

  // follow the words through the FIFO alone
  logic [31:0] written [$];

  always @(negedge clk_core) begin
    #1;
    if (rst_core_n && of_wr_en && of_wr_ready) begin
      written.push_back(of_wr_data);
    end
  end

  // receive beats and check records, deciding before each rising edge
  logic [15:0] upper;
  bit          second_beat = 1'b0;
  words_t      received;
  logic        held_valid = 1'b0;
  logic [15:0] held_data;
  logic        held_last;

  always @(negedge clk_fe) begin
    if (held_valid && (!daq_valid || daq_data !== held_data || daq_last !== held_last)) begin
      fail("DAQ beat changed while daq_ready was low");
    end
    daq_ready = $urandom_range(99) < last_percent;
    #1;
    held_valid = daq_valid && !daq_ready;
    held_data = daq_data;
    held_last = daq_last;
    if (rst_fe_n && daq_valid && daq_ready) begin
      if (!second_beat) begin
        if (daq_last) begin
          fail("daq_last on a first beat");
        end
        upper = daq_data;
        second_beat = 1'b1;
      end else begin
        second_beat = 1'b0;
        if (daq_last !== daq_data[15]) begin
          fail("daq_last differs from bit 15 of the second beat");
        end
        received.push_back({upper, daq_data});
        if (written.size() == 0 || written[0] !== {upper, daq_data}) begin
          fail($sformatf("DAQ word %h is not the next FIFO word", {upper, daq_data}));
        end else begin
          void'(written.pop_front());
        end
        if (daq_last) begin
          records_seen++;
          if (expected.size() == 0) begin
            fail($sformatf("record of %0d words not expected", received.size()));
          end else begin
            if (received != expected[0]) begin
              fail($sformatf("record %0d differs: got %p, expected %p", records_seen, received, expected[0]));
            end
            void'(expected.pop_front());
          end
          received.delete();
        end
      end
    end
  end

  task automatic wait_all_received();
    int unsigned guard = 0;
    while ((expected.size() != 0 || !of_wr_empty) && guard < 200000) begin
      @(posedge clk_core);
      guard++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never arrived", expected.size()));
    end
  endtask

  task automatic random_event();
    send(PH_START);
    repeat ($urandom_range(8)) begin
      if ($urandom_range(9) == 0) begin
        send(PH_STATUS);
      end
      send(PH_PHOTON);
    end
    send(PH_END);
  endtask

  int unsigned events;

  initial begin
    if (!$value$plusargs("events=%d", events)) begin
      events = 400;
    end
    $display("tb_out_fmt: %0d events", events);
    #100;
    rst_n = 1'b1;
    repeat (20) @(posedge clk_fe);

    for (int i = 0; i < events; i++) begin
      if (i % 50 == 0) begin
        wait_all_received();
        status_bits = 5'($urandom);
        last_percent = $urandom_range(100, 5);
        $display("tb_out_fmt: event %0d, %0d records checked, %0d errors", i, records_seen, errors);
      end
      if ($urandom_range(7) == 0) begin
        send(PH_STATUS);
      end
      random_event();
    end

    // fill the FIFO against a stalled DAQ
    last_percent = 0;
    fork
      repeat (120) begin
        random_event();
      end
      begin
        #(40us);
        if (of_wr_free != 0) begin
          fail("output FIFO not full against a stalled DAQ");
        end
        last_percent = 70;
      end
    join
    wait_all_received();
    if (!fmt_idle) begin
      fail("formatter not idle after every record went out");
    end

    // hand over to BIST once drained
    random_event();
    fork
      send(PH_BIST);
      begin
        @(posedge bist_start);
        // the DAQ port may still be sending the last word
        if (expected.size() > 1 || !of_wr_empty) begin
          fail("BIST started before the output FIFO drained");
        end
      end
    join
    start_count = '0;
    repeat (30) @(posedge clk_core);
    restart <= 1'b1;
    @(posedge clk_core);
    restart <= 1'b0;
    repeat (100) @(posedge clk_core);
    status_bits = 5'b00011;
    expect_status();
    events_sent = '0;
    bist_status_req <= 1'b1;
    @(posedge clk_core);
    bist_status_req <= 1'b0;
    @(posedge bist_status_written);
    for (int i = 0; i < 5; i++) begin
      random_event();
    end
    send(PH_STATUS);
    wait_all_received();

    $display("tb_out_fmt: %0d records checked", records_seen);
    if (errors == 0 && records_seen > events) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(40ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
