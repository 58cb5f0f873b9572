// Two-port 512 x 32 SRAM model with a stuck read bit

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] a_read;
  logic [31:0] b_read;

  // BIST_EN selects every input of its port, the clock included
  wire        a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Masked write, whose merged word is also read out when REN is high.
  // The output holds its last read while the port is idle.
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren) a_read <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      a_read <= memory[a_addr];
    end
  end

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren) b_read <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end else if (b_men && b_ren) begin
      b_read <= memory[b_addr];
    end
  end

  // Stuck bit
  // +sram_stuck=NAME picks the instance whose path contains NAME, and
  // +sram_stuck_run=N the N-th time that its B_BIST_EN rises. While that run
  // holds B_BIST_EN high, bit +sram_stuck_bit (0 by default) of B_DOUT reads 0.
  // Without +sram_stuck the model is the plain macro.
  string stuck_name;
  string path;
  bit stuck_armed;
  int stuck_run;
  int stuck_bit;
  int bist_runs;
  logic bist_en_last;

  initial begin
    stuck_armed = 1'b0;
    stuck_run = 1;
    stuck_bit = 0;
    bist_runs = 0;
    bist_en_last = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", stuck_name) && stuck_name.len() > 0) begin
      for (int i = 0; i + stuck_name.len() <= path.len(); i++) begin
        if (path.substr(i, i + stuck_name.len() - 1) == stuck_name) stuck_armed = 1'b1;
      end
    end
    void'($value$plusargs("sram_stuck_run=%d", stuck_run));
    void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
    if (stuck_armed)
      $display("sram model: %s reads bit %0d of B_DOUT as 0 in BIST run %0d", path, stuck_bit, stuck_run);
  end

  // Count the runs on the functional clock, which runs from power-up
  always @(posedge B_CLK) begin
    if (stuck_armed) begin
      if (B_BIST_EN === 1'b1 && bist_en_last === 1'b0) begin
        bist_runs <= bist_runs + 1;
        if (bist_runs + 1 == stuck_run) $display("sram model: %s stuck bit on at %t", path, $realtime);
      end
      bist_en_last <= B_BIST_EN;
    end
  end

  wire stuck_on = stuck_armed && B_BIST_EN === 1'b1 && bist_runs == stuck_run;

  assign A_DOUT = a_read;
  assign B_DOUT = stuck_on ? b_read & ~(32'd1 << stuck_bit) : b_read;

endmodule
