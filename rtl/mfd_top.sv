// Detector top level
module mfd_top #(
  parameter int CAND_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         spec_valid,
  input  logic         spec_last,
  input  logic [127:0] spec_data,
  output logic         spec_ready,
  output logic         rpt_valid,
  output logic         rpt_last,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,
  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains 48 to 59 are joined at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [59:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [59:0]  scan_out
);

  logic             clk_rst_n;
  logic             hclk_rst_n;

  logic             cfg_enable;
  logic [15:0]      cfg_threshold;
  logic [8:0]       cfg_window;
  logic             rep_wr_valid;
  logic [2:0]       rep_wr_scale;
  logic [8:0]       rep_wr_bin;
  logic [31:0]      rep_wr_data;
  logic             rep_fifo_empty;
  logic             mbist_start;
  logic             det_active;
  logic             det_idle;
  logic             mbist_busy;
  logic             mbist_done;
  logic [17:0]      mbist_fail;
  logic             mbist_ack;
  logic             mbist_refused;
  logic             frame_drop;
  logic             cand_overflow;
  logic [15:0]      scale_cycles;
  logic             stat_valid;
  logic [15:0]      block_count;

  logic             bist_en;
  logic             bist_port;
  logic             bist_we;
  logic             bist_re;
  logic [8:0]       bist_addr;
  logic             bist_inv;
  logic             bist_bg;
  logic             bist_clr;
  logic [3:0][2:0]  slice_fail;
  logic [5:0]       top_fail;
  logic [5:0]       mem_bist_en;
  logic [5:0]       mem_bist_men;
  logic [5:0]       mem_bist_wen;
  logic [5:0]       mem_bist_ren;
  logic [5:0][8:0]  mem_bist_addr;
  logic [5:0][63:0] mem_bist_din;
  logic [5:0][63:0] mem_bist_bm;
  logic [5:0][63:0] mem_rdata;

  logic             spw_valid;
  logic [8:0]       spw_addr;
  logic [127:0]     spw_data;
  logic             block_pending;
  logic             rx_quiet;
  logic [7:0]       hdr_dropped;
  logic             block_start;
  logic             store_release;
  logic             list_clear;
  logic [15:0]      threshold;
  logic [8:0]       window;
  logic             ctl_start;
  logic [2:0]       scale;
  logic [3:0]       ctl_busy;
  logic             res_seen;
  logic             accum_busy;
  logic             refine_start;
  logic             refine_done;

  logic [3:0]       bcast_rd_bank;
  logic             bcast_rd_lane;
  logic [8:0]       bcast_rd_addr;
  logic             bcast_valid;
  logic [31:0]      bcast_data;
  logic             rep_valid;
  logic [31:0]      rep_data;

  logic [3:0]       res_valid;
  logic [3:0][47:0] res_data;
  logic [1:0]       surf_wr_bank;
  logic [3:0]       surf_wr_lane;
  logic [8:0]       surf_wr_addr;
  logic [15:0]      surf_wr_data;
  logic             surf_rd_en;
  logic [8:0]       surf_rd_addr;
  logic [127:0]     surf_rd_data;

  logic             cand_valid;
  logic [15:0]      cand_key;
  logic [2:0]       cand_scale;
  logic [8:0]       cand_delay;
  logic [127:0]     cand_elem;
  logic [4:0]       entry_index;
  logic [4:0]       list_count;
  logic             list_overflow;
  logic [15:0]      entry_key;
  logic [2:0]       entry_scale;
  logic [8:0]       entry_delay;
  logic [127:0]     entry_elem;

  logic             word_valid;
  logic             word_last;
  logic [63:0]      word_data;
  logic             word_ready;

  // Synchronise the resets
  reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n)
  );

  // Registers and replica load path
  ahb_regs u_ahb_regs (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .hclk           (hclk),
    .hresetn        (hclk_rst_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_burst      (ahb_burst),
    .ahb_prot       (ahb_prot),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_window     (cfg_window),
    .rep_wr_valid   (rep_wr_valid),
    .rep_wr_scale   (rep_wr_scale),
    .rep_wr_bin     (rep_wr_bin),
    .rep_wr_data    (rep_wr_data),
    .rep_fifo_empty (rep_fifo_empty),
    .mbist_start    (mbist_start),
    .det_active     (det_active),
    .det_idle       (det_idle),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_ack      (mbist_ack),
    .mbist_refused  (mbist_refused),
    .frame_drop     (frame_drop),
    .cand_overflow  (cand_overflow),
    .scale_cycles   (scale_cycles),
    .stat_valid     (stat_valid),
    .block_count    (block_count)
  );

  // Memory test
  mbist_ctrl u_mbist_ctrl (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .start      (mbist_start),
    .det_idle   (det_idle),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .ack        (mbist_ack),
    .refused    (mbist_refused),
    .fail       (mbist_fail),
    .bist_en    (bist_en),
    .bist_port  (bist_port),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_inv   (bist_inv),
    .bist_bg    (bist_bg),
    .bist_clr   (bist_clr),
    .slice_fail (slice_fail),
    .top_fail   (top_fail)
  );

  top_bist u_top_bist (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_inv      (bist_inv),
    .bist_bg       (bist_bg),
    .bist_clr      (bist_clr),
    .bist_fail     (top_fail),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm),
    .mem_rdata     (mem_rdata)
  );

  // Spectrum link
  spec_rx u_spec_rx (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .spec_valid    (spec_valid),
    .spec_last     (spec_last),
    .spec_data     (spec_data),
    .spec_ready    (spec_ready),
    .spw_valid     (spw_valid),
    .spw_addr      (spw_addr),
    .spw_data      (spw_data),
    .enable        (cfg_enable),
    .mbist_busy    (mbist_busy),
    .mbist_start   (mbist_start),
    .block_start   (block_start),
    .store_release (store_release),
    .block_pending (block_pending),
    .rx_quiet      (rx_quiet),
    .frame_drop    (frame_drop),
    .hdr_dropped   (hdr_dropped)
  );

  // Block and scale schedule
  top_seq u_top_seq (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_window     (cfg_window),
    .rep_fifo_empty (rep_fifo_empty),
    .mbist_busy     (mbist_busy),
    .block_pending  (block_pending),
    .rx_quiet       (rx_quiet),
    .block_start    (block_start),
    .store_release  (store_release),
    .list_clear     (list_clear),
    .threshold      (threshold),
    .window         (window),
    .ctl_start      (ctl_start),
    .scale          (scale),
    .ctl_busy       (ctl_busy),
    .res_seen       (res_seen),
    .accum_busy     (accum_busy),
    .refine_start   (refine_start),
    .refine_done    (refine_done),
    .det_active     (det_active),
    .det_idle       (det_idle),
    .scale_cycles   (scale_cycles),
    .stat_valid     (stat_valid),
    .block_count    (block_count)
  );

  // Replica broadcast
  rep_bcast u_rep_bcast (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .ctl_start  (ctl_start),
    .scale      (scale),
    .rd_bank    (bcast_rd_bank),
    .rd_lane    (bcast_rd_lane),
    .rd_addr    (bcast_rd_addr),
    .xbar_valid (bcast_valid),
    .xbar_data  (bcast_data),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data)
  );

  // Replica and surface banks
  bank_xbar u_bank_xbar (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .rep_wr_valid  (rep_wr_valid),
    .rep_wr_scale  (rep_wr_scale),
    .rep_wr_bin    (rep_wr_bin),
    .rep_wr_data   (rep_wr_data),
    .bcast_rd_bank (bcast_rd_bank),
    .bcast_rd_lane (bcast_rd_lane),
    .bcast_rd_addr (bcast_rd_addr),
    .bcast_valid   (bcast_valid),
    .bcast_data    (bcast_data),
    .surf_wr_bank  (surf_wr_bank),
    .surf_wr_lane  (surf_wr_lane),
    .surf_wr_addr  (surf_wr_addr),
    .surf_wr_data  (surf_wr_data),
    .surf_rd_en    (surf_rd_en),
    .surf_rd_addr  (surf_rd_addr),
    .surf_rd_data  (surf_rd_data),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm),
    .mem_rdata     (mem_rdata)
  );

  // Element slices, west to east
  mfd_slice u_slice0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .ctl_start (ctl_start),
    .ctl_busy  (ctl_busy[0]),
    .spw_valid (spw_valid),
    .spw_addr  (spw_addr),
    .spw_data  (spw_data[31:0]),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .res_valid (res_valid[0]),
    .res_data  (res_data[0]),
    .bist_en   (bist_en),
    .bist_port (bist_port),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_inv  (bist_inv),
    .bist_bg   (bist_bg),
    .bist_clr  (bist_clr),
    .bist_fail (slice_fail[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:0]),
    .scan_out  (scan_out[11:0])
  );

  mfd_slice u_slice1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .ctl_start (ctl_start),
    .ctl_busy  (ctl_busy[1]),
    .spw_valid (spw_valid),
    .spw_addr  (spw_addr),
    .spw_data  (spw_data[63:32]),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .res_valid (res_valid[1]),
    .res_data  (res_data[1]),
    .bist_en   (bist_en),
    .bist_port (bist_port),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_inv  (bist_inv),
    .bist_bg   (bist_bg),
    .bist_clr  (bist_clr),
    .bist_fail (slice_fail[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:12]),
    .scan_out  (scan_out[23:12])
  );

  mfd_slice u_slice2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .ctl_start (ctl_start),
    .ctl_busy  (ctl_busy[2]),
    .spw_valid (spw_valid),
    .spw_addr  (spw_addr),
    .spw_data  (spw_data[95:64]),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .res_valid (res_valid[2]),
    .res_data  (res_data[2]),
    .bist_en   (bist_en),
    .bist_port (bist_port),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_inv  (bist_inv),
    .bist_bg   (bist_bg),
    .bist_clr  (bist_clr),
    .bist_fail (slice_fail[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[35:24]),
    .scan_out  (scan_out[35:24])
  );

  mfd_slice u_slice3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .ctl_start (ctl_start),
    .ctl_busy  (ctl_busy[3]),
    .spw_valid (spw_valid),
    .spw_addr  (spw_addr),
    .spw_data  (spw_data[127:96]),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .res_valid (res_valid[3]),
    .res_data  (res_data[3]),
    .bist_en   (bist_en),
    .bist_port (bist_port),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_inv  (bist_inv),
    .bist_bg   (bist_bg),
    .bist_clr  (bist_clr),
    .bist_fail (slice_fail[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[47:36]),
    .scan_out  (scan_out[47:36])
  );

  // Magnitude accumulator
  mag_accum u_mag_accum (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scale_start  (ctl_start),
    .scale        (scale),
    .threshold    (threshold),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_seen     (res_seen),
    .busy         (accum_busy),
    .surf_wr_bank (surf_wr_bank),
    .surf_wr_lane (surf_wr_lane),
    .surf_wr_addr (surf_wr_addr),
    .surf_wr_data (surf_wr_data),
    .cand_valid   (cand_valid),
    .cand_key     (cand_key),
    .cand_scale   (cand_scale),
    .cand_delay   (cand_delay),
    .cand_elem    (cand_elem)
  );

  // Candidate list
  cand_list #(
    .CAND_DEPTH (CAND_DEPTH)
  ) u_cand_list (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .list_clear     (list_clear),
    .window         (window),
    .cand_valid     (cand_valid),
    .cand_key       (cand_key),
    .cand_scale     (cand_scale),
    .cand_delay     (cand_delay),
    .cand_elem      (cand_elem),
    .entry_index    (entry_index),
    .list_count     (list_count),
    .list_overflow  (list_overflow),
    .overflow_pulse (cand_overflow),
    .entry_key      (entry_key),
    .entry_scale    (entry_scale),
    .entry_delay    (entry_delay),
    .entry_elem     (entry_elem)
  );

  // Refinement and report
  refine u_refine (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .start         (refine_start),
    .list_count    (list_count),
    .list_overflow (list_overflow),
    .entry_key     (entry_key),
    .entry_scale   (entry_scale),
    .entry_delay   (entry_delay),
    .entry_elem    (entry_elem),
    .hdr_block     (block_count),
    .hdr_dropped   (hdr_dropped),
    .entry_index   (entry_index),
    .surf_rd_en    (surf_rd_en),
    .surf_rd_addr  (surf_rd_addr),
    .surf_rd_data  (surf_rd_data),
    .word_valid    (word_valid),
    .word_last     (word_last),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .done          (refine_done)
  );

  rpt_tx u_rpt_tx (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .word_valid (word_valid),
    .word_last  (word_last),
    .word_data  (word_data),
    .word_ready (word_ready),
    .rpt_valid  (rpt_valid),
    .rpt_last   (rpt_last),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

  // Tie the top's own chains until scan insertion
  assign scan_out[59:48] = 12'd0;

endmodule
