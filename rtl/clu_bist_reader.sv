// Output FIFO port B BIST reader
module clu_bist_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_toggle,
  output logic        b_bist_men,
  output logic        b_bist_ren,
  output logic [8:0]  b_bist_addr,
  input  logic [31:0] b_dout_q,
  output logic        done_toggle,
  output logic        fail
);

  logic start_seen;
  logic start_last;
  logic running;
  logic flushing;
  logic [1:0] flush_count;
  logic expect_ones;

  clu_sync u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_toggle),
    .q(start_seen)
  );

  // The runs come in pairs, after the core has written zeros and then ones.
  logic [8:0] address;
  logic       address_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      running <= 1'b0;
      flushing <= 1'b0;
      flush_count <= '0;
      expect_ones <= 1'b0;
      done_toggle <= 1'b0;
      b_bist_men <= 1'b0;
      b_bist_ren <= 1'b0;
      b_bist_addr <= '0;
    end else begin
      start_last <= start_seen;
      b_bist_men <= running;
      b_bist_ren <= running;
      b_bist_addr <= address;
      if (start_seen != start_last) begin
        running <= 1'b1;
      end else if (running) begin
        if (address == '1) begin
          running <= 1'b0;
          flushing <= 1'b1;
          flush_count <= '0;
        end
      end
      if (flushing) begin
        flush_count <= flush_count + 1'b1;
        if (flush_count == 2'd3) begin
          flushing <= 1'b0;
          done_toggle <= !done_toggle;
          expect_ones <= !expect_ones;
        end
      end
    end
  end

  // step the read address
  clu_clock_gate u_address_gate (
    .clk(clk),
    .enable((start_seen != start_last) || running),
    .scan_en(scan_en),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (start_seen != start_last) begin
      address <= '0;
    end else begin
      address <= address + 1'b1;
    end
  end

  // check each word two cycles after its request
  logic [1:0] check_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      fail <= 1'b0;
    end else begin
      check_valid <= {check_valid[0], b_bist_men};
      if (start_seen != start_last) begin
        fail <= 1'b0;
      end else if (check_valid[1] && b_dout_q != {32{expect_ones}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
