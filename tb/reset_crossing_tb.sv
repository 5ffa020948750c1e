`timescale 1ns / 1ps
// Reset-domain crossings of the AHB-Lite slave
// This bench encloses the top testbench (tb/mfd_tb.sv, run with +test=enclosed)
// and uses its bus, register and replica services. It reaches inside the
// design, which the top testbench does not, to model the skew of a reset tree
// and to read the replica banks. Two steps:
// - hresetn alone falls 300 ps before a clk edge at which a replica word is in
//   flight to the banks, and then at a random phase with ENABLE set. No
//   clk-domain crossing output may change between clk edges, no other bank
//   word may change, and the clk side must take ENABLE 0, THRESH 0x0400 and
//   WINDOW 4.
// - rst_n alone falls around the hclk edge that ends the wait state of an
//   MBIST start and of a CTRL write refused for a running MBIST. No flag that
//   the check reads may change between hclk edges, the response must be OKAY
//   or the two-cycle ERROR (the top testbench checks its cycles), and the ERR
//   bit must agree with it.
module reset_crossing_tb;

  mfd_tb bench ();

  // Reset skew model
  // A reset that clears a register asynchronously reaches its flops at the
  // ends of different branches of the reset tree, so at the next clock edge
  // some of them can be cleared and others not. An RTL simulator clears them
  // all at once, so the bench models the skew: if a monitored register changes
  // between clock edges when a reset asserts, that is reported, and chosen
  // bits keep their old values until 1 ns after the next edge. A design whose
  // crossing outputs change only at their own clock's edges is not touched.

  // Crossing outputs into the clk domain
  function automatic logic [92:0] clk_crossing_outputs();
    return {bench.dut.u_ahb_regs.rep_wr_valid, bench.dut.u_ahb_regs.rep_wr_scale,
            bench.dut.u_ahb_regs.rep_wr_bin, bench.dut.u_ahb_regs.rep_wr_data,
            bench.dut.u_ahb_regs.cfg_threshold, bench.dut.u_ahb_regs.cfg_window,
            bench.dut.u_ahb_regs.cfg_enable, bench.dut.u_ahb_regs.mbist_start,
            bench.dut.u_ahb_regs.rep_fifo_empty};
  endfunction

  // Flags that the check of a CTRL or MBIST write reads in the hclk domain
  function automatic logic [7:0] hclk_check_flags();
    return {bench.dut.u_ahb_regs.enable, bench.dut.u_ahb_regs.rep_valid, bench.dut.u_ahb_regs.fresh,
            bench.dut.u_ahb_regs.start_toggle, bench.dut.u_ahb_regs.ack_seen,
            bench.dut.u_ahb_regs.snap_idle, bench.dut.u_ahb_regs.snap_busy};
  endfunction

  // hresetn 300 ps before a clk edge at which a replica word is in flight
  // (mode 1), or at a random phase (mode 2)
  int hcross_mode = 0;
  int hcross_skip = 0;
  int unsigned hcross_reset_hclk = 0;
  bit hcross_skewed = 1'b0;
  logic [2:0] hcross_scale = '0;
  logic [8:0] hcross_bin = '0;
  logic [31:0] hcross_data = '0;

  initial forever begin : hresetn_crossing_service
    logic [92:0] old_value;
    logic [92:0] new_value;
    wait (hcross_mode != 0);
    @(posedge bench.clk);
    #1ps;
    if (hcross_mode == 1 && (bench.dut.u_ahb_regs.rep_wr_valid !== 1'b1 || hcross_skip > 0)) begin
      if (bench.dut.u_ahb_regs.rep_wr_valid === 1'b1) hcross_skip = hcross_skip - 1;
    end else begin
      if (hcross_mode == 1) #(2.0 * bench.clk_half_ns - 0.301);
      else #($urandom_range(1, 8400) * 1ps);
      old_value = clk_crossing_outputs();
      hcross_scale = bench.dut.u_ahb_regs.rep_wr_scale;
      hcross_bin = bench.dut.u_ahb_regs.rep_wr_bin;
      hcross_data = bench.dut.u_ahb_regs.rep_wr_data;
      bench.hresetn = 1'b0;
      hcross_reset_hclk = bench.hclk_count;
      #1ps;
      new_value = clk_crossing_outputs();
      if (new_value !== old_value) begin
        bench.fail($sformatf("hresetn changed clk-domain crossing outputs between clk edges: 0x%024h to 0x%024h",
                             old_value, new_value));
        if (hcross_mode == 1) begin
          // Late branches: valid, scale and the high bits; early: the low bits
          hcross_skewed = 1'b1;
          force bench.dut.u_ahb_regs.rep_wr_valid = 1'b1;
          force bench.dut.u_ahb_regs.rep_wr_scale = hcross_scale;
          force bench.dut.u_ahb_regs.rep_wr_bin = hcross_bin & 9'h1F0;
          force bench.dut.u_ahb_regs.rep_wr_data = hcross_data & 32'hFFFF_0000;
          @(posedge bench.clk);
          #1ns;
          release bench.dut.u_ahb_regs.rep_wr_valid;
          release bench.dut.u_ahb_regs.rep_wr_scale;
          release bench.dut.u_ahb_regs.rep_wr_bin;
          release bench.dut.u_ahb_regs.rep_wr_data;
        end
      end
      repeat (bench.HRESET_CYCLES) @(posedge bench.hclk);
      #($urandom_range(100, 19000) * 1ps);
      bench.hresetn = 1'b1;
      hcross_mode = 0;
    end
  end

  // Replica bank contents, by scale and bin
  function automatic logic [31:0] bank_word(input int scale, input int bin);
    logic [63:0] entry;
    case (scale >> 1)
      0: entry = bench.dut.u_bank_xbar.u_rep_bank0.u_macro.memory[bin];
      1: entry = bench.dut.u_bank_xbar.u_rep_bank1.u_macro.memory[bin];
      2: entry = bench.dut.u_bank_xbar.u_rep_bank2.u_macro.memory[bin];
      default: entry = bench.dut.u_bank_xbar.u_rep_bank3.u_macro.memory[bin];
    endcase
    return (scale & 1) ? entry[63:32] : entry[31:0];
  endfunction

  localparam int STREAM_WORDS = 12;
  logic [31:0] kept_words [bench.REPLICA_WORDS];

  task automatic hresetn_crossing();
    int stream_index [STREAM_WORDS];
    logic [31:0] stream_data [STREAM_WORDS];
    int wrong;
    int index;
    bit in_stream;
    bit written;
    logic [31:0] value;
    bench.load_case("workload");
    bench.wait_stopped("hresetn_crossing");
    bench.load_replicas(1'b0, "hresetn_crossing");
    bench.configure(16'h1234, 9'd5);
    bench.wait_clk(300);
    for (int n = 0; n < bench.REPLICA_WORDS; n++) kept_words[n] = bank_word(n / 512, n % 512);
    for (int n = 0; n < bench.REPLICA_WORDS; n++)
      if (kept_words[n] !== bench.case_replica[n]) begin
        bench.fail($sformatf("hresetn_crossing: replica word %0d reads 0x%08h in its bank, written 0x%08h",
                             n, kept_words[n], bench.case_replica[n]));
        break;
      end

    // A replica stream cut by hresetn with its sixth word in flight to the banks
    // Every stream bin has low bits set, so a word whose low bin bits were
    // cleared early would land in another bin.
    bench.xfer_clear();
    for (int k = 0; k < STREAM_WORDS; k++) begin
      stream_index[k] = (k % 8) * 512 + 16 * k + 15;
      stream_data[k] = 32'hC0DE_0000 | 32'(k * 257 + 1);
      bench.xfer_add(1'b1, bench.REPLICA_ADDR + 16'(stream_index[k] << 2), stream_data[k]);
    end
    hcross_skip = 5;
    hcross_mode = 1;
    bench.ahb_run();
    wait (hcross_mode == 0);
    bench.note($sformatf("hresetn_crossing: hresetn fell with scale %0d bin %0d in flight, skew modelled %0d",
                         hcross_scale, hcross_bin, hcross_skewed));
    bench.wait_clk(300);
    bench.wait_stopped("hresetn_crossing: after hresetn");

    // No other bank word changes. A stream word reads its old or its new
    // value, and its new one if its write completed three hclk cycles before
    // the reset.
    wrong = 0;
    for (int n = 0; n < bench.REPLICA_WORDS; n++) begin
      in_stream = 1'b0;
      index = 0;
      for (int k = 0; k < STREAM_WORDS; k++)
        if (stream_index[k] == n) begin
          in_stream = 1'b1;
          index = k;
        end
      value = bank_word(n / 512, n % 512);
      if (in_stream) begin
        written = bench.xfer_resp[index] == bench.RESP_OKAY && hcross_reset_hclk >= bench.xfer_edge[index] + 4;
        if (value !== stream_data[index] && (written || value !== kept_words[n])) begin
          bench.fail($sformatf("hresetn_crossing: stream word %0d (scale %0d bin %0d) reads 0x%08h, written 0x%08h over 0x%08h%s",
                               index, n / 512, n % 512, value, stream_data[index], kept_words[n],
                               written ? ", three cycles before the reset" : ""));
          wrong = wrong + 1;
        end
      end else if (value !== kept_words[n]) begin
        if (wrong < 4)
          bench.fail($sformatf("hresetn_crossing: kept replica word of scale %0d bin %0d changed from 0x%08h to 0x%08h",
                               n / 512, n % 512, kept_words[n], value));
        wrong = wrong + 1;
      end
    end
    bench.note($sformatf("hresetn_crossing: %0d bank words wrong after hresetn", wrong));

    // ENABLE and the clk side's THRESH and WINDOW at hresetn
    // After hresetn alone the replicas are kept, so ENABLE is set with 0x3
    // without a reload.
    bench.configure(16'h1234, 9'd5);
    bench.enable_detector("hresetn_crossing");
    bench.wait_clk(200);
    if (bench.dut.u_ahb_regs.cfg_enable !== 1'b1 || bench.dut.u_ahb_regs.cfg_threshold !== 16'h1234)
      bench.fail("hresetn_crossing: ENABLE or THRESH has not reached the clk domain");
    hcross_mode = 2;
    wait (hcross_mode == 0);
    bench.wait_clk(300);
    bench.read_expect(bench.CTRL_ADDR, 32'h3, 32'h0, "hresetn_crossing: CTRL after hresetn");
    if (bench.dut.u_ahb_regs.cfg_enable !== 1'b0 || bench.dut.u_ahb_regs.cfg_threshold !== 16'h0400 ||
        bench.dut.u_ahb_regs.cfg_window !== 9'd4)
      bench.fail("hresetn_crossing: the clk side kept ENABLE, THRESH or WINDOW through hresetn");
  endtask

  // rst_n a fraction of an hclk cycle around the edge that ends the wait state
  // of a CTRL or MBIST write
  int rcross_offset_ps = 0;
  bit rcross_go = 1'b0;

  initial forever begin : rst_n_crossing_service
    logic [7:0] old_value;
    logic [7:0] new_value;
    wait (rcross_go);
    @(posedge bench.hclk);
    #((2.0 * bench.hclk_half_ns) * 1ns - rcross_offset_ps * 1ps);
    old_value = hclk_check_flags();
    bench.rst_n = 1'b0;
    #1ps;
    new_value = hclk_check_flags();
    if (new_value !== old_value)
      bench.fail($sformatf("rst_n changed hclk flags that a checked write reads between hclk edges: 0x%02h to 0x%02h",
                           old_value, new_value));
    repeat (bench.RST_CYCLES) @(posedge bench.clk);
    #($urandom_range(100, 4000) * 1ps);
    bench.rst_n = 1'b1;
    rcross_go = 1'b0;
  end

  task automatic rst_n_at_check(input logic [15:0] addr, input logic [31:0] data, input int offset_ps,
                                input logic [31:0] err_bit, input string what);
    logic [31:0] err;
    int resp;
    @(posedge bench.hclk);
    #1ps;
    rcross_offset_ps = offset_ps;
    rcross_go = 1'b1;
    bench.write_first_cycle(addr, data, bench.RESP_ANY, what);
    resp = bench.xfer_resp[0];
    wait (!rcross_go);
    bench.read_value(bench.ERR_ADDR, err, {what, ": ERR"});
    bench.note($sformatf("%s, rst_n %0d ps before the edge that ends the wait state: %s, ERR 0x%02h", what,
                         offset_ps, bench.resp_name(resp), err[4:0]));
    if (resp == bench.RESP_ERROR && (err & err_bit) == 0)
      bench.fail($sformatf("%s: ERROR response without its ERR bit", what));
    if (resp == bench.RESP_OKAY && (err & err_bit) != 0)
      bench.fail($sformatf("%s: OKAY response with its ERR bit set", what));
    bench.write_expect(bench.ERR_ADDR, 32'h1F, bench.RESP_OKAY, {what, ": ERR clear"});
    bench.wait_stopped({what, ": recovered"});
  endtask

  task automatic rst_n_crossing();
    int offsets [4] = '{300, 600, 150, -200};
    bench.wait_stopped("rst_n_crossing");
    foreach (offsets[n]) begin
      rst_n_at_check(bench.MBIST_ADDR, 32'h1, offsets[n], bench.ERR_MBIST_REFUSED, "rst_n_crossing: MBIST start");
      bench.write_expect(bench.MBIST_ADDR, 32'h1, bench.RESP_OKAY, "rst_n_crossing: MBIST start before a CTRL write");
      bench.wait_clk(2000);
      rst_n_at_check(bench.CTRL_ADDR, bench.CTRL_REP_VALID | bench.CTRL_ENABLE, offsets[n],
                     bench.ERR_ENABLE_REFUSED, "rst_n_crossing: CTRL 0x3 while MBIST runs");
    end
  endtask

  initial begin : main
    wait (bench.test_code == bench.TEST_ENCLOSED);
    hresetn_crossing();
    rst_n_crossing();
    bench.test_finished = 1'b1;
  end

endmodule
