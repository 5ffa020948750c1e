// Reset four-state testbench
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RST_CYCLES = 12;
  localparam int HRESET_CYCLES = 5;
  localparam int SETTLE_HCLK_CYCLES = 60;
  localparam int ACCESS_LIMIT = 200;
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] THRESH_ADDR = 16'h000C;
  localparam int CONTROLS = 5;

  // Clocks at another phase each
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Ports
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  wire          spec_ready;
  wire          rpt_valid;
  wire          rpt_last;
  wire  [63:0]  rpt_data;
  wire          ahb_readyout;
  wire  [31:0]  ahb_rdata;
  wire          ahb_resp;
  wire  [59:0]  scan_out;

  mfd_top u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .spec_valid   (1'b0),
    .spec_last    (1'b0),
    .spec_data    (128'd0),
    .spec_ready   (spec_ready),
    .rpt_valid    (rpt_valid),
    .rpt_last     (rpt_last),
    .rpt_data     (rpt_data),
    .rpt_ready    (1'b1),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'b0011),
    .ahb_wdata    (32'd0),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (60'd0),
    .scan_out     (scan_out)
  );

  // Watch the control outputs from the first reset on
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  bit                  armed = 1'b0;
  string               phase = "start";
  int                  unknown_events = 0;
  bit [CONTROLS-1:0]   reported = '0;

  assign control = {spec_ready, rpt_valid, rpt_last, ahb_readyout, ahb_resp};

  initial begin
    control_name[4] = "spec_ready";
    control_name[3] = "rpt_valid";
    control_name[2] = "rpt_last";
    control_name[1] = "ahb_readyout";
    control_name[0] = "ahb_resp";
  end

  always @(control or armed) begin
    if (armed && $isunknown(control)) unknown_events++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (armed && $isunknown(control[i]) && !reported[i]) begin
        reported[i] = 1'b1;
        $display("%t: %0s is %b (%0s)", $realtime, control_name[i], control[i], phase);
      end else if (reported[i] && !$isunknown(control[i])) begin
        reported[i] = 1'b0;
        $display("%t: %0s is known again (%0s)", $realtime, control_name[i], phase);
      end
    end
  end

  // Read one register, with ahb_ready looped back as on a bus with one slave
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data,
                          output logic response, output bit done);
    int cycles;
    done = 1'b0;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_readyout !== 1'b1 && cycles < ACCESS_LIMIT);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_readyout !== 1'b1 && cycles < ACCESS_LIMIT);
    data = ahb_rdata;
    response = ahb_resp;
    done = cycles < ACCESS_LIMIT;
  endtask

  // Read a register and say whether the answer is known
  int access_failures = 0;

  task automatic check_read(input logic [15:0] address, input string name);
    logic [31:0] data;
    logic        response;
    bit          done;
    ahb_read(address, data, response, done);
    if (!done || $isunknown(data) || response !== 1'b0) begin
      access_failures++;
      $display("%t: FAIL %0s read gave %h, response %b%0s", $realtime, name, data, response,
               done ? "" : ", never completed");
    end else begin
      $display("%t: %0s reads %h (%0s)", $realtime, name, data, phase);
    end
  endtask

  // Hold a reset low for its minimum length
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(RST_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn();
    hresetn = 1'b0;
    #(HRESET_CYCLES * HCLK_PERIOD);
    hresetn = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 9);

    // Run a few edges on the unknown start state
    repeat (3) @(posedge hclk);
    #1.3;
    $display("%t: control outputs before reset %b", $realtime, control);

    // Assert both resets and release each after its minimum length
    $display("%t: both resets asserted (rst_n %0d clk cycles, hresetn %0d hclk cycles)",
             $realtime, RST_CYCLES, HRESET_CYCLES);
    phase = "both resets asserted";
    fork
      pulse_rst_n();
      pulse_hresetn();
      begin
        #0.5;
        armed = 1'b1;
      end
    join
    phase = "after both resets";
    $display("%t: both resets released", $realtime);
    check_read(STATUS_ADDR, "STATUS");
    check_read(THRESH_ADDR, "THRESH");
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);

    // Reset each domain alone
    #2.7;
    phase = "rst_n alone";
    $display("%t: rst_n alone", $realtime);
    pulse_rst_n();
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    #4.9;
    phase = "hresetn alone";
    $display("%t: hresetn alone", $realtime);
    pulse_hresetn();
    check_read(STATUS_ADDR, "STATUS");
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);

    // Report
    $display("data outputs at the end: rpt_data %0s, ahb_rdata %0s",
             $isunknown(rpt_data) ? "unknown" : "known", $isunknown(ahb_rdata) ? "unknown" : "known");
    if (unknown_events > 0 || access_failures > 0) begin
      $display("RESET XCHECK FAIL: %0d unknown control output changes, %0d failed reads",
               unknown_events, access_failures);
      $fatal(1);
    end
    $display("RESET XCHECK PASS: spec_ready, rpt_valid, rpt_last, ahb_readyout and ahb_resp known from reset on");
    $finish;
  end

endmodule
