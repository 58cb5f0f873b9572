// Crossing FIFO on a two-port macro
module clu_async_fifo #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  parameter bit WRITE_LEADS = 1'b0,
  parameter bit WRITE_GATED = 1'b0,
  parameter bit SLOTS_GATED = 1'b0,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 scan_en,
  input  logic                 restart,

  // write side, port A
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_en,
  input  logic [BITS-1:0]      wr_data,
  output logic                 wr_ready,
  output logic [ADDR_BITS:0]   wr_free,
  output logic                 wr_empty,
  output logic                 wr_open,

  // read side, port B
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  output logic                 rd_valid,
  output logic [BITS-1:0]      rd_data,
  input  logic                 rd_ready,
  output logic                 rd_empty,
  output logic                 rd_open,

  // BIST, port A
  input  logic                 a_bist_clk,
  input  logic                 a_bist_en,
  input  logic                 a_bist_men,
  input  logic                 a_bist_wen,
  input  logic                 a_bist_ren,
  input  logic [ADDR_BITS-1:0] a_bist_addr,
  input  logic [BITS-1:0]      a_bist_din,
  output logic [BITS-1:0]      a_dout_q,

  // BIST, port B
  input  logic                 b_bist_clk,
  input  logic                 b_bist_en,
  input  logic                 b_bist_men,
  input  logic                 b_bist_wen,
  input  logic                 b_bist_ren,
  input  logic [ADDR_BITS-1:0] b_bist_addr,
  input  logic [BITS-1:0]      b_bist_din,
  output logic [BITS-1:0]      b_dout_q
);

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam logic [PTR_BITS-1:0] DEPTH = PTR_BITS'(WORDS);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    from_gray = result;
  endfunction

  // reset and restart handshake
  logic wr_alive;
  logic wr_clear;
  logic rd_alive;
  logic rd_clear;

  clu_fifo_peer #(
    .LEADS(WRITE_LEADS)
  ) u_wr_peer (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .restart(WRITE_LEADS ? restart : 1'b0),
    .peer_alive(rd_alive),
    .alive(wr_alive),
    .clear(wr_clear),
    .open(wr_open)
  );

  clu_fifo_peer #(
    .LEADS(!WRITE_LEADS)
  ) u_rd_peer (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .restart(WRITE_LEADS ? 1'b0 : restart),
    .peer_alive(wr_alive),
    .alive(rd_alive),
    .clear(rd_clear),
    .open(rd_open)
  );

  // pointer crossings
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] rd_gray_seen;

  clu_sync #(
    .BITS(PTR_BITS)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_seen)
  );

  clu_sync #(
    .BITS(PTR_BITS)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_seen)
  );

  // write side
  logic [PTR_BITS-1:0]  wr_ptr;
  logic [PTR_BITS-1:0]  wr_commit;
  logic [PTR_BITS-1:0]  wr_used;
  logic                 wr_push;
  logic                 a_men_q;
  logic [ADDR_BITS-1:0] a_addr_q;
  logic [BITS-1:0]      a_din_q;

  assign wr_used = wr_ptr - from_gray(rd_gray_seen);
  assign wr_free = DEPTH - wr_used;
  assign wr_ready = wr_open && wr_used != DEPTH;
  assign wr_empty = wr_open && wr_used == '0;
  assign wr_push = wr_en && wr_ready;

  // Publish a word only after the edge at which the macro has written it. The pointers stay on the
  // free clock, because a scan_en pulse in functional mode would step them through an open gate.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_commit <= '0;
      wr_gray <= '0;
      a_men_q <= 1'b0;
    end else if (wr_clear) begin
      wr_ptr <= '0;
      wr_commit <= '0;
      wr_gray <= '0;
      a_men_q <= 1'b0;
    end else begin
      a_men_q <= wr_push;
      if (wr_push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (a_men_q) begin
        wr_commit <= wr_commit + 1'b1;
      end
      wr_gray <= to_gray(wr_commit);
    end
  end

  // Only the output FIFO gates its write data, because the hit FIFO writes in nearly every
  // clk_fe cycle of a busy event.
  if (WRITE_GATED) begin : g_write_gated
    logic write_clock;

    clu_clock_gate u_write_gate (
      .clk(wr_clk),
      .enable(wr_push),
      .scan_en(scan_en),
      .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock) begin
      a_addr_q <= wr_ptr[ADDR_BITS-1:0];
      a_din_q <= wr_data;
    end
  end else begin : g_write_free
    always_ff @(posedge wr_clk) begin
      if (wr_push) begin
        a_addr_q <= wr_ptr[ADDR_BITS-1:0];
        a_din_q <= wr_data;
      end
    end
  end

  // read side
  localparam int SLOTS = 4;

  logic [PTR_BITS-1:0]  rd_ptr;
  logic [PTR_BITS-1:0]  rd_popped;
  logic [PTR_BITS-1:0]  rd_avail;
  logic                 rd_issue;
  logic                 rd_pop;
  logic                 b_men_q;
  logic [ADDR_BITS-1:0] b_addr_q;
  logic                 macro_read;
  logic                 dout_valid;
  logic [1:0]           in_flight;

  logic                 read_address_clock;

  logic [BITS-1:0]      slot_data [SLOTS];
  logic [1:0]           slot_head;
  logic [1:0]           slot_tail;
  logic [2:0]           slot_count;
  logic                 slot_write;
  logic                 bypass;

  assign rd_avail = from_gray(wr_gray_seen) - rd_ptr;
  assign in_flight = 2'(b_men_q) + 2'(macro_read) + 2'(dout_valid);
  assign rd_issue = rd_open && rd_avail != '0 && (3'(in_flight) + slot_count) < 3'(SLOTS);

  // hand the registered macro data straight on while the slots are empty
  assign bypass = slot_count == '0;
  assign rd_valid = rd_open && (bypass ? dout_valid : 1'b1);
  assign rd_data = bypass ? b_dout_q : slot_data[slot_head];
  assign rd_pop = rd_valid && rd_ready;
  assign slot_write = dout_valid && !(bypass && rd_pop);
  assign rd_empty = !rd_valid && in_flight == '0 && rd_avail == '0;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_popped <= '0;
      rd_gray <= '0;
      b_men_q <= 1'b0;
      macro_read <= 1'b0;
      dout_valid <= 1'b0;
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
    end else if (rd_clear) begin
      rd_ptr <= '0;
      rd_popped <= '0;
      rd_gray <= '0;
      b_men_q <= 1'b0;
      macro_read <= 1'b0;
      dout_valid <= 1'b0;
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
    end else begin
      b_men_q <= rd_issue;
      macro_read <= b_men_q;
      dout_valid <= macro_read;
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (rd_pop) begin
        rd_popped <= rd_popped + 1'b1;
      end
      rd_gray <= to_gray(rd_popped);
      if (slot_write) begin
        slot_tail <= slot_tail + 1'b1;
      end
      if (rd_pop && !bypass) begin
        slot_head <= slot_head + 1'b1;
      end
      slot_count <= slot_count + 3'(slot_write) - 3'(rd_pop && !bypass);
    end
  end

  // gate the read address
  clu_clock_gate u_read_address_gate (
    .clk(rd_clk),
    .enable(rd_issue),
    .scan_en(scan_en),
    .gated_clk(read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    b_addr_q <= rd_ptr[ADDR_BITS-1:0];
  end

  // The output FIFO keeps its slots on the free clock. Their write enable comes from daq_ready
  // through the DAQ port, which times them against that port's input delay.
  if (SLOTS_GATED) begin : g_slots_gated
    for (genvar k = 0; k < SLOTS; k++) begin : slot
      logic            slot_clock;
      logic [BITS-1:0] data;

      clu_clock_gate u_gate (
        .clk(rd_clk),
        .enable(slot_write && slot_tail == 2'(k)),
        .scan_en(scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        data <= b_dout_q;
      end

      assign slot_data[k] = data;
    end
  end else begin : g_slots_free
    always_ff @(posedge rd_clk) begin
      if (slot_write) begin
        slot_data[slot_tail] <= b_dout_q;
      end
    end
  end

  // macro
  clu_sram_2p #(
    .WORDS(WORDS),
    .BITS(BITS)
  ) u_ram (
    .scan_en(scan_en),
    .a_clk(wr_clk),
    .a_men(a_men_q),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(a_addr_q),
    .a_din(a_din_q),
    .a_bist_clk(a_bist_clk),
    .a_bist_en(a_bist_en),
    .a_bist_men(a_bist_men),
    .a_bist_wen(a_bist_wen),
    .a_bist_ren(a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din(a_bist_din),
    .a_dout_q(a_dout_q),
    .b_clk(rd_clk),
    .b_men(b_men_q),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr(b_addr_q),
    .b_din('0),
    .b_bist_clk(b_bist_clk),
    .b_bist_en(b_bist_en),
    .b_bist_men(b_bist_men),
    .b_bist_wen(b_bist_wen),
    .b_bist_ren(b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din(b_bist_din),
    .b_dout_q(b_dout_q)
  );

endmodule
