// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 12,
  parameter int CYCLES = 800,
  parameter int CHAIN_LIMIT = 500
);

  // A delay counts as found only when this many bits or more agree behind it
  localparam int MARGIN = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [16:0]       expected [CHAINS];
  logic [31:0]       lfsr [CHAINS];

  // Shift clock, 25 MHz
  always #20 clk = ~clk;

`ifdef SCAN_TOP
  // Offset hclk by up to half a period either way
  // An offset shows whether the lock-up latch holds where a chain passes
  // between the clock domains.
  logic        hclk = 1'b0;
  real         hclk_offset = 0.0;
  logic        spec_ready;
  logic        rpt_valid;
  logic        rpt_last;
  logic [63:0] rpt_data;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  initial begin
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset));
    #(20.0 + hclk_offset);
    forever begin
      hclk = ~hclk;
      #20;
    end
  end

  mfd_top u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (rst_n),
    .spec_valid   (1'b0),
    .spec_last    (1'b0),
    .spec_data    (128'd0),
    .spec_ready   (spec_ready),
    .rpt_valid    (rpt_valid),
    .rpt_last     (rpt_last),
    .rpt_data     (rpt_data),
    .rpt_ready    (1'b0),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  logic        ctl_busy;
  logic        res_valid;
  logic [47:0] res_data;
  logic [2:0]  bist_fail;

  mfd_slice u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_start (1'b0),
    .ctl_busy  (ctl_busy),
    .spw_valid (1'b0),
    .spw_addr  (9'd0),
    .spw_data  (32'd0),
    .rep_valid (1'b0),
    .rep_data  (32'd0),
    .res_valid (res_valid),
    .res_data  (res_data),
    .bist_en   (1'b0),
    .bist_port (1'b0),
    .bist_we   (1'b0),
    .bist_re   (1'b0),
    .bist_addr (9'd0),
    .bist_inv  (1'b0),
    .bist_bg   (1'b0),
    .bist_clr  (1'b0),
    .bist_fail (bist_fail),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Check one delay and polarity against what came out
  function automatic bit agrees(int chain, int length, bit inverted);
    for (int t = length - 1; t < CYCLES; t++) begin
      if (seen[chain][t] != (sent[chain][t - length + 1] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string path;
    int    failures;
    int    longest;

    // Read the traced lengths
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "no +expected file given");
    $readmemh(path, expected);
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0101_0f1d);
    end

    // Shift a pseudo-random sequence into every chain
    // Inputs change at the falling edge, and outputs are sampled there too,
    // so that the sample after rising edge t is seen[t].
    $display("shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int t = 0; t <= CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t > 0) seen[c][t - 1] = scan_out[c];
        if (t < CYCLES) begin
          sent[c][t] = lfsr[c][0];
          scan_in[c] = lfsr[c][0];
          lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
        end
      end
      if (t % 200 == 0 && t > 0) $display("  %0d cycles shifted", t);
    end

    // Compare every chain with its traced length
    failures = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      bit inverted;
      int found;
      bit found_inverted;
      string note;
      length = int'(expected[c][15:0]);
      inverted = expected[c][16];
      if (length > 0 && length <= CYCLES - MARGIN && agrees(c, length, inverted)) begin
        note = inverted ? ", inverting" : "";
        if (!$test$plusargs("brief")) $display("chain %2d: %0d flops%0s", c, length, note);
        if (length > longest) longest = length;
        continue;
      end

      // Search for the delay that did come out
      found = 0;
      found_inverted = 1'b0;
      for (int candidate = 1; candidate <= CYCLES - MARGIN && found == 0; candidate++) begin
        if (agrees(c, candidate, 1'b0)) begin
          found = candidate;
        end else if (agrees(c, candidate, 1'b1)) begin
          found = candidate;
          found_inverted = 1'b1;
        end
      end
      failures++;
      note = length > 0 ? $sformatf("traced %0d flops", length) : "not traced";
      if (found == 0) begin
        $display("chain %2d: FAIL, %0s, and no delay up to %0d matches (last bits out %b)",
                 c, note, CYCLES - MARGIN, seen[c][CYCLES-1 -: 16]);
      end else begin
        $display("chain %2d: FAIL, %0s, measured %0d%0s", c, note, found,
                 found_inverted ? ", inverting" : ", not inverting");
      end
    end

    if (failures > 0 || longest > CHAIN_LIMIT) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, longest %0d flops against the limit of %0d",
               failures, CHAINS, longest, CHAIN_LIMIT);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, longest %0d flops", CHAINS, longest);
    $finish;
  end

endmodule
