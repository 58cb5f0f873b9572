// Single-port SRAM wrapper
module clu_sram_1p #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      din,
  input  logic [BITS-1:0]      bm,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [BITS-1:0]      bist_din,
  output logic [BITS-1:0]      dout_q
);

  logic [BITS-1:0] dout;
  logic            men_gated;
  logic            bist_men_gated;

  // hold the macro off during scan shift
  assign men_gated = men & ~scan_en;
  assign bist_men_gated = bist_men & ~scan_en;

  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_gated), .A_WEN(wen), .A_REN(ren),
      .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men_gated),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din), .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_gated), .A_WEN(wen), .A_REN(ren),
      .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men_gated),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din), .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_gated), .A_WEN(wen), .A_REN(ren),
      .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men_gated),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din), .A_BIST_BM({BITS{1'b1}})
    );
  end

  // register read data at the macro
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

endmodule
