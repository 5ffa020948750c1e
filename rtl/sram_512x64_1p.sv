// 512x64 single-port SRAM wrapper
module sram_512x64_1p (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic        bist_en_q;
  logic        bist_en_qq;
  logic        macro_men;
  logic [63:0] dout;

  // Delay the early enable to the macro pin
  // The wrapper has no reset, so these flops take the collar's reset value
  // within two clock edges, well inside the minimum reset length.
  always_ff @(posedge clk) begin
    bist_en_q  <= bist_en;
    bist_en_qq <= bist_en_q;
  end

  // Block functional access around each BIST_EN change
  assign macro_men = men & ~(bist_en | bist_en_q | bist_en_qq);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Capture read data beside the macro
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
