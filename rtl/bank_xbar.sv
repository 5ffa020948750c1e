// Scale-bank crossbar
module bank_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rep_wr_valid,
  input  logic [2:0]       rep_wr_scale,
  input  logic [8:0]       rep_wr_bin,
  input  logic [31:0]      rep_wr_data,
  input  logic [3:0]       bcast_rd_bank,
  input  logic             bcast_rd_lane,
  input  logic [8:0]       bcast_rd_addr,
  output logic             bcast_valid,
  output logic [31:0]      bcast_data,
  input  logic [1:0]       surf_wr_bank,
  input  logic [3:0]       surf_wr_lane,
  input  logic [8:0]       surf_wr_addr,
  input  logic [15:0]      surf_wr_data,
  input  logic             surf_rd_en,
  input  logic [8:0]       surf_rd_addr,
  output logic [127:0]     surf_rd_data,
  input  logic [5:0]       mem_bist_en,
  input  logic [5:0]       mem_bist_men,
  input  logic [5:0]       mem_bist_wen,
  input  logic [5:0]       mem_bist_ren,
  input  logic [5:0][8:0]  mem_bist_addr,
  input  logic [5:0][63:0] mem_bist_din,
  input  logic [5:0][63:0] mem_bist_bm,
  output logic [5:0][63:0] mem_rdata
);

  logic [3:0]       write_bank;
  logic             write_lane;
  logic [8:0]       write_bin;
  logic [31:0]      write_data;
  logic [5:0]       men;
  logic [5:0]       wen;
  logic [5:0]       ren;
  logic [5:0][8:0]  addr;
  logic [5:0][63:0] din;
  logic [5:0][63:0] bm;
  logic [3:0]       bcast_bank_d1;
  logic [3:0]       bcast_bank_d2;
  logic             bcast_lane_d1;
  logic             bcast_lane_d2;
  logic [3:0][31:0] lane_word;
  logic [3:0][31:0] lane_pick;
  logic [31:0]      bcast_word;

  // Register replica writes from the register block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 4'd0;
      write_lane <= 1'b0;
      write_bin <= 9'd0;
      write_data <= 32'd0;
    end else begin
      write_bank <= rep_wr_valid ? (4'd1 << rep_wr_scale[2:1]) : 4'd0;
      write_lane <= rep_wr_scale[0];
      write_bin <= rep_wr_bin;
      write_data <= rep_wr_data;
    end
  end

  // Select replica bank requests, a write and a broadcast read never meet on one bank
  for (genvar b = 0; b < 4; b++) begin : g_rep_request
    assign men[b] = write_bank[b] || bcast_rd_bank[b];
    assign wen[b] = write_bank[b];
    assign ren[b] = bcast_rd_bank[b];
    assign addr[b] = write_bank[b] ? write_bin : bcast_rd_addr;
    assign din[b] = {write_data, write_data};
    assign bm[b] = {{32{write_lane}}, {32{!write_lane}}};
  end

  // Select surface bank requests, accumulator writes and refinement reads never overlap
  for (genvar s = 0; s < 2; s++) begin : g_surf_request
    assign men[4 + s] = surf_wr_bank[s] || surf_rd_en;
    assign wen[4 + s] = surf_wr_bank[s];
    assign ren[4 + s] = surf_rd_en;
    assign addr[4 + s] = (surf_wr_bank != 2'd0) ? surf_wr_addr : surf_rd_addr;
    assign din[4 + s] = {4{surf_wr_data}};
    assign bm[4 + s] = {{16{surf_wr_lane[3]}}, {16{surf_wr_lane[2]}}, {16{surf_wr_lane[1]}}, {16{surf_wr_lane[0]}}};
  end

  // Place the replica banks
  sram_512x64_1p u_rep_bank0 (
    .clk       (clk),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (ren[0]),
    .addr      (addr[0]),
    .din       (din[0]),
    .bm        (bm[0]),
    .rdata     (mem_rdata[0]),
    .bist_en   (mem_bist_en[0]),
    .bist_men  (mem_bist_men[0]),
    .bist_wen  (mem_bist_wen[0]),
    .bist_ren  (mem_bist_ren[0]),
    .bist_addr (mem_bist_addr[0]),
    .bist_din  (mem_bist_din[0]),
    .bist_bm   (mem_bist_bm[0])
  );

  sram_512x64_1p u_rep_bank1 (
    .clk       (clk),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (ren[1]),
    .addr      (addr[1]),
    .din       (din[1]),
    .bm        (bm[1]),
    .rdata     (mem_rdata[1]),
    .bist_en   (mem_bist_en[1]),
    .bist_men  (mem_bist_men[1]),
    .bist_wen  (mem_bist_wen[1]),
    .bist_ren  (mem_bist_ren[1]),
    .bist_addr (mem_bist_addr[1]),
    .bist_din  (mem_bist_din[1]),
    .bist_bm   (mem_bist_bm[1])
  );

  sram_512x64_1p u_rep_bank2 (
    .clk       (clk),
    .men       (men[2]),
    .wen       (wen[2]),
    .ren       (ren[2]),
    .addr      (addr[2]),
    .din       (din[2]),
    .bm        (bm[2]),
    .rdata     (mem_rdata[2]),
    .bist_en   (mem_bist_en[2]),
    .bist_men  (mem_bist_men[2]),
    .bist_wen  (mem_bist_wen[2]),
    .bist_ren  (mem_bist_ren[2]),
    .bist_addr (mem_bist_addr[2]),
    .bist_din  (mem_bist_din[2]),
    .bist_bm   (mem_bist_bm[2])
  );

  sram_512x64_1p u_rep_bank3 (
    .clk       (clk),
    .men       (men[3]),
    .wen       (wen[3]),
    .ren       (ren[3]),
    .addr      (addr[3]),
    .din       (din[3]),
    .bm        (bm[3]),
    .rdata     (mem_rdata[3]),
    .bist_en   (mem_bist_en[3]),
    .bist_men  (mem_bist_men[3]),
    .bist_wen  (mem_bist_wen[3]),
    .bist_ren  (mem_bist_ren[3]),
    .bist_addr (mem_bist_addr[3]),
    .bist_din  (mem_bist_din[3]),
    .bist_bm   (mem_bist_bm[3])
  );

  // Place the surface banks
  sram_512x64_1p u_surf_bank0 (
    .clk       (clk),
    .men       (men[4]),
    .wen       (wen[4]),
    .ren       (ren[4]),
    .addr      (addr[4]),
    .din       (din[4]),
    .bm        (bm[4]),
    .rdata     (mem_rdata[4]),
    .bist_en   (mem_bist_en[4]),
    .bist_men  (mem_bist_men[4]),
    .bist_wen  (mem_bist_wen[4]),
    .bist_ren  (mem_bist_ren[4]),
    .bist_addr (mem_bist_addr[4]),
    .bist_din  (mem_bist_din[4]),
    .bist_bm   (mem_bist_bm[4])
  );

  sram_512x64_1p u_surf_bank1 (
    .clk       (clk),
    .men       (men[5]),
    .wen       (wen[5]),
    .ren       (ren[5]),
    .addr      (addr[5]),
    .din       (din[5]),
    .bm        (bm[5]),
    .rdata     (mem_rdata[5]),
    .bist_en   (mem_bist_en[5]),
    .bist_men  (mem_bist_men[5]),
    .bist_wen  (mem_bist_wen[5]),
    .bist_ren  (mem_bist_ren[5]),
    .bist_addr (mem_bist_addr[5]),
    .bist_din  (mem_bist_din[5]),
    .bist_bm   (mem_bist_bm[5])
  );

  // Follow each broadcast read to its bank output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_bank_d1 <= 4'd0;
      bcast_bank_d2 <= 4'd0;
      bcast_lane_d1 <= 1'b0;
      bcast_lane_d2 <= 1'b0;
    end else begin
      bcast_bank_d1 <= bcast_rd_bank;
      bcast_bank_d2 <= bcast_bank_d1;
      bcast_lane_d1 <= bcast_rd_lane;
      bcast_lane_d2 <= bcast_lane_d1;
    end
  end

  // Pick the replica lane of the bank being read
  for (genvar b = 0; b < 4; b++) begin : g_rep_lane
    assign lane_word[b] = bcast_lane_d2 ? mem_rdata[b][63:32] : mem_rdata[b][31:0];
    assign lane_pick[b] = lane_word[b] & {32{bcast_bank_d2[b]}};
  end

  assign bcast_word = lane_pick[0] | lane_pick[1] | lane_pick[2] | lane_pick[3];

  // Register the broadcast and refinement clients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_data <= 32'd0;
      surf_rd_data <= 128'd0;
    end else begin
      bcast_valid <= bcast_bank_d2 != 4'd0;
      bcast_data <= bcast_word;
      surf_rd_data <= {mem_rdata[5], mem_rdata[4]};
    end
  end

  // Check that the clients of one bank never meet
  replica_client_clash: assert property (@(posedge clk) !rst_n || ((write_bank & bcast_rd_bank) == 4'd0));
  surface_client_clash: assert property (@(posedge clk) !rst_n || !((surf_wr_bank != 2'd0) && surf_rd_en));

endmodule
