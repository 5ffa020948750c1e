// Element slice
module mfd_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_start,
  output logic        ctl_busy,
  input  logic        spw_valid,
  input  logic [8:0]  spw_addr,
  input  logic [31:0] spw_data,
  input  logic        rep_valid,
  input  logic [31:0] rep_data,
  output logic        res_valid,
  output logic [47:0] res_data,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_inv,
  input  logic        bist_bg,
  input  logic        bist_clr,
  output logic [2:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  // scan_in is connected at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // Reset
  logic        slice_rst_n;

  // Port registers
  logic        ctl_start_q;
  logic        spw_valid_q;
  logic [8:0]  spw_addr_q;
  logic [31:0] spw_data_q;
  logic        rep_valid_q;
  logic [31:0] rep_data_q;

  // Sequencer
  logic        spec_read;
  logic [8:0]  spec_addr;
  logic        stage0_issue;
  logic        transform_start;
  logic        transform_done;
  logic        readout_start;
  logic        result_last;

  // Datapath
  logic [31:0] spec_rdata;
  logic        product_valid;
  logic [31:0] product;
  logic        readout_valid;
  logic        readout_last;
  logic [31:0] readout_data;

  // Memory test
  logic [2:0]       mem_bist_en;
  logic [2:0]       mem_a_bist_men;
  logic [2:0]       mem_a_bist_wen;
  logic [2:0]       mem_a_bist_ren;
  logic [2:0][8:0]  mem_a_bist_addr;
  logic [2:0][31:0] mem_a_bist_din;
  logic [2:0][31:0] mem_a_bist_bm;
  // Index 0 is the single-port spectrum store, so its port B fields stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       mem_b_bist_men;
  logic [2:0]       mem_b_bist_wen;
  logic [2:0]       mem_b_bist_ren;
  logic [2:0][8:0]  mem_b_bist_addr;
  logic [2:0][31:0] mem_b_bist_din;
  logic [2:0][31:0] mem_b_bist_bm;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][31:0] mem_a_rdata;
  logic [2:0][31:0] mem_b_rdata;
  logic [1:0][31:0] bank_a_rdata;
  logic [1:0][31:0] bank_b_rdata;

  // Release the reset through a register stage of the slice
  // The top's reset tree and the slice's own one do not fit in one cycle
  // together. The slice leaves reset two cycles after the top, which sends
  // nothing to the slices for many cycles after its own release.
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (slice_rst_n)
  );

  // Capture the inputs
  // The memory-test bus is captured by the collar's own input register.
  always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      ctl_start_q <= 1'b0;
      spw_valid_q <= 1'b0;
      spw_addr_q <= '0;
      spw_data_q <= '0;
      rep_valid_q <= 1'b0;
      rep_data_q <= '0;
    end else begin
      ctl_start_q <= ctl_start;
      spw_valid_q <= spw_valid;
      spw_addr_q <= spw_addr;
      spw_data_q <= spw_data;
      rep_valid_q <= rep_valid;
      rep_data_q <= rep_data;
    end
  end

  slice_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .start           (ctl_start_q),
    .transform_done  (transform_done),
    .result_last     (result_last),
    .busy            (ctl_busy),
    .spec_read       (spec_read),
    .spec_addr       (spec_addr),
    .stage0_issue    (stage0_issue),
    .transform_start (transform_start),
    .readout_start   (readout_start)
  );

  spec_store u_store (
    .clk        (clk),
    .write      (spw_valid_q),
    .write_addr (spw_addr_q),
    .write_data (spw_data_q),
    .read       (spec_read),
    .read_addr  (spec_addr),
    .rdata      (spec_rdata),
    .bist_en    (mem_bist_en[0]),
    .bist_men   (mem_a_bist_men[0]),
    .bist_wen   (mem_a_bist_wen[0]),
    .bist_ren   (mem_a_bist_ren[0]),
    .bist_addr  (mem_a_bist_addr[0]),
    .bist_din   (mem_a_bist_din[0]),
    .bist_bm    (mem_a_bist_bm[0])
  );

  spec_mult u_mult (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .valid         (rep_valid_q),
    .spectrum      (spec_rdata),
    .replica       (rep_data_q),
    .product_valid (product_valid),
    .product       (product)
  );

  fft_engine u_fft (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .stage0_issue    (stage0_issue),
    .transform_start (transform_start),
    .readout_start   (readout_start),
    .product_valid   (product_valid),
    .product         (product),
    .transform_done  (transform_done),
    .readout_valid   (readout_valid),
    .readout_last    (readout_last),
    .readout_data    (readout_data),
    .bist_en         (mem_bist_en[2:1]),
    .a_bist_men      (mem_a_bist_men[2:1]),
    .a_bist_wen      (mem_a_bist_wen[2:1]),
    .a_bist_ren      (mem_a_bist_ren[2:1]),
    .a_bist_addr     (mem_a_bist_addr[2:1]),
    .a_bist_din      (mem_a_bist_din[2:1]),
    .a_bist_bm       (mem_a_bist_bm[2:1]),
    .b_bist_men      (mem_b_bist_men[2:1]),
    .b_bist_wen      (mem_b_bist_wen[2:1]),
    .b_bist_ren      (mem_b_bist_ren[2:1]),
    .b_bist_addr     (mem_b_bist_addr[2:1]),
    .b_bist_din      (mem_b_bist_din[2:1]),
    .b_bist_bm       (mem_b_bist_bm[2:1]),
    .a_rdata         (bank_a_rdata),
    .b_rdata         (bank_b_rdata)
  );

  mag_unit u_mag (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .scan_en   (scan_en),
    .valid     (readout_valid),
    .last      (readout_last),
    .data      (readout_data),
    .res_valid (res_valid),
    .res_last  (result_last),
    .res_data  (res_data)
  );

  // Memory-test collar
  assign mem_a_rdata = {bank_a_rdata, spec_rdata};
  assign mem_b_rdata = {bank_b_rdata, 32'd0};

  slice_bist u_bist (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_inv        (bist_inv),
    .bist_bg         (bist_bg),
    .bist_clr        (bist_clr),
    .bist_fail       (bist_fail),
    .mem_bist_en     (mem_bist_en),
    .mem_a_bist_men  (mem_a_bist_men),
    .mem_a_bist_wen  (mem_a_bist_wen),
    .mem_a_bist_ren  (mem_a_bist_ren),
    .mem_a_bist_addr (mem_a_bist_addr),
    .mem_a_bist_din  (mem_a_bist_din),
    .mem_a_bist_bm   (mem_a_bist_bm),
    .mem_b_bist_men  (mem_b_bist_men),
    .mem_b_bist_wen  (mem_b_bist_wen),
    .mem_b_bist_ren  (mem_b_bist_ren),
    .mem_b_bist_addr (mem_b_bist_addr),
    .mem_b_bist_din  (mem_b_bist_din),
    .mem_b_bist_bm   (mem_b_bist_bm),
    .mem_a_rdata     (mem_a_rdata),
    .mem_b_rdata     (mem_b_rdata)
  );

  // Scan chains are stitched at scan insertion
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Judge the checks below only after a reset seen at a clock edge
  // The reset synchronizer starts at any value in a simulation. Where the
  // reset input is low from time zero and never falls, the synchronized reset
  // can read high at the first clock edge, and the checks would judge that
  // edge from the registers' starting values. Synthesis reads none of this.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!slice_rst_n) checks_armed <= 1'b1;
  end

  // Check the slice's two edges of the replica latency
  // The multiplier input register holds rr, rr + ri and rr - ri of the word.
  replica_latency: assert property (
    @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
    !$past(rep_valid, 2)
    || (u_mult.rep_real_q == $past(rep_data[15:0], 2)
        && u_mult.rep_sum == $past(17'(signed'(rep_data[15:0])) + 17'(signed'(rep_data[31:16])), 2)
        && u_mult.rep_diff == $past(17'(signed'(rep_data[15:0])) - 17'(signed'(rep_data[31:16])), 2))
  );

  // Check that spectrum writes keep out of the multiply phase
  spectrum_write_outside_read: assert property (
    @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
    !(spw_valid_q && spec_read)
  );

  // Check that replica bin k meets spectrum bin k
  replica_alignment: assert property (
    @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
    rep_valid_q == $past(spec_read, 2)
  );

`endif

endmodule
