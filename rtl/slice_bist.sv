// Slice memory test collars
module slice_bist (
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
  output logic [2:0]       bist_fail,
  output logic [2:0]       mem_bist_en,
  output logic [2:0]       mem_a_bist_men,
  output logic [2:0]       mem_a_bist_wen,
  output logic [2:0]       mem_a_bist_ren,
  output logic [2:0][8:0]  mem_a_bist_addr,
  output logic [2:0][31:0] mem_a_bist_din,
  output logic [2:0][31:0] mem_a_bist_bm,
  output logic [2:0]       mem_b_bist_men,
  output logic [2:0]       mem_b_bist_wen,
  output logic [2:0]       mem_b_bist_ren,
  output logic [2:0][8:0]  mem_b_bist_addr,
  output logic [2:0][31:0] mem_b_bist_din,
  output logic [2:0][31:0] mem_b_bist_bm,
  input  logic [2:0][31:0] mem_a_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0][31:0] mem_b_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic       en_q;
  logic       port_q;
  logic       we_q;
  logic       re_q;
  logic [8:0] addr_q;
  logic       inv_q;
  logic       bg_q;
  logic       clr_q;

  // Capture the command bus at the slice boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q   <= 1'b0;
      port_q <= 1'b0;
      we_q   <= 1'b0;
      re_q   <= 1'b0;
      addr_q <= '0;
      inv_q  <= 1'b0;
      bg_q   <= 1'b0;
      clr_q  <= 1'b0;
    end else begin
      en_q   <= bist_en;
      port_q <= bist_port;
      we_q   <= bist_we;
      re_q   <= bist_re;
      addr_q <= bist_addr;
      inv_q  <= bist_inv;
      bg_q   <= bist_bg;
      clr_q  <= bist_clr;
    end
  end

  // Spectrum store
  bist_collar_1p #(
    .WIDTH (32)
  ) u_collar_spec (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (en_q),
    .bist_port     (port_q),
    .bist_we       (we_q),
    .bist_re       (re_q),
    .bist_addr     (addr_q),
    .bist_inv      (inv_q),
    .bist_bg       (bg_q),
    .bist_clr      (clr_q),
    .mem_bist_en   (mem_bist_en[0]),
    .mem_bist_men  (mem_a_bist_men[0]),
    .mem_bist_wen  (mem_a_bist_wen[0]),
    .mem_bist_ren  (mem_a_bist_ren[0]),
    .mem_bist_addr (mem_a_bist_addr[0]),
    .mem_bist_din  (mem_a_bist_din[0]),
    .mem_bist_bm   (mem_a_bist_bm[0]),
    .mem_rdata     (mem_a_rdata[0]),
    .fail          (bist_fail[0])
  );

  assign mem_b_bist_men[0]  = 1'b0;
  assign mem_b_bist_wen[0]  = 1'b0;
  assign mem_b_bist_ren[0]  = 1'b0;
  assign mem_b_bist_addr[0] = '0;
  assign mem_b_bist_din[0]  = '0;
  assign mem_b_bist_bm[0]   = '0;

  // Transform banks
  for (genvar i = 1; i < 3; i++) begin : g_fft
    bist_collar_2p #(
      .WIDTH (32)
    ) u_collar_fft (
      .clk             (clk),
      .rst_n           (rst_n),
      .bist_en         (en_q),
      .bist_port       (port_q),
      .bist_we         (we_q),
      .bist_re         (re_q),
      .bist_addr       (addr_q),
      .bist_inv        (inv_q),
      .bist_bg         (bg_q),
      .bist_clr        (clr_q),
      .mem_bist_en     (mem_bist_en[i]),
      .mem_a_bist_men  (mem_a_bist_men[i]),
      .mem_a_bist_wen  (mem_a_bist_wen[i]),
      .mem_a_bist_ren  (mem_a_bist_ren[i]),
      .mem_a_bist_addr (mem_a_bist_addr[i]),
      .mem_a_bist_din  (mem_a_bist_din[i]),
      .mem_a_bist_bm   (mem_a_bist_bm[i]),
      .mem_b_bist_men  (mem_b_bist_men[i]),
      .mem_b_bist_wen  (mem_b_bist_wen[i]),
      .mem_b_bist_ren  (mem_b_bist_ren[i]),
      .mem_b_bist_addr (mem_b_bist_addr[i]),
      .mem_b_bist_din  (mem_b_bist_din[i]),
      .mem_b_bist_bm   (mem_b_bist_bm[i]),
      .mem_a_rdata     (mem_a_rdata[i]),
      .mem_b_rdata     (mem_b_rdata[i]),
      .fail            (bist_fail[i])
    );
  end

endmodule
