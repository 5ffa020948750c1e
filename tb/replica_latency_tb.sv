// Replica read latency bench
`timescale 1ns / 1ps

module replica_latency_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real HCLK_PERIOD = 20.0;
  localparam int  LATENCY_LIMIT = 4;
  localparam int  BINS = 512;
  localparam int  SLICES = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         spec_valid = 1'b0;
  logic         spec_last = 1'b0;
  logic [127:0] spec_data = '0;
  logic         spec_ready;
  logic         rpt_valid;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic [59:0]  scan_out;

  mfd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .spec_valid   (spec_valid),
    .spec_last    (spec_last),
    .spec_data    (spec_data),
    .spec_ready   (spec_ready),
    .rpt_valid    (rpt_valid),
    .rpt_last     (rpt_last),
    .rpt_data     (rpt_data),
    .rpt_ready    (1'b1),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd3),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (60'd0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Give every bin of scale 0 its own word, never zero
  function automatic logic [31:0] replica_word(input int bin);
    logic [15:0] real_part;
    logic [15:0] imag_part;
    real_part = 16'(bin * 37 + 1001);
    imag_part = 16'(16'h8123 - bin * 91);
    return {imag_part, real_part};
  endfunction

  // Write one register over AHB-Lite
  task automatic ahb_write_word(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_write <= 1'b1;
    ahb_addr <= address;
    do @(posedge hclk); while (!ahb_readyout);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_write <= 1'b0;
    ahb_wdata <= data;
    do @(posedge hclk); while (!ahb_readyout);
    if (ahb_resp) begin
      $display("replica_latency: FAIL, write of 0x%08h to 0x%04h got ERROR", data, address);
      $fatal(1);
    end
  endtask

  // Read one register over AHB-Lite
  task automatic ahb_read_word(input logic [15:0] address, output logic [31:0] data);
    @(posedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_write <= 1'b0;
    ahb_addr <= address;
    do @(posedge hclk); while (!ahb_readyout);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    do @(posedge hclk); while (!ahb_readyout);
    data = ahb_rdata;
  endtask

  // Number the clk edges and record each read of scale 0 at the bank's pins
  // The pins are sampled before the edge, as the macro samples them.
  int edge_count = 0;
  int read_edge [BINS];
  int read_address [BINS];
  int reads = 0;
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (reads < BINS && dut.u_bank_xbar.u_rep_bank0.u_macro.A_MEN && dut.u_bank_xbar.u_rep_bank0.u_macro.A_REN
        && !dut.u_bank_xbar.u_rep_bank0.u_macro.A_WEN) begin
      read_edge[reads] = edge_count;
      read_address[reads] = dut.u_bank_xbar.u_rep_bank0.u_macro.A_ADDR;
      reads = reads + 1;
    end
  end

  // Find each read word in each slice's multiplier input register
  // The register holds rr, rr + ri and rr - ri of the word. It is sampled
  // between edges, so edge_count names the edge that loaded it.
  logic signed [15:0] held_real [SLICES];
  logic signed [16:0] held_sum [SLICES];
  logic signed [16:0] held_diff [SLICES];
  assign held_real[0] = dut.u_slice0.u_mult.rep_real_q;
  assign held_sum[0] = dut.u_slice0.u_mult.rep_sum;
  assign held_diff[0] = dut.u_slice0.u_mult.rep_diff;
  assign held_real[1] = dut.u_slice1.u_mult.rep_real_q;
  assign held_sum[1] = dut.u_slice1.u_mult.rep_sum;
  assign held_diff[1] = dut.u_slice1.u_mult.rep_diff;
  assign held_real[2] = dut.u_slice2.u_mult.rep_real_q;
  assign held_sum[2] = dut.u_slice2.u_mult.rep_sum;
  assign held_diff[2] = dut.u_slice2.u_mult.rep_diff;
  assign held_real[3] = dut.u_slice3.u_mult.rep_real_q;
  assign held_sum[3] = dut.u_slice3.u_mult.rep_sum;
  assign held_diff[3] = dut.u_slice3.u_mult.rep_diff;

  int next_read [SLICES];
  int longest = 0;
  int shortest = 1000;
  int errors = 0;
  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (next_read[s] < reads) begin
        logic [31:0] word;
        int          waited;
        word = replica_word(read_address[next_read[s]]);
        waited = edge_count - read_edge[next_read[s]];
        if (held_real[s] == signed'(word[15:0])
            && held_sum[s] == 17'(signed'(word[15:0])) + 17'(signed'(word[31:16]))
            && held_diff[s] == 17'(signed'(word[15:0])) - 17'(signed'(word[31:16]))) begin
          if (next_read[s] == 0) begin
            $display("replica_latency: slice %0d, bin %0d read at edge %0d, at the multiplier input after edge %0d",
                     s, read_address[0], read_edge[0], edge_count);
          end
          longest = waited > longest ? waited : longest;
          shortest = waited < shortest ? waited : shortest;
          next_read[s] = next_read[s] + 1;
        end else if (waited > LATENCY_LIMIT + 4) begin
          if (errors < 10) begin
            $display("replica_latency: slice %0d, bin %0d read at edge %0d not at the multiplier input %0d edges later",
                     s, read_address[next_read[s]], read_edge[next_read[s]], waited);
          end
          errors = errors + 1;
          next_read[s] = next_read[s] + 1;
        end
      end
    end
  end

  // Load scale 0, enable, and send one spectrum block
  initial begin
    logic [31:0] status;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    wait (ahb_readyout);

    // Wait until the detector reports itself idle and out of reset
    do ahb_read_word(16'h0004, status); while (status[2:1] != 2'b01);

    $display("replica_latency: loading %0d replica bins of scale 0", BINS);
    for (int bin = 0; bin < BINS; bin++) begin
      ahb_write_word(16'h4000 + 16'(bin << 2), replica_word(bin));
    end
    ahb_write_word(16'h0000, 32'h3);

    $display("replica_latency: sending one spectrum block");
    for (int beat = 0; beat < BINS; beat++) begin
      @(posedge clk);
      spec_valid <= 1'b1;
      spec_last <= beat == BINS - 1;
      spec_data <= {4{32'(beat)}};
      do @(posedge clk); while (!spec_ready);
      spec_valid <= 1'b0;
      spec_last <= 1'b0;
    end

    $display("replica_latency: waiting for scale 0 at the multipliers");
    wait (next_read[0] == BINS && next_read[1] == BINS && next_read[2] == BINS && next_read[3] == BINS);
    $display("FIGURE replica_latency_cycles %0d", longest);
    if (errors == 0 && longest <= LATENCY_LIMIT) begin
      $display("replica_latency: PASS, %0d bins in %0d slices took %0d to %0d cycles, at most %0d allowed",
               BINS, SLICES, shortest, longest, LATENCY_LIMIT);
      $finish;
    end
    $display("replica_latency: FAIL, %0d bins missed, %0d to %0d cycles, at most %0d allowed",
             errors, shortest, longest, LATENCY_LIMIT);
    $fatal(1);
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("replica_latency: FAIL, timed out with %0d reads seen", reads);
    $fatal(1);
  end

endmodule
