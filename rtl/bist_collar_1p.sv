// BIST collar for a single-port macro
module bist_collar_1p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic             bist_port,
  input  logic             bist_we,
  input  logic             bist_re,
  input  logic [8:0]       bist_addr,
  input  logic             bist_inv,
  input  logic             bist_bg,
  input  logic             bist_clr,
  output logic             mem_bist_en,
  output logic             mem_bist_men,
  output logic             mem_bist_wen,
  output logic             mem_bist_ren,
  output logic [8:0]       mem_bist_addr,
  output logic [WIDTH-1:0] mem_bist_din,
  output logic [WIDTH-1:0] mem_bist_bm,
  input  logic [WIDTH-1:0] mem_rdata,
  output logic             fail
);

  logic             bit_even;
  logic             bit_odd;
  logic             check_q;
  logic             check_qq;
  logic             even_q;
  logic             even_qq;
  logic             odd_q;
  logic             odd_qq;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // Expand the background word
  assign bit_even = (bist_bg & ~bist_addr[0]) ^ bist_inv;
  assign bit_odd  = (bist_bg & bist_addr[0]) ^ bist_inv;

  // Drive the macro port, idle while port B is tested
  assign mem_bist_en   = bist_en;
  assign mem_bist_men  = (bist_we | bist_re) & ~bist_port;
  assign mem_bist_wen  = bist_we & ~bist_port;
  assign mem_bist_ren  = bist_re & ~bist_port;
  assign mem_bist_addr = bist_addr;
  assign mem_bist_din  = {(WIDTH / 2){bit_odd, bit_even}};
  assign mem_bist_bm   = '1;

  // Delay the expected word to the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q  <= 1'b0;
      check_qq <= 1'b0;
      even_q   <= 1'b0;
      even_qq  <= 1'b0;
      odd_q    <= 1'b0;
      odd_qq   <= 1'b0;
    end else begin
      check_q  <= mem_bist_ren;
      check_qq <= check_q;
      even_q   <= bit_even;
      even_qq  <= even_q;
      odd_q    <= bit_odd;
      odd_qq   <= odd_q;
    end
  end

  // Compare and keep the sticky flag
  assign expected = {(WIDTH / 2){odd_qq, even_qq}};
  assign mismatch = |(mem_rdata ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clr) begin
      fail <= 1'b0;
    end else if (check_qq && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
