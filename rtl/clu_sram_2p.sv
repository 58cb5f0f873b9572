// Two-port SRAM wrapper
module clu_sram_2p #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 scan_en,
  // port A
  input  logic                 a_clk,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [BITS-1:0]      a_din,
  input  logic                 a_bist_clk,
  input  logic                 a_bist_en,
  input  logic                 a_bist_men,
  input  logic                 a_bist_wen,
  input  logic                 a_bist_ren,
  input  logic [ADDR_BITS-1:0] a_bist_addr,
  input  logic [BITS-1:0]      a_bist_din,
  output logic [BITS-1:0]      a_dout_q,
  // port B
  input  logic                 b_clk,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [BITS-1:0]      b_din,
  input  logic                 b_bist_clk,
  input  logic                 b_bist_en,
  input  logic                 b_bist_men,
  input  logic                 b_bist_wen,
  input  logic                 b_bist_ren,
  input  logic [ADDR_BITS-1:0] b_bist_addr,
  input  logic [BITS-1:0]      b_bist_din,
  output logic [BITS-1:0]      b_dout_q
);

  logic [BITS-1:0] a_dout;
  logic [BITS-1:0] b_dout;

  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(a_clk), .A_MEN(a_men & ~scan_en), .A_WEN(a_wen), .A_REN(a_ren),
      .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(a_bist_clk), .A_BIST_EN(a_bist_en),
      .A_BIST_MEN(a_bist_men & ~scan_en), .A_BIST_WEN(a_bist_wen),
      .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr),
      .A_BIST_DIN(a_bist_din), .A_BIST_BM({BITS{1'b1}}),
      .B_CLK(b_clk), .B_MEN(b_men & ~scan_en), .B_WEN(b_wen), .B_REN(b_ren),
      .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(b_dout),
      .B_BM({BITS{1'b1}}),
      .B_BIST_CLK(b_bist_clk), .B_BIST_EN(b_bist_en),
      .B_BIST_MEN(b_bist_men & ~scan_en), .B_BIST_WEN(b_bist_wen),
      .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr),
      .B_BIST_DIN(b_bist_din), .B_BIST_BM({BITS{1'b1}})
    );
  end

  // register read data at the macro, on each port's functional clock
  always_ff @(posedge a_clk) begin
    a_dout_q <= a_dout;
  end

  always_ff @(posedge b_clk) begin
    b_dout_q <= b_dout;
  end

endmodule
