// Spectrum store
module spec_store (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic [8:0] addr;

  // Share the single port between link writes and the multiply phase
  assign addr = write ? write_addr : read_addr;

  sram_512x32_1p u_spec_store (
    .clk       (clk),
    .men       (write | read),
    .wen       (write),
    .ren       (read),
    .addr      (addr),
    .din       (write_data),
    .bm        ('1),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

endmodule
