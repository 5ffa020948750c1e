// Detector top-level testbench

`timescale 1ns / 1ps

module mfd_tb;

  // Register map
  localparam logic [15:0] CTRL_ADDR = 16'h0000;
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] ERR_ADDR = 16'h0008;
  localparam logic [15:0] THRESH_ADDR = 16'h000C;
  localparam logic [15:0] WINDOW_ADDR = 16'h0010;
  localparam logic [15:0] MBIST_ADDR = 16'h0014;
  localparam logic [15:0] MBIST_FAIL_ADDR = 16'h0018;
  localparam logic [15:0] SCALE_CYCLES_ADDR = 16'h001C;
  localparam logic [15:0] BLOCK_COUNT_ADDR = 16'h0020;
  localparam logic [15:0] REPLICA_ADDR = 16'h4000;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_REP_VALID = 32'h2;
  localparam logic [31:0] STATUS_ACTIVE = 32'h1;
  localparam logic [31:0] STATUS_IDLE = 32'h2;
  localparam logic [31:0] STATUS_CLK_RESET = 32'h4;
  localparam logic [31:0] ERR_REP_REFUSED = 32'h1;
  localparam logic [31:0] ERR_MBIST_REFUSED = 32'h2;
  localparam logic [31:0] ERR_FRAME_DROP = 32'h4;
  localparam logic [31:0] ERR_ENABLE_REFUSED = 32'h8;
  localparam logic [31:0] ERR_CAND_OVERFLOW = 32'h10;
  localparam logic [31:0] MBIST_BUSY = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_PASS = 32'h4;

  // MBIST fail bits of the faults planted by the models in tb/models, by session
  localparam logic [17:0] FAIL_NONE = 18'h0;
  localparam logic [17:0] FAIL_SESSION_1 = 18'h3FFFF;
  localparam logic [17:0] FAIL_SESSION_2 = 18'h00DB6;
  localparam logic [17:0] FAIL_SESSION_3 = 18'h3F249;
  localparam logic [17:0] FAIL_LATER = 18'h3FFFF;
  localparam logic [17:0] FAIL_TWO_PORT = 18'h00DB6;
  localparam logic [17:0] FAIL_ALL = 18'h3FFFF;

  // Cycles after an MBIST start at which the fail flags are read in mid-run
  // Port A is tested first, solid background first. The first read element reaches the open
  // port A cell of the two-port models, in an odd word, after about 1,150 cycles and the second
  // after about 2,170, so a read between them shows which element found it. Every fault of
  // sessions 1 and 3 is found by about 6,050 cycles, and port B is tested from 10,240 on.
  localparam int unsigned MBIST_FIRST_READS = 1650;
  localparam int unsigned MBIST_PORT_A = 9000;

  // Sizes and limits
  localparam int BLOCK_BEATS = 512;
  localparam int REPLICA_WORDS = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_REPORTS = 64;
  localparam int MAX_TRANSFERS = 4200;
  localparam int ERROR_LIMIT = 25;
  localparam int RST_CYCLES = 12;
  localparam int MBIST_OPERATIONS = 20480;
  localparam int MBIST_OVERHEAD = 48;
  localparam int HRESET_CYCLES = 5;

  // Transfer results
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_ANY = 3;

  // Report link ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Clocks
  real clk_half_ns = 4.237;
  real hclk_half_ns = 10.007;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int unsigned clk_count = 0;
  int unsigned hclk_count = 0;

  initial begin : clk_source
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // Start hclk at another phase, slightly slower than 50 MHz, so that the phase drifts
  initial begin : hclk_source
    #3.1;
    forever begin
      #(hclk_half_ns);
      hclk = ~hclk;
    end
  end

  always @(posedge clk) clk_count <= clk_count + 1;
  always @(posedge hclk) hclk_count <= hclk_count + 1;

  // Ports
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic spec_valid = 1'b0;
  logic spec_last = 1'b0;
  logic [127:0] spec_data = '0;
  wire spec_ready;
  wire rpt_valid;
  wire rpt_last;
  wire [63:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = 3'd0;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  wire ahb_readyout;
  wire [31:0] ahb_rdata;
  wire ahb_resp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [59:0] scan_in = '0;
  wire [59:0] scan_out;

  mfd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .spec_valid(spec_valid),
    .spec_ready(spec_ready),
    .spec_last(spec_last),
    .spec_data(spec_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_last(rpt_last),
    .rpt_data(rpt_data),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_readyout),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  int unsigned watchdog_cycles = 400000;
  bit armed = 1'b0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("ERROR cycle %0d: %s", clk_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", clk_count, message);
  endfunction

  // Stop a run that hangs
  always @(posedge clk) begin
    if (clk_count >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish within %0d cycles",
               clk_count, test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  logic xfer_write [MAX_TRANSFERS];
  logic [1:0] xfer_trans [MAX_TRANSFERS];
  logic [2:0] xfer_size [MAX_TRANSFERS];
  logic [15:0] xfer_addr [MAX_TRANSFERS];
  logic [31:0] xfer_wdata [MAX_TRANSFERS];
  logic [31:0] xfer_rdata [MAX_TRANSFERS];
  int xfer_resp [MAX_TRANSFERS];
  int xfer_waits [MAX_TRANSFERS];
  int unsigned xfer_cycle [MAX_TRANSFERS];
  int unsigned xfer_edge [MAX_TRANSFERS];
  int xfer_count = 0;

  function automatic void xfer_clear();
    xfer_count = 0;
  endfunction

  function automatic void xfer_add(input logic write, input logic [15:0] addr,
                                   input logic [31:0] wdata, input logic [2:0] size = 3'd2,
                                   input logic [1:0] trans = 2'b10);
    xfer_write[xfer_count] = write;
    xfer_trans[xfer_count] = trans;
    xfer_size[xfer_count] = size;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = wdata;
    xfer_count = xfer_count + 1;
  endfunction

  // Bus engine: runs the transfer list back to back, one address phase ahead of each data
  // phase. It samples and drives only at hclk edges, from an always block, so that it sees the
  // values that the slave's flops see. A transfer that hresetn cuts off keeps RESP_ABORTED.
  bit ahb_active = 1'b0;
  bit ahb_started = 1'b0;
  int ahb_issued = 0;
  int ahb_completed = 0;
  int ahb_address_index = -1;
  int ahb_data_index = -1;

  always @(posedge hclk) begin
    if (ahb_active && !hresetn) begin
      ahb_sel <= 1'b0;
      ahb_trans <= 2'b00;
      ahb_write <= 1'b0;
      ahb_active = 1'b0;
    end else if (ahb_active) begin
      if (!ahb_started) begin
        ahb_started = 1'b1;
        ahb_address_index = 0;
        ahb_issued = 1;
        ahb_sel <= 1'b1;
        ahb_trans <= xfer_trans[0];
        ahb_addr <= xfer_addr[0];
        ahb_write <= xfer_write[0];
        ahb_size <= xfer_size[0];
      end else if (ahb_readyout) begin
        if (ahb_data_index >= 0) begin
          xfer_resp[ahb_data_index] = ahb_resp ? RESP_ERROR : RESP_OKAY;
          xfer_rdata[ahb_data_index] = ahb_rdata;
          xfer_cycle[ahb_data_index] = clk_count;
          xfer_edge[ahb_data_index] = hclk_count;
          ahb_completed = ahb_completed + 1;
        end
        ahb_data_index = ahb_address_index;
        if (ahb_data_index >= 0 && xfer_write[ahb_data_index])
          ahb_wdata <= xfer_wdata[ahb_data_index];
        if (ahb_issued < xfer_count) begin
          ahb_address_index = ahb_issued;
          ahb_issued = ahb_issued + 1;
          ahb_sel <= 1'b1;
          ahb_trans <= xfer_trans[ahb_address_index];
          ahb_addr <= xfer_addr[ahb_address_index];
          ahb_write <= xfer_write[ahb_address_index];
          ahb_size <= xfer_size[ahb_address_index];
        end else begin
          ahb_address_index = -1;
          ahb_sel <= 1'b0;
          ahb_trans <= 2'b00;
          ahb_write <= 1'b0;
        end
        if (ahb_completed == xfer_count) ahb_active = 1'b0;
      end else if (ahb_data_index >= 0) begin
        xfer_waits[ahb_data_index] = xfer_waits[ahb_data_index] + 1;
      end
    end
  end

  // With immediate set, the first address phase is driven at once, between edges, so that it
  // falls in the first cycle after a reset ends
  task automatic ahb_run(input bit immediate = 1'b0);
    for (int n = 0; n < xfer_count; n++) begin
      xfer_resp[n] = RESP_ABORTED;
      xfer_rdata[n] = '0;
      xfer_waits[n] = 0;
      xfer_cycle[n] = 0;
      xfer_edge[n] = 0;
    end
    if (xfer_count == 0 || !hresetn) return;
    ahb_completed = 0;
    ahb_data_index = -1;
    ahb_started = immediate;
    if (immediate) begin
      ahb_address_index = 0;
      ahb_issued = 1;
      ahb_sel = 1'b1;
      ahb_trans = xfer_trans[0];
      ahb_addr = xfer_addr[0];
      ahb_write = xfer_write[0];
      ahb_size = xfer_size[0];
    end
    ahb_active = 1'b1;
    wait (!ahb_active);
  endtask

  // Check the two-cycle ERROR response
  logic ahb_prev_ready = 1'b1;
  logic ahb_prev_resp = 1'b0;
  always @(posedge hclk) begin
    if (armed && hresetn) begin
      if (ahb_prev_resp && !ahb_prev_ready && !(ahb_resp && ahb_readyout))
        fail("AHB ERROR response not completed in its second cycle");
      if (ahb_resp && ahb_readyout && !(ahb_prev_resp && !ahb_prev_ready))
        fail("AHB ERROR response without its first cycle");
    end
    ahb_prev_ready = hresetn ? ahb_readyout : 1'b1;
    ahb_prev_resp = hresetn ? ahb_resp : 1'b0;
  end

  // Track the reset releases
  // The hclk edges after a release are numbered from 1, h1 after hresetn and r1 after rst_n.
  int unsigned hreset_release_hclk = 0;
  int unsigned rst_release_hclk = 0;
  bit hreset_released = 1'b0;
  bit rst_released = 1'b0;

  always @(negedge hresetn) hreset_released = 1'b0;
  always @(negedge rst_n) rst_released = 1'b0;

  always @(posedge hresetn) begin
    hreset_release_hclk = hclk_count;
    hreset_released = 1'b1;
  end

  // Find the hclk edge that clears STATUS.CLK_RESET after rst_n rises
  // The clk reset synchroniser releases at the second clk edge after rst_n rises, and the
  // two-flop synchroniser into hclk passes that on at the second hclk edge after it. An hclk
  // edge in the same instant as that clk edge does not see it yet.
  int rst_clk_edges = 0;
  realtime clk_reset_end = 0;
  int clk_reset_samples = 0;
  int clk_reset_clear_edge = 0;

  always @(posedge rst_n) begin
    rst_release_hclk = hclk_count;
    rst_released = 1'b1;
    rst_clk_edges = 0;
    clk_reset_samples = 0;
    clk_reset_clear_edge = 0;
  end

  always @(posedge clk) begin
    if (rst_n && rst_released && rst_clk_edges < 2) begin
      rst_clk_edges = rst_clk_edges + 1;
      if (rst_clk_edges == 2) clk_reset_end = $realtime;
    end
  end

  always @(posedge hclk) begin
    if (rst_n && rst_released && clk_reset_clear_edge == 0 && rst_clk_edges == 2 &&
        clk_reset_end < $realtime) begin
      clk_reset_samples = clk_reset_samples + 1;
      if (clk_reset_samples == 2) clk_reset_clear_edge = int'(hclk_count + 1 - rst_release_hclk);
    end
  end

  // Name the current hclk edge and its place after the last reset release
  function automatic string edge_text();
    string place;
    int unsigned after_hreset;
    int unsigned after_rst;
    after_hreset = hclk_count + 1 - hreset_release_hclk;
    after_rst = hclk_count + 1 - rst_release_hclk;
    if (!hresetn) begin
      place = "hresetn low";
    end else if (!hreset_released) begin
      place = "before the first release of hresetn";
    end else if (rst_n && rst_released && rst_release_hclk > hreset_release_hclk) begin
      place = $sformatf("r%0d after rst_n", after_rst);
      if (clk_reset_clear_edge != 0)
        place = {place, $sformatf(", CLK_RESET cleared at r%0d", clk_reset_clear_edge)};
    end else if (rst_n && rst_released && rst_release_hclk == hreset_release_hclk) begin
      place = $sformatf("h%0d after hresetn and rst_n", after_hreset);
    end else begin
      place = $sformatf("h%0d after hresetn", after_hreset);
      if (!rst_n) place = {place, ", rst_n low"};
    end
    return $sformatf("hclk edge %0d (%s)", hclk_count + 1, place);
  endfunction

  // Check zero-wait OKAY after every IDLE or unselected address phase
  // An address phase is sampled at every edge where ahb_ready is 1. When it has ahb_sel low or
  // ahb_trans IDLE, its data phase must end at the next edge with OKAY, in reset, during the
  // hold after either reset and in normal operation alike.
  bit idle_phase = 1'b0;
  logic idle_phase_sel = 1'b0;

  always @(posedge hclk) begin
    string kind;
    if (armed && idle_phase && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
      if (idle_phase_sel) kind = "an IDLE with ahb_sel 1";
      else kind = "an address phase with ahb_sel 0";
      fail($sformatf("AHB data phase of %s at %s: ahb_readyout %b ahb_resp %b, expected zero-wait OKAY",
                     kind, edge_text(), ahb_readyout, ahb_resp));
    end
    if (ahb_readyout === 1'b1) begin
      idle_phase = !ahb_sel || ahb_trans == 2'b00;
      idle_phase_sel = ahb_sel;
    end else if (ahb_readyout !== 1'b0) begin
      idle_phase = 1'b0;
    end
  end

  // Check ahb_readyout high in reset
  // While hresetn is low the slave must drive HREADYOUT high at every edge, as the AMBA
  // AHB-Lite protocol asks. It may lag until the second edge of a reset at power-on and when
  // the reset falls just after the slave kept an address phase on waking. While rst_n alone is
  // low, register accesses go on, so the output is high at every edge that ends no data phase,
  // and a data phase waits at most for a CTRL or MBIST check and the first cycle of an ERROR
  // response. The hclk side sees rst_n through a two-flop synchroniser, so that check starts at
  // the third hclk edge after rst_n falls.
  bit rst_alone = 1'b0;
  int rst_alone_edges = 0;
  bit slave_data_phase = 1'b0;
  int rst_alone_waits = 0;
  int hreset_low_edges = 0;
  bit readyout_may_lag = 1'b1;
  bit address_kept = 1'b0;
  int unsigned address_kept_hclk = 0;

  always @(negedge rst_n) begin
    rst_alone = hresetn;
    rst_alone_edges = 0;
  end

  always @(negedge hresetn) begin
    rst_alone = 1'b0;
    if (address_kept && hclk_count - address_kept_hclk <= 3) readyout_may_lag = 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_low_edges = hreset_low_edges + 1;
      if (armed && ahb_readyout !== 1'b1 && !(readyout_may_lag && hreset_low_edges <= 2))
        fail($sformatf("ahb_readyout %b at hclk edge %0d while hresetn is low", ahb_readyout,
                       hreset_low_edges));
    end else begin
      hreset_low_edges = 0;
      readyout_may_lag = 1'b0;
    end
    if (!rst_n && rst_alone_edges < 3) rst_alone_edges = rst_alone_edges + 1;
    if (armed && hresetn && !rst_n && rst_alone && rst_alone_edges >= 3) begin
      if (ahb_readyout !== 1'b1 && !slave_data_phase)
        fail($sformatf("ahb_readyout %b with no transfer in its data phase while rst_n alone is low",
                       ahb_readyout));
      rst_alone_waits = ahb_readyout === 1'b1 ? 0 : rst_alone_waits + 1;
      if (rst_alone_waits > 2)
        fail($sformatf("AHB data phase held for %0d cycles while rst_n alone is low", rst_alone_waits));
    end else begin
      rst_alone_waits = 0;
    end
    if (!hresetn) slave_data_phase = 1'b0;
    else if (ahb_readyout) slave_data_phase = ahb_sel && ahb_trans[1];
  end

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ANY: return "OKAY or ERROR";
      default: return "aborted";
    endcase
  endfunction

  function automatic string direction(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic int first_failed_transfer();
    for (int n = 0; n < xfer_count; n++)
      if (xfer_resp[n] != RESP_OKAY) return n;
    return -1;
  endfunction

  // Check ahb_readyout at the first four hclk edges after hresetn rises
  // With no address phase taken it stays high. An address phase taken at the first, second or
  // third edge is kept, and the output is low from the next edge until the slave takes the
  // kept phase at the fourth edge. The reset synchroniser is bypassed in test mode, so the
  // count is skipped there.
  int hreset_edges = -1;
  int hreset_taken_edge = 0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges = 0;
      hreset_taken_edge = 0;
    end else if (hreset_edges >= 0) begin
      hreset_edges = hreset_edges + 1;
      if (armed && !test_mode) begin
        if (hreset_taken_edge == 0 && ahb_readyout !== 1'b1)
          fail($sformatf("ahb_readyout %b at hclk edge %0d after hresetn rose with no address phase taken",
                         ahb_readyout, hreset_edges));
        if (hreset_taken_edge != 0 && ahb_readyout !== 1'b0)
          fail($sformatf("ahb_readyout %b at hclk edge %0d after hresetn rose, with an address phase kept since edge %0d",
                         ahb_readyout, hreset_edges, hreset_taken_edge));
        if (hreset_taken_edge == 0 && hreset_edges <= 3 && ahb_readyout && ahb_sel && ahb_trans[1]) begin
          hreset_taken_edge = hreset_edges;
          address_kept = 1'b1;
          address_kept_hclk = hclk_count;
        end
      end
      if (hreset_edges == 4) hreset_edges = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access service
  //
  // Register steps are requests to this one process, so that the tests stay small when the
  // simulator inlines every task.

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_POLL = 2;
  localparam int OP_READ_FIRST = 3;
  localparam int OP_WRITE_FIRST = 4;

  bit reg_request = 1'b0;
  int reg_op = OP_READ;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_mask = '0;
  logic [31:0] reg_want = '0;
  int reg_want_resp = RESP_OKAY;
  int reg_max_reads = 1;
  string reg_what = "";
  logic [31:0] reg_data = '0;
  int reg_resp = RESP_OKAY;

  initial begin : register_service
    int reads;
    forever begin
      wait (reg_request);
      xfer_clear();
      if (reg_op == OP_WRITE || reg_op == OP_WRITE_FIRST) begin
        xfer_add(1'b1, reg_addr, reg_wdata);
        ahb_run(reg_op == OP_WRITE_FIRST);
        reg_resp = xfer_resp[0];
        if (reg_want_resp == RESP_ANY ? reg_resp == RESP_ABORTED : reg_resp != reg_want_resp)
          fail($sformatf("%s: write 0x%04h <= 0x%08h got %s, expected %s", reg_what, reg_addr,
                         reg_wdata, resp_name(reg_resp), resp_name(reg_want_resp)));
      end else begin
        reads = 0;
        reg_data = ~reg_want;
        while (reads < reg_max_reads && (reads == 0 || (reg_data & reg_mask) !== reg_want)) begin
          xfer_clear();
          xfer_add(1'b0, reg_addr, '0);
          ahb_run(reg_op == OP_READ_FIRST && reads == 0);
          reg_data = xfer_rdata[0];
          reg_resp = xfer_resp[0];
          reads = reads + 1;
          if (reg_resp != RESP_OKAY) begin
            fail($sformatf("%s: read 0x%04h got %s", reg_what, reg_addr, resp_name(reg_resp)));
            reads = reg_max_reads;
          end
        end
        if (reg_resp == RESP_OKAY && (reg_data & reg_mask) !== reg_want)
          fail($sformatf("%s: read 0x%04h = 0x%08h after %0d read(s), expected 0x%08h under mask 0x%08h",
                         reg_what, reg_addr, reg_data, reads, reg_want, reg_mask));
      end
      reg_request = 1'b0;
    end
  end

  task automatic reg_access(input int op, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [31:0] mask, input logic [31:0] want, input int want_resp,
                            input int max_reads, input string what);
    reg_op = op;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_mask = mask;
    reg_want = want;
    reg_want_resp = want_resp;
    reg_max_reads = max_reads;
    reg_what = what;
    reg_request = 1'b1;
    wait (!reg_request);
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input int want,
                              input string what);
    reg_access(OP_WRITE, addr, data, '0, '0, want, 1, what);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] mask,
                             input logic [31:0] want, input string what);
    reg_access(OP_READ, addr, '0, mask, want, RESP_OKAY, 1, what);
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data, input string what);
    reg_access(OP_READ, addr, '0, '0, '0, RESP_OKAY, 1, what);
    data = reg_data;
  endtask

  // Read until the masked value matches, at most max_reads times
  task automatic poll_expect(input logic [15:0] addr, input logic [31:0] mask,
                             input logic [31:0] want, input int max_reads, input string what);
    reg_access(OP_POLL, addr, '0, mask, want, RESP_OKAY, max_reads, what);
  endtask

  // Read with the address phase in the first hclk cycle after a reset ends
  task automatic read_first_cycle(input logic [15:0] addr, input logic [31:0] mask,
                                  input logic [31:0] want, input string what);
    reg_access(OP_READ_FIRST, addr, '0, mask, want, RESP_OKAY, 1, what);
  endtask

  // Write with the address phase in the first hclk cycle after a reset ends
  task automatic write_first_cycle(input logic [15:0] addr, input logic [31:0] data,
                                   input int want, input string what);
    reg_access(OP_WRITE_FIRST, addr, data, '0, '0, want, 1, what);
  endtask

  // ---------------------------------------------------------------------------
  // Case vectors

  string case_name = "";
  logic [31:0] case_params [8];
  logic [31:0] case_replica [REPLICA_WORDS];
  logic [127:0] case_beat [MAX_BEATS];
  logic [3:0] case_last [MAX_BEATS];
  logic [3:0] case_wait [MAX_BEATS];
  logic [63:0] case_word [MAX_WORDS];
  int case_beats = 0;
  int case_words = 0;
  int case_reports = 0;
  logic [15:0] case_threshold = '0;
  logic [8:0] case_window = '0;
  int case_report_start [MAX_REPORTS];
  int case_report_length [MAX_REPORTS];
  int case_good_first [MAX_REPORTS];
  int case_good_before [MAX_BEATS];
  bit case_overflow = 1'b0;
  bit case_dropped = 1'b0;
  bit case_request = 1'b0;
  string case_request_name = "";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  initial begin : case_service
    string folder;
    int index;
    int reports;
    int count;
    int frame_start;
    int good;
    bit discarding;
    forever begin
      wait (case_request);
      folder = {"tests/cases/", case_request_name};
      case_name = case_request_name;
      foreach (case_params[i]) case_params[i] = '0;
      if (!file_exists({folder, "/params.hex"}) || !file_exists({folder, "/replica.hex"}) ||
          !file_exists({folder, "/spectrum.hex"}) || !file_exists({folder, "/report.hex"})) begin
        $display("ERROR: case %s: vector files missing in %s", case_name, folder);
        $display("BENCH FAIL");
        $finish;
      end
      $readmemh({folder, "/params.hex"}, case_params);
      case_threshold = case_params[0][15:0];
      case_window = case_params[1][8:0];
      case_beats = int'(case_params[2]) * BLOCK_BEATS;
      case_words = int'(case_params[3]);
      case_reports = int'(case_params[4]);
      if (case_beats > MAX_BEATS || case_words > MAX_WORDS || case_reports > MAX_REPORTS ||
          case_beats == 0 || case_words == 0) begin
        $display("ERROR: case %s: %0d beats, %0d words, %0d reports do not fit the bench",
                 case_name, case_beats, case_words, case_reports);
        $display("BENCH FAIL");
        $finish;
      end
      $readmemh({folder, "/replica.hex"}, case_replica);
      $readmemh({folder, "/spectrum.hex"}, case_beat, 0, case_beats - 1);
      $readmemh({folder, "/report.hex"}, case_word, 0, case_words - 1);

      // Take spec_last from last.hex, else on every 512th beat
      for (int n = 0; n < case_beats; n++) begin
        case_last[n] = ((n % BLOCK_BEATS) == BLOCK_BEATS - 1) ? 4'd1 : 4'd0;
        case_wait[n] = 4'd0;
      end
      if (file_exists({folder, "/last.hex"}))
        $readmemh({folder, "/last.hex"}, case_last, 0, case_beats - 1);
      if (file_exists({folder, "/wait.hex"}))
        $readmemh({folder, "/wait.hex"}, case_wait, 0, case_beats - 1);

      // Split the expected words into reports at their headers
      index = 0;
      reports = 0;
      case_overflow = 1'b0;
      case_dropped = 1'b0;
      while (index < case_words && reports < MAX_REPORTS) begin
        case_report_start[reports] = index;
        case_report_length[reports] = 1 + 3 * int'(case_word[index][47:40]);
        case_overflow = case_overflow | case_word[index][30];
        case_dropped = case_dropped | case_word[index][31];
        index = index + case_report_length[reports];
        reports = reports + 1;
      end
      if (index != case_words || reports != case_reports)
        fail($sformatf("case %s: report.hex splits into %0d reports over %0d words, params give %0d and %0d",
                       case_name, reports, index, case_reports, case_words));

      // Frame the beats as the receiver must, to find the good blocks
      count = 0;
      good = 0;
      frame_start = 0;
      discarding = 1'b0;
      for (int n = 0; n < case_beats; n++) begin
        case_good_before[n] = good;
        if (discarding) begin
          if (case_last[n] != 0) discarding = 1'b0;
        end else begin
          if (count == 0) frame_start = n;
          count = count + 1;
          if (count == BLOCK_BEATS && case_last[n] != 0) begin
            if (good < MAX_REPORTS) case_good_first[good] = frame_start;
            good = good + 1;
            count = 0;
          end else if (case_last[n] != 0) begin
            count = 0;
          end else if (count == BLOCK_BEATS) begin
            count = 0;
            discarding = 1'b1;
          end
        end
      end
      if (good != case_reports)
        fail($sformatf("case %s: %0d good blocks in the spectrum, %0d reports expected", case_name,
                       good, case_reports));
      note($sformatf("case %s: %0d beats, %0d good blocks, %0d report words, THRESH 0x%04h, WINDOW %0d",
                     case_name, case_beats, good, case_words, case_threshold, case_window));
      case_request = 1'b0;
    end
  end

  task automatic load_case(input string name);
    case_request_name = name;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  // ---------------------------------------------------------------------------
  // Spectrum source

  logic [127:0] beat_data [MAX_BEATS];
  logic beat_last [MAX_BEATS];
  int beat_wait [MAX_BEATS];
  int unsigned beat_cycle [MAX_BEATS];
  int beat_total = 0;
  int beat_next = 0;
  int gap_percent = 0;
  bit spec_must_stall = 1'b0;
  int reports_done = 0;

  function automatic void beats_clear();
    beat_total = 0;
    beat_next = 0;
  endfunction

  // Queue case beats [first, last). A beat marked wait is held back until the reports of every
  // good block before it have been received.
  function automatic void queue_case_beats(input int first, input int last);
    for (int n = first; n < last; n++) begin
      beat_data[beat_total] = case_beat[n];
      beat_last[beat_total] = case_last[n] != 0;
      beat_wait[beat_total] = case_wait[n] != 0 ? case_good_before[n] : 0;
      beat_cycle[beat_total] = 0;
      beat_total = beat_total + 1;
    end
  endfunction

  function automatic void queue_block(input int block);
    queue_case_beats(block * BLOCK_BEATS, (block + 1) * BLOCK_BEATS);
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = spec_valid && spec_ready;
    if (taken) begin
      if (armed && !rst_n) fail("spectrum beat accepted while rst_n is low");
      if (spec_must_stall) fail("spectrum beat accepted while MBIST runs");
      if (beat_next < MAX_BEATS) beat_cycle[beat_next] = clk_count;
      beat_next = beat_next + 1;
    end
    if (armed && !rst_n && spec_ready) fail("spec_ready high while rst_n is low");
    if (spec_valid && !taken && beat_next < beat_total) begin
      spec_valid <= 1'b1;
    end else if (beat_next < beat_total && reports_done >= beat_wait[beat_next] &&
                 (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
      spec_valid <= 1'b1;
      spec_data <= beat_data[beat_next];
      spec_last <= beat_last[beat_next];
    end else begin
      spec_valid <= 1'b0;
      spec_last <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Report monitor

  logic [63:0] expect_word [MAX_WORDS];
  logic expect_last [MAX_WORDS];
  int expect_report [MAX_WORDS];
  int expect_offset [MAX_WORDS];
  int expect_total = 0;
  int report_index = 0;
  int unsigned report_cycle [MAX_REPORTS];
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int unsigned ready_hold_until = 0;
  logic rpt_prev_hold = 1'b0;
  logic rpt_prev_last = 1'b0;
  logic [63:0] rpt_prev_data = '0;

  function automatic void expect_clear();
    expect_total = 0;
    report_index = 0;
    reports_done = 0;
  endfunction

  // Expect report k of the loaded case next
  function automatic void expect_case_report(input int k);
    for (int n = 0; n < case_report_length[k]; n++) begin
      expect_word[expect_total] = case_word[case_report_start[k] + n];
      expect_last[expect_total] = (n == case_report_length[k] - 1);
      expect_report[expect_total] = k;
      expect_offset[expect_total] = n;
      expect_total = expect_total + 1;
    end
  endfunction

  // Expect the lone header of a block without candidates
  function automatic void expect_empty_report(input logic [15:0] block);
    expect_word[expect_total] = {block, 8'd0, 8'd0, 1'b0, 1'b0, 30'd0};
    expect_last[expect_total] = 1'b1;
    expect_report[expect_total] = 0;
    expect_offset[expect_total] = 0;
    expect_total = expect_total + 1;
  endfunction

  function automatic string word_text(input logic [63:0] word, input int offset);
    if (offset == 0)
      return $sformatf("header: block %0d count %0d dropped %0d flag %0d overflow %0d",
                       word[63:48], word[47:40], word[39:32], word[31], word[30]);
    if ((offset % 3) == 1)
      return $sformatf("scale %0d delay %0d key %0d sfrac %0d dfrac %0d flags %04b rank %0d",
                       word[63:61], word[60:52], word[51:36], $signed(word[35:26]),
                       $signed(word[25:16]), word[11:8], word[7:0]);
    return $sformatf("element %0d I %0d Q %0d, element %0d I %0d Q %0d",
                     ((offset % 3) == 2) ? 0 : 2, $signed(word[15:0]), $signed(word[31:16]),
                     ((offset % 3) == 2) ? 1 : 3, $signed(word[47:32]), $signed(word[63:48]));
  endfunction

  always @(posedge clk) begin
    bit taken;
    int header;
    taken = rpt_valid && rpt_ready;
    if (armed && rst_n && rpt_prev_hold) begin
      if (!rpt_valid)
        fail("rpt_valid fell before rpt_ready");
      else if (rpt_data !== rpt_prev_data || rpt_last !== rpt_prev_last)
        fail("report word changed while rpt_ready was low");
    end
    if (armed && !rst_n && rpt_valid) fail("rpt_valid high while rst_n is low");
    if (armed && taken) begin
      if (report_index >= expect_total) begin
        fail($sformatf("unexpected report word 0x%016h last %0d", rpt_data, rpt_last));
      end else begin
        if (rpt_data !== expect_word[report_index] || rpt_last !== expect_last[report_index]) begin
          fail($sformatf("report %0d word %0d: got 0x%016h last %0d, expected 0x%016h last %0d",
                         expect_report[report_index], expect_offset[report_index], rpt_data,
                         rpt_last, expect_word[report_index], expect_last[report_index]));
          $display("    got      %s", word_text(rpt_data, expect_offset[report_index]));
          $display("    expected %s", word_text(expect_word[report_index],
                                                expect_offset[report_index]));
        end
        if (expect_last[report_index]) begin
          header = report_index - expect_offset[report_index];
          if (reports_done < MAX_REPORTS) report_cycle[reports_done] = clk_count;
          note($sformatf("report %0d received: block %0d, %0d candidates, dropped %0d",
                         expect_report[report_index], expect_word[header][63:48],
                         expect_word[header][47:40], expect_word[header][39:32]));
          reports_done = reports_done + 1;
        end
      end
      report_index = report_index + 1;
    end
    rpt_prev_hold = rpt_valid && !rpt_ready;
    rpt_prev_data = rpt_data;
    rpt_prev_last = rpt_last;
    if (ready_mode == READY_LOW || clk_count < ready_hold_until)
      rpt_ready <= 1'b0;
    else if (ready_mode == READY_RANDOM)
      rpt_ready <= $urandom_range(99) < ready_percent;
    else
      rpt_ready <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Resets

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Reset pulse services
  // Each reset is pulsed by a process of its own, started by an event, because a
  // fork under a long initial block loses its state when Verilator splits the block
  // into several functions.
  event rst_pulse_start;
  event hreset_pulse_start;
  int rst_pulse_delay;
  int rst_pulse_cycles;
  int unsigned rst_pulse_assert_ps;
  int unsigned rst_pulse_release_ps;
  bit rst_pulse_done = 1'b1;
  int hreset_pulse_delay;
  int hreset_pulse_cycles;
  int unsigned hreset_pulse_assert_ps;
  int unsigned hreset_pulse_release_ps;
  bit hreset_pulse_done = 1'b1;

  initial forever begin : rst_pulse_service
    @(rst_pulse_start);
    repeat (rst_pulse_delay) @(posedge hclk);
    #(rst_pulse_assert_ps * 1ps);
    rst_n = 1'b0;
    repeat (rst_pulse_cycles) @(posedge clk);
    #(rst_pulse_release_ps * 1ps);
    rst_n = 1'b1;
    rst_pulse_done = 1'b1;
  end

  initial forever begin : hreset_pulse_service
    @(hreset_pulse_start);
    repeat (hreset_pulse_delay) @(posedge hclk);
    #(hreset_pulse_assert_ps * 1ps);
    hresetn = 1'b0;
    repeat (hreset_pulse_cycles) @(posedge hclk);
    #(hreset_pulse_release_ps * 1ps);
    hresetn = 1'b1;
    hreset_pulse_done = 1'b1;
  end

  // Start an rst_n pulse after some hclk cycles and a random phase
  task automatic start_rst_n(input int delay, input int cycles, input int unsigned assert_ps,
                             input int unsigned release_ps);
    rst_pulse_delay = delay;
    rst_pulse_cycles = cycles;
    rst_pulse_assert_ps = assert_ps;
    rst_pulse_release_ps = release_ps;
    rst_pulse_done = 1'b0;
    ->rst_pulse_start;
  endtask

  // Start an hresetn pulse after some hclk cycles and a random phase
  task automatic start_hresetn(input int delay, input int cycles, input int unsigned assert_ps,
                               input int unsigned release_ps);
    hreset_pulse_delay = delay;
    hreset_pulse_cycles = cycles;
    hreset_pulse_assert_ps = assert_ps;
    hreset_pulse_release_ps = release_ps;
    hreset_pulse_done = 1'b0;
    ->hreset_pulse_start;
  endtask

  // Assert both resets at a random phase for their minimum lengths, then read THRESH in the
  // first hclk cycle after hresetn rises. At power-on they fall before the first clock edge,
  // and the port checks start two hclk edges later, because a flop whose reset net starts low
  // in a random start state is only cleared at its first clock edge.
  task automatic reset_both(input string why);
    int unsigned rst_offset_ps;
    int unsigned hreset_offset_ps;
    rst_offset_ps = armed ? $urandom_range(100, 8000) : $urandom_range(100, 3500);
    hreset_offset_ps = $urandom_range(100, 19000);
    start_rst_n(0, RST_CYCLES, rst_offset_ps, rst_offset_ps / 4);
    start_hresetn(0, HRESET_CYCLES, rst_offset_ps, hreset_offset_ps / 4);
    wait (!rst_n && !hresetn);
    repeat (2) @(posedge hclk);
    armed = 1'b1;
    wait (hreset_pulse_done);
    read_first_cycle(THRESH_ADDR, 32'hFFFF_FFFF, 32'h0000_0400, {why, ": THRESH"});
    wait (rst_pulse_done);
    note($sformatf("%s: both resets at their minimum length, first access after %0d wait states",
                   why, xfer_waits[0]));
  endtask

  // Hold both resets and release them in the same instant
  task automatic hold_both_resets();
    #($urandom_range(100, 19000) * 1ps);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (HRESET_CYCLES + 2) @(posedge hclk);
    #($urandom_range(100, 19000) * 1ps);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // Hold both resets and release them in the same instant, then make the first transfer a
  // THRESH read or a THRESH write and a replica write
  task automatic release_both_first(input bit write);
    hold_both_resets();
    if (write) begin
      write_first_cycle(THRESH_ADDR, 32'h0987, RESP_OKAY, "THRESH write first after both resets");
      note($sformatf("resets: first write after both resets took %0d wait states", xfer_waits[0]));
      read_expect(THRESH_ADDR, 32'hFFFF_FFFF, 32'h0987, "THRESH after its first write after both resets");
      hold_both_resets();
      write_first_cycle(REPLICA_ADDR + 16'h0204, 32'hA5A5_F0F0, RESP_ERROR,
                        "replica write first after both resets");
      read_expect(ERR_ADDR, 32'h1F, ERR_REP_REFUSED, "ERR after the first replica write after both resets");
      write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");
    end else begin
      read_first_cycle(THRESH_ADDR, 32'hFFFF_FFFF, 32'h0400, "THRESH read first after both resets");
      note($sformatf("resets: first read after both resets took %0d wait states", xfer_waits[0]));
    end
  endtask

  task automatic pulse_rst_n(input int cycles);
    start_rst_n(0, cycles, $urandom_range(100, 8000), $urandom_range(100, 4000));
    wait (rst_pulse_done);
  endtask

  task automatic pulse_hresetn(input int cycles);
    start_hresetn(0, cycles, $urandom_range(100, 19000), $urandom_range(100, 9000));
    wait (hreset_pulse_done);
  endtask

  // Pulse both resets independently and wait for both
  task automatic pulse_both(input int rst_cycles, input int hreset_cycles);
    start_rst_n(0, rst_cycles, $urandom_range(100, 8000), $urandom_range(100, 4000));
    start_hresetn(0, hreset_cycles, $urandom_range(100, 19000), $urandom_range(100, 9000));
    wait (rst_pulse_done && hreset_pulse_done);
  endtask

  // ---------------------------------------------------------------------------
  // IDLE transfers through the hold after a reset
  //
  // A case releases a reset, drives IDLE transfers with ahb_sel high from the first hclk edge
  // on, and puts a STATUS read right behind them. Each IDLE must get zero-wait OKAY. The read
  // must wait for the first snapshot. After hresetn it arrives at the second or third edge
  // after the edge c that clears CLK_RESET (h4), so the read cannot end before c+4; a read
  // taken at c ends by c+5 like the first transfer without IDLEs, one taken later in the hold
  // may end at c+6, and from c+5 on a read ends at once. After rst_n alone the clk side starts
  // one edge later, and each of these edges is one later. A read after hresetn whose address
  // phase is kept counts as taken at h4. A read that ends by c after rst_n alone is an
  // ordinary read of CLK_RESET.

  localparam int RELEASE_HRESETN = 0;
  localparam int RELEASE_RST_N = 1;
  localparam int RELEASE_BOTH = 2;

  bit idle_case_request = 1'b0;
  int idle_case_release = RELEASE_HRESETN;
  int idle_case_idles = 0;
  logic [31:0] idle_case_active = '0;

  initial begin : idle_case_service
    string what;
    string edge_name;
    int unsigned release_hclk;
    int clear_edge;
    int address_edge;
    int taken_edge;
    int end_edge;
    int first_edge;
    int last_edge;
    logic [31:0] mask;
    logic [31:0] want;
    logic [31:0] status;
    int late;
    forever begin
      wait (idle_case_request);

      // Release the reset and start the IDLEs in the first cycle after it
      case (idle_case_release)
        RELEASE_HRESETN: begin
          what = "hresetn";
          edge_name = "h";
          pulse_hresetn(HRESET_CYCLES);
        end
        RELEASE_RST_N: begin
          what = "rst_n";
          edge_name = "r";
          pulse_rst_n(RST_CYCLES);
        end
        default: begin
          what = "both resets";
          edge_name = "h";
          hold_both_resets();
        end
      endcase
      release_hclk = hclk_count;
      xfer_clear();
      for (int n = 0; n < idle_case_idles; n++) xfer_add(1'b0, STATUS_ADDR, '0, 3'd2, 2'b00);
      xfer_add(1'b0, STATUS_ADDR, '0);
      ahb_run(1'b1);
      repeat (2) @(posedge hclk);
      what = $sformatf("%s, %0d IDLE", what, idle_case_idles);

      // Check the IDLEs
      for (int n = 0; n < idle_case_idles; n++)
        if (xfer_resp[n] != RESP_OKAY || xfer_waits[n] != 0)
          fail($sformatf("%s: IDLE %0d after the release got %s after %0d wait states", what, n + 1,
                         resp_name(xfer_resp[n]), xfer_waits[n]));

      // Place the read's address phase and the edge that ends it
      late = idle_case_release == RELEASE_RST_N ? 1 : 0;
      if (idle_case_release == RELEASE_RST_N) begin
        clear_edge = clk_reset_clear_edge;
        if (clear_edge != 2 && clear_edge != 3)
          fail($sformatf("%s: CLK_RESET placed at r%0d, expected r2 or r3", what, clear_edge));
      end else begin
        clear_edge = 4;
      end
      address_edge = idle_case_idles == 0 ? 1 : int'(xfer_edge[idle_case_idles - 1] + 1 - release_hclk);
      end_edge = int'(xfer_edge[idle_case_idles] + 1 - release_hclk);
      taken_edge = address_edge;
      if (idle_case_release != RELEASE_RST_N && taken_edge < clear_edge) taken_edge = clear_edge;
      status = xfer_rdata[idle_case_idles];

      // Check the read against the hold
      if (xfer_resp[idle_case_idles] != RESP_OKAY) begin
        fail($sformatf("%s: STATUS read got %s", what, resp_name(xfer_resp[idle_case_idles])));
      end else if (taken_edge < clear_edge) begin
        if (end_edge != address_edge + 1 || (status & 32'h7) !== STATUS_CLK_RESET)
          fail($sformatf("%s: STATUS read taken at %s%0d before CLK_RESET cleared at %s%0d ended at %s%0d with 0x%08h, expected %s%0d and CLK_RESET alone",
                         what, edge_name, address_edge, edge_name, clear_edge, edge_name, end_edge,
                         status, edge_name, address_edge + 1));
      end else begin
        first_edge = taken_edge + 1 > clear_edge + 4 + late ? taken_edge + 1 : clear_edge + 4 + late;
        if (taken_edge >= clear_edge + 5 + late) last_edge = taken_edge + 1;
        else if (taken_edge > clear_edge) last_edge = clear_edge + 6 + late;
        else last_edge = clear_edge + 5 + late;
        mask = idle_case_active == 0 && end_edge > clear_edge + 6 + late ? 32'h5 : 32'h7;
        want = idle_case_active;
        if (end_edge < first_edge || end_edge > last_edge)
          fail($sformatf("%s: STATUS read taken at %s%0d ended at %s%0d, expected %s%0d to %s%0d with CLK_RESET cleared at %s%0d",
                         what, edge_name, address_edge, edge_name, end_edge, edge_name, first_edge,
                         edge_name, last_edge, edge_name, clear_edge));
        if ((status & mask) !== want)
          fail($sformatf("%s: STATUS read taken at %s%0d gave 0x%08h, expected 0x%08h under mask 0x%08h",
                         what, edge_name, address_edge, status, want, mask));
      end
      note($sformatf("%s: STATUS read taken at %s%0d ended at %s%0d with 0x%08h, CLK_RESET cleared at %s%0d",
                     what, edge_name, address_edge, edge_name, end_edge, status, edge_name,
                     clear_edge));
      idle_case_request = 1'b0;
    end
  end

  task automatic idle_case(input int release_kind, input int idles, input logic [31:0] active);
    idle_case_release = release_kind;
    idle_case_idles = idles;
    idle_case_active = active;
    idle_case_request = 1'b1;
    wait (!idle_case_request);
  endtask

  // ---------------------------------------------------------------------------
  // Checked writes cut by hresetn
  //
  // A CTRL or MBIST write is decided at the hclk edge D that ends its wait state and completes
  // at D+1. A case drops hresetn a set time after the n-th clk edge after D, as the bench sees
  // that edge, and before D+1, so the write must have no effect in either domain. After the
  // third clk edge this leaves about 3 ns at the specified clocks, so the write is started at an
  // hclk edge whose D leaves room for the fall, predicted from the measured clock edges.

  // Last edge and period of each clock
  realtime clk_edge_time = 0;
  realtime clk_period = 0;
  realtime hclk_edge_time = 0;
  realtime hclk_period = 0;

  always @(posedge clk) begin
    clk_period = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_period = $realtime - hclk_edge_time;
    hclk_edge_time = $realtime;
  end

  // Drop hresetn in the data phase of the write just started
  event cut_start;
  int cut_clk_edges = 1;
  int unsigned cut_offset_ps = 0;
  bit cut_done = 1'b1;
  bit cut_placed = 1'b0;
  bit cut_offered = 1'b0;
  realtime cut_decide_time = 0;
  realtime cut_edge_delay = 0;
  realtime cut_fall_delay = 0;

  initial forever begin : cut_pulse_service
    int edges;
    @(cut_start);
    cut_placed = 1'b0;
    cut_decide_time = 0;

    // Find D, where the write's data phase shows its wait state
    edges = 0;
    while (edges < 4 && cut_decide_time == 0) begin
      @(posedge hclk);
      edges = edges + 1;
      if (ahb_data_index == 0 && ahb_readyout === 1'b0) cut_decide_time = $realtime;
    end

    // Count clk edges from D, then fall unless D+1 has come
    if (cut_decide_time != 0) begin
      cut_offered = spec_valid;
      for (int n = 1; n <= cut_clk_edges; n++) begin
        @(posedge clk);
        if (n == 1) cut_edge_delay = $realtime - cut_decide_time;
      end
      #(cut_offset_ps * 1ps);
      cut_fall_delay = $realtime - cut_decide_time;
      cut_placed = cut_edge_delay > 0.05 && cut_fall_delay < hclk_period - 0.1;
      if (cut_placed) begin
        hresetn = 1'b0;
        repeat (HRESET_CYCLES) @(posedge hclk);
        #($urandom_range(100, 19000) * 1ps);
        hresetn = 1'b1;
      end
    end
    cut_done = 1'b1;
  end

  // One cut write, an MBIST start or CTRL 0x3, from a stopped detector with a block on offer
  bit cut_case_request = 1'b0;
  logic [15:0] cut_case_addr = '0;
  int cut_case_edges = 1;
  int unsigned cut_case_offset_ps = 0;

  initial begin : cut_case_service
    string what;
    logic [31:0] data;
    logic [31:0] mbist_before;
    int beats;
    int tries;
    bit room;
    realtime decide_time;
    realtime edge_delay;
    realtime fall_delay;
    realtime decide_error;
    forever begin
      wait (cut_case_request);
      if (cut_case_addr == MBIST_ADDR) begin
        data = 32'h1;
        what = "MBIST start";
      end else begin
        data = CTRL_REP_VALID | CTRL_ENABLE;
        what = "CTRL 0x3";
      end
      what = $sformatf("resets: %s cut %0d ps after clk edge %0d after D", what, cut_case_offset_ps,
                       cut_case_edges);

      // Start stopped, with MBIST idle and THRESH and WINDOW written
      wait_stopped(what);
      poll_expect(MBIST_ADDR, MBIST_BUSY, 32'h0, 3000, {what, ": MBIST idle before the write"});
      mbist_before = reg_data;
      if (cut_case_addr == CTRL_ADDR) configure(case_threshold, case_window);

      // Find an hclk edge H whose write, taken at H+1, is decided at H+2 with room for the fall
      tries = 0;
      room = 1'b0;
      while (!room && tries < 200) begin
        @(posedge hclk);
        #1ns;
        decide_time = hclk_edge_time + 2.0 * hclk_period;
        edge_delay = clk_edge_time - decide_time +
                     clk_period * ($floor((decide_time - clk_edge_time) / clk_period) + 1.0);
        fall_delay = edge_delay + (cut_case_edges - 1) * clk_period + cut_case_offset_ps / 1000.0;
        room = edge_delay > 0.2 && fall_delay < hclk_period - 0.3;
        tries = tries + 1;
      end

      if (!room) begin
        fail($sformatf("%s: no hclk cycle in %0d leaves room for hresetn before D+1", what, tries));
      end else begin
        // Write and cut it
        beats = beat_next;
        cut_clk_edges = cut_case_edges;
        cut_offset_ps = cut_case_offset_ps;
        cut_done = 1'b0;
        ->cut_start;
        write_first_cycle(cut_case_addr, data, RESP_ABORTED, {what, ": the write"});
        wait (cut_done);

        // Check where hresetn fell
        decide_error = cut_decide_time > decide_time ? cut_decide_time - decide_time
                                                     : decide_time - cut_decide_time;
        if (cut_decide_time == 0)
          fail($sformatf("%s: no wait state seen", what));
        else if (decide_error > 0.01)
          fail($sformatf("%s: wait state ended at %0.3f ns, expected at %0.3f ns", what,
                         cut_decide_time, decide_time));
        else if (!cut_placed)
          fail($sformatf("%s: hresetn could not fall before D+1, clk edge %0.3f ns and fall %0.3f ns after D",
                         what, cut_edge_delay, cut_fall_delay));
        if (cut_case_addr == CTRL_ADDR && !cut_offered)
          fail($sformatf("%s: no block on offer at D", what));
        note($sformatf("%s: D at %0.3f ns, first clk edge at D+%0.3f ns, hresetn fall at D+%0.3f ns",
                       what, cut_decide_time, cut_edge_delay, cut_fall_delay));

        // Read after the first snapshot, and again some snapshots later
        if (cut_case_addr == MBIST_ADDR) begin
          read_first_cycle(MBIST_ADDR, 32'h7, mbist_before & 32'h7, {what, ": MBIST after the release"});
          wait_clk(100);
          read_expect(MBIST_ADDR, 32'h7, mbist_before & 32'h7, {what, ": MBIST later"});
        end else begin
          read_first_cycle(CTRL_ADDR, 32'h3, 32'h0, {what, ": CTRL after the release"});
          wait_clk(100);
          read_expect(CTRL_ADDR, 32'h3, 32'h0, {what, ": CTRL later"});
          if (beat_next != beats)
            fail($sformatf("%s: %0d beats taken around the write, spec_ready must stay 0", what,
                           beat_next - beats));
        end
      end
      cut_case_request = 1'b0;
    end
  end

  task automatic cut_case(input logic [15:0] addr, input int edges, input int unsigned offset_ps);
    cut_case_addr = addr;
    cut_case_edges = edges;
    cut_case_offset_ps = offset_ps;
    cut_case_request = 1'b1;
    wait (!cut_case_request);
  endtask

  // ---------------------------------------------------------------------------
  // Replica load service

  bit replica_request = 1'b0;
  bit replica_invert = 1'b0;
  string replica_what = "";
  int replica_waits = 0;

  initial begin : replica_service
    int errors;
    int waits;
    int unsigned start_cycle;
    forever begin
      wait (replica_request);
      xfer_clear();
      for (int n = 0; n < REPLICA_WORDS; n++)
        xfer_add(1'b1, REPLICA_ADDR + 16'(n << 2), replica_invert ? ~case_replica[n] : case_replica[n]);
      start_cycle = clk_count;
      ahb_run();
      errors = 0;
      waits = 0;
      for (int n = 0; n < REPLICA_WORDS; n++) begin
        if (xfer_resp[n] != RESP_OKAY) errors = errors + 1;
        waits = waits + xfer_waits[n];
      end
      if (errors != 0)
        fail($sformatf("%s: %0d of %0d replica writes not OKAY, the first at word %0d", replica_what,
                       errors, REPLICA_WORDS, first_failed_transfer()));
      note($sformatf("%s: %0d replica writes, inverted %0d, in %0d cycles, %0d wait states",
                     replica_what, REPLICA_WORDS, replica_invert, clk_count - start_cycle, waits));
      replica_waits = waits;
      replica_request = 1'b0;
    end
  end

  task automatic load_replicas(input bit invert, input string what);
    replica_invert = invert;
    replica_what = what;
    replica_request = 1'b1;
    wait (!replica_request);
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  // Wait for the detector to show stopped and idle, with the clk domain out of reset
  task automatic wait_stopped(input string what);
    poll_expect(STATUS_ADDR, STATUS_IDLE | STATUS_CLK_RESET | STATUS_ACTIVE, STATUS_IDLE, 200,
                {what, ": STATUS stopped and idle"});
  endtask

  task automatic configure(input logic [15:0] threshold, input logic [8:0] window);
    write_expect(THRESH_ADDR, {16'h0, threshold}, RESP_OKAY, "THRESH");
    write_expect(WINDOW_ADDR, {23'h0, window}, RESP_OKAY, "WINDOW");
    read_expect(THRESH_ADDR, 32'hFFFF_FFFF, {16'h0, threshold}, "THRESH read back");
    read_expect(WINDOW_ADDR, 32'hFFFF_FFFF, {23'h0, window}, "WINDOW read back");
  endtask

  task automatic enable_detector(input string what);
    write_expect(CTRL_ADDR, CTRL_REP_VALID | CTRL_ENABLE, RESP_OKAY, {what, ": CTRL enable"});
    read_expect(CTRL_ADDR, 32'h3, 32'h3, {what, ": CTRL read back"});
  endtask

  // Reload the case replicas and settings of a stopped detector
  task automatic prepare_case(input string what);
    wait_stopped(what);
    load_replicas(1'b0, what);
    configure(case_threshold, case_window);
  endtask

  // Wait for a number of reports, printing progress
  task automatic wait_reports(input int count, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (reports_done < count && cycles < max_cycles) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (cycles % 20000 == 0)
        note($sformatf("%s: waiting, %0d of %0d beats taken, %0d of %0d report words", what,
                       beat_next, beat_total, report_index, expect_total));
    end
    if (reports_done < count) begin
      fail($sformatf("%s: %0d of %0d reports after %0d cycles (%0d of %0d beats taken, %0d of %0d words)",
                     what, reports_done, count, cycles, beat_next, beat_total, report_index,
                     expect_total));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_beats(input int count, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (beat_next < count && cycles < max_cycles) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (beat_next < count) begin
      fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, beat_next, count, cycles));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Check that nothing is taken or sent for a while
  task automatic check_quiet(input int cycles, input string what);
    int beats;
    int words;
    beats = beat_next;
    words = report_index;
    wait_clk(cycles);
    if (beat_next != beats) fail($sformatf("%s: %0d beats taken", what, beat_next - beats));
    if (report_index != words)
      fail($sformatf("%s: %0d report words sent", what, report_index - words));
  endtask

  // Checks after the reports of a case have arrived
  bit finish_request = 1'b0;
  string finish_what = "";
  int finish_blocks = 0;

  initial begin : finish_service
    logic [31:0] want;
    forever begin
      wait (finish_request);
      wait_clk(300);
      if (report_index != expect_total)
        fail($sformatf("%s: %0d report words received, %0d expected", finish_what, report_index,
                       expect_total));
      if (beat_next != beat_total)
        fail($sformatf("%s: %0d of %0d beats taken", finish_what, beat_next, beat_total));
      read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'(finish_blocks), {finish_what, ": BLOCK_COUNT"});
      want = (case_overflow ? ERR_CAND_OVERFLOW : 32'h0) | (case_dropped ? ERR_FRAME_DROP : 32'h0);
      read_expect(ERR_ADDR, 32'h1F, want, {finish_what, ": ERR"});
      write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, {finish_what, ": ERR clear"});
      read_expect(ERR_ADDR, 32'h1F, 32'h0, {finish_what, ": ERR after clear"});
      read_expect(STATUS_ADDR, STATUS_ACTIVE | STATUS_CLK_RESET, 32'h0, {finish_what, ": STATUS"});
      reg_access(OP_READ, SCALE_CYCLES_ADDR, '0, '0, '0, RESP_OKAY, 1, {finish_what, ": SCALE_CYCLES"});
      if (reg_data[15:0] < 16'd512)
        fail($sformatf("%s: SCALE_CYCLES %0d is shorter than the 512 result beats", finish_what,
                       reg_data[15:0]));
      note($sformatf("%s: %0d reports, %0d words, all checked; SCALE_CYCLES %0d", finish_what,
                     reports_done, report_index, reg_data[15:0]));
      finish_request = 1'b0;
    end
  end

  task automatic finish_case(input string what, input int blocks);
    finish_what = what;
    finish_blocks = blocks;
    finish_request = 1'b1;
    wait (!finish_request);
  endtask

  // Every block of a case, from a stopped detector whose block counter is zero
  task automatic run_case(input string name);
    load_case(name);
    prepare_case(name);
    expect_clear();
    for (int k = 0; k < case_reports; k++) expect_case_report(k);
    beats_clear();
    queue_case_beats(0, case_beats);
    enable_detector(name);
    wait_reports(case_reports, 70000 * (case_reports + 1), name);
    finish_case(name, case_reports);
  endtask

  function automatic int block_cycles(input int k);
    return int'(report_cycle[k] - beat_cycle[case_good_first[k]]);
  endfunction

  // Start MBIST and read its status in the first cycle after the write
  task automatic mbist_start(input string what, output int unsigned start_cycle);
    xfer_clear();
    xfer_add(1'b1, MBIST_ADDR, 32'h1);
    xfer_add(1'b0, MBIST_ADDR, '0);
    xfer_add(1'b0, MBIST_FAIL_ADDR, '0);
    xfer_add(1'b0, STATUS_ADDR, '0);
    ahb_run();
    if (xfer_resp[0] != RESP_OKAY) fail($sformatf("%s: MBIST start got %s", what, resp_name(xfer_resp[0])));
    start_cycle = xfer_cycle[0];
    if (xfer_resp[1] != RESP_OKAY || (xfer_rdata[1] & 32'h7) !== MBIST_BUSY)
      fail($sformatf("%s: MBIST read in the first cycle after the start gave %s 0x%08h, expected BUSY alone",
                     what, resp_name(xfer_resp[1]), xfer_rdata[1]));
    if (xfer_resp[2] != RESP_OKAY || xfer_rdata[2][17:0] !== 18'h0)
      fail($sformatf("%s: MBIST_FAIL after the start gave %s 0x%08h", what,
                     resp_name(xfer_resp[2]), xfer_rdata[2]));
    if (xfer_resp[3] != RESP_OKAY || (xfer_rdata[3] & (STATUS_ACTIVE | STATUS_CLK_RESET)) != 0)
      fail($sformatf("%s: STATUS after the MBIST start gave %s 0x%08h, expected ACTIVE and CLK_RESET low",
                     what, resp_name(xfer_resp[3]), xfer_rdata[3]));
    note($sformatf("%s: MBIST started", what));
  endtask

  // Read MBIST_FAIL a set number of clk cycles after the start write completed
  task automatic mbist_fail_at(input string what, input int unsigned start_cycle,
                               input int unsigned after, input logic [17:0] mask,
                               input logic [17:0] want);
    if (clk_count > start_cycle + after)
      fail($sformatf("%s: MBIST_FAIL read planned %0d cycles after the start came late", what, after));
    while (clk_count < start_cycle + after) @(posedge clk);
    read_expect(MBIST_FAIL_ADDR, {14'h0, mask}, {14'h0, want},
                $sformatf("%s: MBIST_FAIL %0d cycles after the start", what, after));
    note($sformatf("%s: MBIST_FAIL 0x%05h in mid-run, %0d cycles after the start", what,
                   reg_data[17:0], after));
  endtask

  // Poll until DONE, then check the fail bits, PASS and the length of the run
  // The length counts from the completion of the start write to the read that shows DONE, so
  // it adds the crossings and the polling to the 20,480 operations.
  task automatic mbist_wait(input string what, input int unsigned start_cycle,
                            input logic [17:0] want_fail, output int unsigned cycles);
    logic [31:0] want;
    poll_expect(MBIST_ADDR, MBIST_DONE, MBIST_DONE, 6000, {what, ": MBIST DONE"});
    cycles = xfer_cycle[0] - start_cycle;
    want = want_fail == FAIL_NONE ? MBIST_DONE | MBIST_PASS : MBIST_DONE;
    if ((reg_data & 32'h7) !== want)
      fail($sformatf("%s: MBIST ended with 0x%08h, expected 0x%08h", what, reg_data, want));
    if (want_fail != FAIL_NONE && (reg_data & MBIST_PASS) != 0)
      fail($sformatf("%s: MBIST passed despite the planted faults, which need the SRAM models in tb/models",
                     what));
    read_expect(MBIST_FAIL_ADDR, 32'h3FFFF, {14'h0, want_fail}, {what, ": MBIST_FAIL"});
    if (cycles < MBIST_OPERATIONS || cycles > MBIST_OPERATIONS + MBIST_OVERHEAD)
      fail($sformatf("%s: MBIST took %0d cycles, expected %0d to %0d", what, cycles,
                     MBIST_OPERATIONS, MBIST_OPERATIONS + MBIST_OVERHEAD));
    note($sformatf("%s: MBIST done after %0d cycles, MBIST_FAIL 0x%05h", what, cycles, want_fail));
  endtask

  // Replica stream cut by a reset
  task automatic load_with_reset(input bit clk_reset, input bit hclk_reset, input int rst_cycles,
                                 output int refused, output int accepted);
    int stop_after;
    xfer_clear();
    for (int n = 0; n < REPLICA_WORDS; n++)
      xfer_add(1'b1, REPLICA_ADDR + 16'(n << 2), case_replica[n]);
    stop_after = $urandom_range(200, 2500);
    if (clk_reset) start_rst_n(stop_after, rst_cycles, $urandom_range(100, 8000), $urandom_range(100, 4000));
    if (hclk_reset) start_hresetn(stop_after, HRESET_CYCLES, $urandom_range(100, 19000), $urandom_range(100, 9000));
    ahb_run();
    wait (rst_pulse_done && hreset_pulse_done);
    refused = 0;
    accepted = 0;
    for (int n = 0; n < REPLICA_WORDS; n++) begin
      if (xfer_resp[n] == RESP_ERROR) refused = refused + 1;
      if (xfer_resp[n] == RESP_OKAY) accepted = accepted + 1;
    end
    note($sformatf("replica load cut after %0d hclk cycles by rst_n %0d, hresetn %0d: %0d accepted, %0d refused",
                   stop_after, clk_reset, hclk_reset, accepted, refused));
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  localparam int TEST_WORKLOAD = 1;
  localparam int TEST_MBIST = 2;
  localparam int TEST_FRAMING = 3;
  localparam int TEST_RESETS = 4;
  localparam int TEST_MBIST_CONFLICT = 5;
  localparam int TEST_REPLICA_CONFLICT = 6;
  localparam int TEST_REFINE = 7;
  localparam int TEST_CASE = 8;
  localparam int TEST_BACKPRESSURE = 9;
  localparam int TEST_AHB = 10;
  localparam int TEST_HELD_CHECK = 11;
  // An enclosing bench (tb/reset_crossing_tb.sv) runs its own steps with this
  // bench's services and sets test_finished
  localparam int TEST_ENCLOSED = 12;

  int test_code = 0;
  bit test_finished = 1'b0;

  // Sustained workload: every block at full rate
  initial begin : test_workload
    logic [31:0] value;
    int unsigned longest_scale;
    wait (test_code == TEST_WORKLOAD);
    load_case("workload");
    if (case_reports < 2) fail("workload: the case holds fewer than two blocks");
    prepare_case("workload");
    expect_clear();
    for (int k = 0; k < case_reports; k++) expect_case_report(k);
    beats_clear();
    queue_case_beats(0, case_beats);
    enable_detector("workload");

    // Read the longest scale after each report
    longest_scale = 0;
    for (int k = 0; k < case_reports; k++) begin
      wait_reports(k + 1, 70000, $sformatf("workload report %0d", k));
      wait_clk(300);
      read_value(SCALE_CYCLES_ADDR, value, "SCALE_CYCLES");
      note($sformatf("workload block %0d: %0d cycles from its first beat to its last report word, longest scale %0d",
                     k, block_cycles(k), value[15:0]));
      if (32'(value[15:0]) > longest_scale) longest_scale = 32'(value[15:0]);
    end
    finish_case("workload", case_reports);
    $display("FIGURE scale_cycles %0d", longest_scale);
    $display("FIGURE block_cycles %0d", block_cycles(0));
    test_finished = 1'b1;
  end

  // MBIST over every macro with planted faults, three runs in a row, a restart aborted by rst_n,
  // and a rerun. The models plant faults only in this run, each found by one part of the
  // algorithm alone. Session 1 has a bridge for the checkerboard, a port A cell and a coupling
  // for a descending element, session 2 a port B cell, session 3 state couplings for the solid
  // background, and later sessions state couplings and a stuck-at-0 bit for an inverted pass.
  initial begin : test_mbist
    int unsigned start_cycle;
    int unsigned cycles;
    int unsigned again_cycles;
    int unsigned rerun_cycles;
    wait (test_code == TEST_MBIST);
    wait_stopped("mbist");
    read_expect(MBIST_ADDR, 32'h7, 32'h0, "MBIST after reset");
    read_expect(MBIST_FAIL_ADDR, 32'h3FFFF, 32'h0, "MBIST_FAIL after reset");
    write_expect(CTRL_ADDR, CTRL_REP_VALID, RESP_OKAY, "CTRL REP_VALID");

    // Refuse requests while MBIST runs
    mbist_start("mbist", start_cycle);
    read_expect(CTRL_ADDR, 32'h3, 32'h0, "CTRL after the MBIST start");
    write_expect(MBIST_ADDR, 32'h1, RESP_ERROR, "MBIST start while busy");
    write_expect(REPLICA_ADDR + 16'h0100, 32'h1234_5678, RESP_ERROR, "replica write during MBIST");
    read_expect(ERR_ADDR, 32'h1F, ERR_MBIST_REFUSED | ERR_REP_REFUSED, "ERR during MBIST");
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");

    // Read the flags in mid-run, to see which port and background found each fault
    mbist_fail_at("mbist", start_cycle, MBIST_FIRST_READS, FAIL_TWO_PORT, FAIL_TWO_PORT);
    mbist_fail_at("mbist", start_cycle, MBIST_PORT_A, FAIL_ALL, FAIL_SESSION_1);
    mbist_wait("mbist", start_cycle, FAIL_SESSION_1, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);

    // Run twice more at once, so that each start must clear the flags of the run before
    // Session 2 plants port B faults alone, so port A's passes find nothing.
    mbist_start("mbist session 2", start_cycle);
    mbist_fail_at("mbist session 2", start_cycle, MBIST_PORT_A, FAIL_ALL, FAIL_NONE);
    mbist_wait("mbist session 2", start_cycle, FAIL_SESSION_2, again_cycles);
    mbist_start("mbist session 3", start_cycle);
    mbist_fail_at("mbist session 3", start_cycle, MBIST_PORT_A, FAIL_ALL, FAIL_SESSION_3);
    mbist_wait("mbist session 3", start_cycle, FAIL_SESSION_3, again_cycles);
    wait_stopped("mbist");

    // Restart after DONE, then abort it with rst_n
    mbist_start("mbist restart", start_cycle);
    wait_clk(1500);
    read_expect(MBIST_ADDR, 32'h7, MBIST_BUSY, "MBIST busy before rst_n");
    pulse_rst_n(RST_CYCLES);
    poll_expect(MBIST_ADDR, MBIST_BUSY | MBIST_PASS, 32'h0, 20, "MBIST after the rst_n abort");
    wait_stopped("mbist after rst_n");

    // Abort a start in each clk cycle of its crossing
    for (int offset = 0; offset < 12; offset++) begin
      write_expect(MBIST_ADDR, 32'h1, RESP_OKAY, "MBIST start in the crossing sweep");
      wait_clk(offset);
      pulse_rst_n(RST_CYCLES);
      read_first_cycle(STATUS_ADDR, 32'h0, 32'h0, "STATUS after rst_n");
      poll_expect(MBIST_ADDR, MBIST_BUSY | MBIST_PASS, 32'h0, 20, "MBIST after an early rst_n");
      wait_stopped("mbist crossing sweep");
    end

    // Rerun to completion in the same time
    mbist_start("mbist rerun", start_cycle);
    mbist_wait("mbist rerun", start_cycle, FAIL_LATER, rerun_cycles);
    if (rerun_cycles > cycles + 40 || cycles > rerun_cycles + 40)
      fail($sformatf("MBIST took %0d cycles, then %0d", cycles, rerun_cycles));

    // Run once more with test_mode at 1, where the reset synchronizers pass rst_n through
    // The slices' collars take part only if their reset follows rst_n, which is high: a bypass
    // that held them in reset would lose the slices' fail flags.
    #1.3;
    test_mode = 1'b1;
    mbist_start("mbist in test mode", start_cycle);
    mbist_wait("mbist in test mode", start_cycle, FAIL_LATER, rerun_cycles);
    #1.3;
    test_mode = 1'b0;
    test_finished = 1'b1;
  end

  // One case, or two with a reset between them
  initial begin : test_cases
    wait (test_code == TEST_FRAMING || test_code == TEST_CASE || test_code == TEST_REFINE);
    if (test_code == TEST_REFINE) begin
      run_case("refine_edges");
      reset_both("between cases");
      run_case("equal_keys");
    end else if (test_name == "fullscale") begin
      run_case("fullscale");
      reset_both("between cases");
      run_case("rounding");
    end else begin
      run_case(test_name);
    end
    test_finished = 1'b1;
  end

  // Random gaps on the spectrum, random rpt_ready and one long stall with a block waiting
  initial begin : test_backpressure
    wait (test_code == TEST_BACKPRESSURE);
    load_case("workload");
    prepare_case("backpressure");
    expect_clear();
    for (int k = 0; k < case_reports; k++) expect_case_report(k);
    beats_clear();
    queue_case_beats(0, case_beats);
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 35;
    enable_detector("backpressure");
    wait (rpt_valid == 1'b1);
    ready_hold_until = clk_count + 6000;
    note("backpressure: first report held for 6000 cycles");
    wait_reports(1, 70000, "backpressure report 0");

    // Take about one word in 25, so that refinement stalls in every word it sends
    ready_percent = 4;
    note("backpressure: rpt_ready at 4% from here");
    wait_reports(case_reports, 70000 * case_reports, "backpressure");
    finish_case("backpressure", case_reports);
    test_finished = 1'b1;
  end

  // Register behaviour and bus errors, then ENABLE cleared while a spectrum streams in
  initial begin : test_ahb
    logic [31:0] value;
    wait (test_code == TEST_AHB);
    load_case("ahb_basic");
    wait_stopped("ahb");

    // Reset values
    read_expect(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    read_expect(ERR_ADDR, 32'hFFFF_FFFF, 32'h0, "ERR reset value");
    read_expect(THRESH_ADDR, 32'hFFFF_FFFF, 32'h400, "THRESH reset value");
    read_expect(WINDOW_ADDR, 32'hFFFF_FFFF, 32'h4, "WINDOW reset value");
    read_expect(MBIST_ADDR, 32'hFFFF_FFFF, 32'h0, "MBIST reset value");
    read_expect(MBIST_FAIL_ADDR, 32'hFFFF_FFFF, 32'h0, "MBIST_FAIL reset value");
    read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h0, "BLOCK_COUNT reset value");
    read_expect(STATUS_ADDR, 32'h7, STATUS_IDLE, "STATUS stopped");

    // IDLE transfers with the slave selected get zero-wait OKAY
    xfer_clear();
    xfer_add(1'b0, STATUS_ADDR, '0, 3'd2, 2'b00);
    xfer_add(1'b1, CTRL_ADDR, 32'h3, 3'd2, 2'b00);
    ahb_run();
    for (int n = 0; n < 2; n++)
      if (xfer_resp[n] != RESP_OKAY || xfer_waits[n] != 0)
        fail($sformatf("IDLE transfer %0d got %s after %0d wait states", n, resp_name(xfer_resp[n]),
                       xfer_waits[n]));
    read_expect(CTRL_ADDR, 32'h3, 32'h0, "CTRL after an IDLE write");

    // Sizes other than a word
    write_expect(THRESH_ADDR, 32'h0000_0055, RESP_OKAY, "word write");
    xfer_clear();
    xfer_add(1'b1, THRESH_ADDR, 32'h0000_0077, 3'd0);
    xfer_add(1'b1, THRESH_ADDR, 32'h0000_0066, 3'd1);
    xfer_add(1'b0, THRESH_ADDR, '0, 3'd0);
    xfer_add(1'b0, CTRL_ADDR, '0, 3'd3);
    xfer_add(1'b1, WINDOW_ADDR, 32'h0000_0011, 3'd1);
    ahb_run();
    for (int n = 0; n < 5; n++)
      if (xfer_resp[n] != RESP_ERROR)
        fail($sformatf("size %0d %s of 0x%04h got %s", xfer_size[n], direction(xfer_write[n]),
                       xfer_addr[n], resp_name(xfer_resp[n])));
    read_expect(THRESH_ADDR, 32'hFFFF_FFFF, 32'h55, "THRESH after refused writes");
    read_expect(WINDOW_ADDR, 32'hFFFF_FFFF, 32'h4, "WINDOW after refused writes");

    // Unmapped addresses and replica reads, some followed at once by a good access
    xfer_clear();
    xfer_add(1'b0, 16'h0024, '0);
    xfer_add(1'b1, THRESH_ADDR, 32'h0000_0123);
    xfer_add(1'b1, 16'h0040, 32'h1);
    xfer_add(1'b0, THRESH_ADDR, '0);
    xfer_add(1'b0, 16'h1000, '0);
    xfer_add(1'b0, 16'h3FFC, '0);
    xfer_add(1'b1, 16'h8000, 32'h1);
    xfer_add(1'b0, 16'hFFFC, '0);
    xfer_add(1'b0, REPLICA_ADDR, '0);
    xfer_add(1'b0, 16'h5ABC, '0);
    xfer_add(1'b0, 16'h7FFC, '0);
    xfer_add(1'b0, WINDOW_ADDR, '0);
    ahb_run();
    for (int n = 0; n < 12; n++) begin
      if (n == 1 || n == 3 || n == 11) begin
        if (xfer_resp[n] != RESP_OKAY)
          fail($sformatf("access %0d to 0x%04h right after an ERROR got %s", n, xfer_addr[n],
                         resp_name(xfer_resp[n])));
      end else if (xfer_resp[n] != RESP_ERROR) begin
        fail($sformatf("%s of 0x%04h got %s, expected ERROR", direction(xfer_write[n]),
                       xfer_addr[n], resp_name(xfer_resp[n])));
      end
    end
    if (xfer_rdata[3] !== 32'h123)
      fail($sformatf("THRESH read 0x%08h after an ERROR, expected 0x00000123", xfer_rdata[3]));
    if (xfer_rdata[11] !== 32'h4)
      fail($sformatf("WINDOW read 0x%08h, expected 0x00000004", xfer_rdata[11]));
    read_expect(ERR_ADDR, 32'h1F, 32'h0, "ERR after bus errors");

    // Field widths
    write_expect(THRESH_ADDR, 32'hFFFF_ABCD, RESP_OKAY, "THRESH all ones");
    read_expect(THRESH_ADDR, 32'hFFFF_FFFF, 32'h0000_ABCD, "THRESH width");
    write_expect(WINDOW_ADDR, 32'hFFFF_FFFF, RESP_OKAY, "WINDOW all ones");
    read_expect(WINDOW_ADDR, 32'hFFFF_FFFF, 32'h0000_01FF, "WINDOW width");

    // ENABLE without REP_VALID, and the RW1C error bits
    write_expect(CTRL_ADDR, CTRL_ENABLE, RESP_ERROR, "ENABLE without REP_VALID");
    read_expect(CTRL_ADDR, 32'h3, 32'h0, "CTRL after the refused ENABLE");
    read_expect(ERR_ADDR, 32'h1F, ERR_ENABLE_REFUSED, "ERR.ENABLE_REFUSED");
    write_expect(ERR_ADDR, 32'h0, RESP_OKAY, "ERR write of zero");
    read_expect(ERR_ADDR, 32'h1F, ERR_ENABLE_REFUSED, "ERR kept by a write of zero");
    write_expect(ERR_ADDR, ERR_ENABLE_REFUSED, RESP_OKAY, "ERR clear");
    read_expect(ERR_ADDR, 32'h1F, 32'h0, "ERR after clear");
    write_expect(CTRL_ADDR, CTRL_REP_VALID, RESP_OKAY, "REP_VALID");
    write_expect(CTRL_ADDR, CTRL_REP_VALID | CTRL_ENABLE, RESP_OKAY, "ENABLE with REP_VALID held");
    write_expect(CTRL_ADDR, 32'h0, RESP_OKAY, "CTRL clear");
    write_expect(CTRL_ADDR, CTRL_REP_VALID | CTRL_ENABLE, RESP_OKAY, "ENABLE and REP_VALID together");
    read_expect(CTRL_ADDR, 32'h3, 32'h3, "CTRL with both bits");
    write_expect(REPLICA_ADDR, 32'h0, RESP_ERROR, "replica write while enabled");
    write_expect(MBIST_ADDR, 32'h1, RESP_ERROR, "MBIST start while enabled");
    read_expect(MBIST_ADDR, 32'h7, 32'h0, "MBIST after the refused start");
    read_expect(ERR_ADDR, 32'h1F, ERR_REP_REFUSED | ERR_MBIST_REFUSED, "ERR after refused requests");
    write_expect(ERR_ADDR, ERR_REP_REFUSED, RESP_OKAY, "ERR clear of one bit");
    read_expect(ERR_ADDR, 32'h1F, ERR_MBIST_REFUSED, "ERR after clearing one bit");
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");
    write_expect(CTRL_ADDR, 32'h0, RESP_OKAY, "CTRL clear");
    note("ahb: register checks done");

    // Bypass the reset synchronisers in test mode, then return to functional mode
    #1.3;
    test_mode = 1'b1;
    pulse_hresetn(HRESET_CYCLES);
    read_first_cycle(THRESH_ADDR, 32'hFFFF_FFFF, 32'h400, "THRESH after hresetn in test mode");
    note($sformatf("ahb: first access after hresetn in test mode took %0d wait states", xfer_waits[0]));
    pulse_rst_n(RST_CYCLES);
    wait_stopped("ahb test mode");
    write_expect(WINDOW_ADDR, 32'h0000_0033, RESP_OKAY, "WINDOW in test mode");
    read_expect(WINDOW_ADDR, 32'hFFFF_FFFF, 32'h33, "WINDOW in test mode");
    #1.3;
    test_mode = 1'b0;
    reset_both("after test mode");
    wait_stopped("ahb after test mode");

    // Clear ENABLE while the spectrum streams in: that block is still taken whole and reported
    prepare_case("ahb");
    expect_clear();
    expect_case_report(0);
    beats_clear();
    queue_block(0);
    gap_percent = 60;
    enable_detector("ahb");
    wait_beats(100, 20000, "ahb first beats");
    write_expect(CTRL_ADDR, CTRL_REP_VALID, RESP_OKAY, "ENABLE cleared in mid-block");
    note($sformatf("ahb: ENABLE cleared with %0d beats taken", beat_next));
    wait_reports(1, 70000, "ahb block");
    gap_percent = 0;

    // The detector stops: the next block is offered and not taken
    queue_block(0);
    check_quiet(3000, "ahb after the stop");
    if (spec_ready) fail("spec_ready high after the detector stopped");
    read_expect(STATUS_ADDR, 32'h7, STATUS_IDLE, "STATUS after the stop");
    read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h1, "BLOCK_COUNT after the stop");

    // Stay stopped for longer than the 16-bit scale timer counts
    read_value(SCALE_CYCLES_ADDR, value, "SCALE_CYCLES after the stop");
    check_quiet(66000, "ahb stopped for 66,000 cycles");
    read_expect(SCALE_CYCLES_ADDR, 32'hFFFF_FFFF, value, "SCALE_CYCLES after a long stop");

    // Take the offered block with THRESH above every key: its report is the header alone
    write_expect(THRESH_ADDR, 32'hFFFF, RESP_OKAY, "THRESH above every key");
    expect_clear();
    expect_empty_report(16'd1);
    enable_detector("ahb block without candidates");
    wait_reports(1, 70000, "ahb block without candidates");
    finish_case("ahb block without candidates", 2);
    test_finished = 1'b1;
  end

  // MBIST refused in mid-block, spectrum held off during MBIST, then reload and a good block
  initial begin : test_mbist_conflict
    int unsigned start_cycle;
    int unsigned cycles;
    int delay;
    wait (test_code == TEST_MBIST_CONFLICT);
    load_case("workload");
    prepare_case("mbist_conflict");
    expect_clear();
    expect_case_report(0);
    beats_clear();
    queue_block(0);
    enable_detector("mbist_conflict");

    // Refuse an MBIST start in mid-block
    wait_beats(BLOCK_BEATS, 5000, "mbist_conflict block 0");
    delay = $urandom_range(1000, 30000);
    wait_clk(delay);
    read_expect(STATUS_ADDR, 32'h7, STATUS_ACTIVE, "STATUS in mid-block");
    write_expect(MBIST_ADDR, 32'h1, RESP_ERROR, "MBIST start in mid-block");
    read_expect(MBIST_ADDR, 32'h7, 32'h0, "MBIST after the refused start");
    read_expect(ERR_ADDR, 32'h1F, ERR_MBIST_REFUSED, "ERR.MBIST_REFUSED");
    write_expect(ERR_ADDR, ERR_MBIST_REFUSED, RESP_OKAY, "ERR clear");
    note($sformatf("mbist_conflict: start refused %0d cycles after the block was taken", delay));

    // Stop after this block
    write_expect(CTRL_ADDR, CTRL_REP_VALID, RESP_OKAY, "ENABLE cleared in mid-block");
    wait_reports(1, 60000, "mbist_conflict block 0");
    queue_block(1);
    wait_stopped("mbist_conflict");
    check_quiet(200, "mbist_conflict stopped");

    // Run MBIST with the next block offered and ENABLE set again while it runs
    mbist_start("mbist_conflict", start_cycle);
    spec_must_stall = 1'b1;
    read_expect(CTRL_ADDR, 32'h3, 32'h0, "CTRL after the MBIST start");
    write_expect(REPLICA_ADDR + 16'h2000, 32'hDEAD_BEEF, RESP_ERROR, "replica write during MBIST");
    read_expect(ERR_ADDR, 32'h1F, ERR_REP_REFUSED, "ERR.REP_REFUSED during MBIST");
    write_expect(CTRL_ADDR, CTRL_REP_VALID | CTRL_ENABLE, RESP_ANY, "ENABLE during MBIST");
    check_quiet(2000, "mbist_conflict during MBIST");
    write_expect(CTRL_ADDR, 32'h0, RESP_OKAY, "CTRL clear during MBIST");
    mbist_wait("mbist_conflict", start_cycle, FAIL_NONE, cycles);
    spec_must_stall = 1'b0;
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");

    // Reload, then the offered block must match
    prepare_case("mbist_conflict reload");
    expect_case_report(1);
    enable_detector("mbist_conflict block 1");
    wait_reports(2, 70000, "mbist_conflict block 1");
    finish_case("mbist_conflict", 2);
    test_finished = 1'b1;
  end

  // Replica writes refused while running change nothing; reload while stopped
  localparam int REWRITTEN_WORD = 512 + 144;

  initial begin : test_replica_conflict
    int delay;
    int errors;
    int word;
    real nominal_half_ns;
    wait (test_code == TEST_REPLICA_CONFLICT);
    load_case("workload");
    wait_stopped("replica_conflict");

    // Load inverted replicas, then the right ones over them with clk at a quarter of its rate
    // The clk side then drains the FIFO more slowly than hclk fills it, so writes must wait
    // for space, and the block below shows whether every word arrived.
    load_replicas(1'b1, "replica_conflict");
    nominal_half_ns = clk_half_ns;
    clk_half_ns = 4.0 * nominal_half_ns;
    load_replicas(1'b0, "replica_conflict with a slow clk");
    clk_half_ns = nominal_half_ns;
    if (replica_waits == 0) fail("replica_conflict: no replica write waited for FIFO space with a slow clk");

    // Rewrite the peak bin of scale 1 five times, the last time with its right value
    // The FIFO then ends on an odd write count, whose Gray pointer has bit 0 set, so a pointer
    // bit that failed to cross would hold back the last write.
    for (int n = 0; n < 5; n++)
      write_expect(REPLICA_ADDR + 16'(REWRITTEN_WORD << 2),
                   n == 4 ? case_replica[REWRITTEN_WORD] : ~case_replica[REWRITTEN_WORD], RESP_OKAY,
                   "replica rewrite");
    configure(case_threshold, case_window);
    expect_clear();
    expect_case_report(0);
    beats_clear();
    queue_block(0);
    enable_detector("replica_conflict");

    // Refuse writes while the block streams in and while it runs
    wait_beats(64, 5000, "replica_conflict first beats");
    write_expect(REPLICA_ADDR + 16'h3FFC, 32'h0, RESP_ERROR, "replica write during the spectrum");
    wait_beats(BLOCK_BEATS, 5000, "replica_conflict block 0");
    delay = $urandom_range(500, 8000);
    wait_clk(delay);
    xfer_clear();
    for (int n = 0; n < 64; n++) begin
      word = (n * 67) % REPLICA_WORDS;
      xfer_add(1'b1, REPLICA_ADDR + 16'(word << 2), ~case_replica[word]);
    end
    ahb_run();
    errors = 0;
    for (int n = 0; n < 64; n++)
      if (xfer_resp[n] != RESP_ERROR) errors = errors + 1;
    if (errors != 0) fail($sformatf("%0d of 64 replica writes in mid-block were not refused", errors));
    read_expect(ERR_ADDR, 32'h1F, ERR_REP_REFUSED, "ERR.REP_REFUSED");
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");
    note($sformatf("replica_conflict: 64 writes refused %0d cycles after the block was taken", delay));
    wait_reports(1, 60000, "replica_conflict block 0");

    // Enabled and idle still refuses
    wait_clk(200);
    write_expect(REPLICA_ADDR, 32'h0, RESP_ERROR, "replica write while enabled and idle");
    write_expect(CTRL_ADDR, CTRL_REP_VALID, RESP_OKAY, "ENABLE clear");
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");

    // Reload while stopped, then the next block
    prepare_case("replica_conflict reload while stopped");
    expect_case_report(1);
    queue_block(1);
    enable_detector("replica_conflict block 1");
    wait_reports(2, 70000, "replica_conflict block 1");
    finish_case("replica_conflict", 2);
    test_finished = 1'b1;
  end

  // Each reset alone in mid-traffic, resets in each cycle of a crossing and inside a checked
  // write, both at minimum length
  initial begin : test_resets
    int refused;
    int accepted;
    int delay;
    int unsigned block_taken;
    wait (test_code == TEST_RESETS);
    load_case("workload");

    // hresetn alone during a replica load
    wait_stopped("resets");
    write_expect(CTRL_ADDR, CTRL_REP_VALID, RESP_OKAY, "REP_VALID");
    write_expect(THRESH_ADDR, 32'h1234, RESP_OKAY, "THRESH");
    load_with_reset(1'b0, 1'b1, 0, refused, accepted);
    read_first_cycle(CTRL_ADDR, 32'h3, 32'h0, "CTRL after hresetn during a replica load");
    if (refused != 0) fail($sformatf("%0d replica writes refused around hresetn", refused));
    read_expect(THRESH_ADDR, 32'hFFFF, 32'h400, "THRESH after hresetn");
    read_expect(WINDOW_ADDR, 32'h1FF, 32'h4, "WINDOW after hresetn");
    read_expect(ERR_ADDR, 32'h1F, 32'h0, "ERR after hresetn");
    wait_stopped("resets after hresetn");

    // rst_n alone during a replica load, long enough for writes to be refused
    write_expect(CTRL_ADDR, CTRL_REP_VALID, RESP_OKAY, "REP_VALID");
    load_with_reset(1'b1, 1'b0, 40, refused, accepted);
    if (refused == 0) fail("no replica write refused while rst_n was low");
    if (accepted + refused != REPLICA_WORDS)
      fail($sformatf("%0d replica writes lost around rst_n", REPLICA_WORDS - accepted - refused));
    read_expect(CTRL_ADDR, 32'h3, 32'h0, "CTRL after rst_n");
    read_expect(ERR_ADDR, 32'h1F, ERR_REP_REFUSED, "ERR.REP_REFUSED after rst_n");
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");

    // Show CLK_RESET and refuse requests while the clk domain is held in reset
    #($urandom_range(100, 8000) * 1ps);
    rst_n = 1'b0;
    poll_expect(STATUS_ADDR, STATUS_CLK_RESET, STATUS_CLK_RESET, 10, "STATUS.CLK_RESET");
    write_expect(REPLICA_ADDR + 16'h0040, 32'h1, RESP_ERROR, "replica write in clk reset");
    write_expect(MBIST_ADDR, 32'h1, RESP_ERROR, "MBIST start in clk reset");
    read_expect(ERR_ADDR, 32'h3, ERR_REP_REFUSED | ERR_MBIST_REFUSED, "ERR in clk reset");
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");
    rst_n = 1'b1;
    wait_stopped("resets after a long rst_n");

    // Reset in each cycle of a crossing: a replica write and a THRESH write, then rst_n
    for (int offset = 0; offset < 12; offset++) begin
      wait_stopped("crossing sweep");
      xfer_clear();
      xfer_add(1'b1, REPLICA_ADDR + 16'(offset << 2), case_replica[offset]);
      xfer_add(1'b1, THRESH_ADDR, 32'h0100 + offset);
      ahb_run();
      if (xfer_resp[0] != RESP_OKAY || xfer_resp[1] != RESP_OKAY)
        fail($sformatf("crossing sweep %0d: writes got %s and %s", offset, resp_name(xfer_resp[0]),
                       resp_name(xfer_resp[1])));
      wait_clk(offset);
      pulse_rst_n(RST_CYCLES);
      read_first_cycle(STATUS_ADDR, 32'h0, 32'h0, "STATUS after rst_n");
    end

    // Then hresetn alone or both resets, each hclk cycle after the writes
    for (int offset = 0; offset < 6; offset++) begin
      wait_stopped("crossing sweep");
      xfer_clear();
      xfer_add(1'b1, REPLICA_ADDR + 16'(offset << 2), case_replica[offset]);
      xfer_add(1'b1, WINDOW_ADDR, 32'h10 + offset);
      ahb_run();
      repeat (offset) @(posedge hclk);
      if (offset % 2 == 0) begin
        pulse_hresetn(HRESET_CYCLES);
        read_first_cycle(WINDOW_ADDR, 32'hFFFF_FFFF, 32'h4, "WINDOW after hresetn");
      end else begin
        pulse_both(RST_CYCLES, HRESET_CYCLES);
        read_expect(WINDOW_ADDR, 32'hFFFF_FFFF, 32'h4, "WINDOW after both resets");
      end
    end
    read_expect(CTRL_ADDR, 32'h3, 32'h0, "CTRL after the sweep");
    note("resets: crossing sweep done");

    // Full load, with blocks 0 and 1 on offer
    prepare_case("resets");
    expect_clear();
    expect_case_report(0);
    beats_clear();
    queue_block(0);
    queue_block(1);

    // Cut an MBIST start and a CTRL write of 0x3 between D and D+1
    // A start that left the slave at D would be taken at the fifth clk edge after it, and the clk
    // side masks starts from the second clk edge after hresetn falls, so only a fall after the
    // third clk edge would let it through. An ENABLE that left at D would be in its first
    // synchroniser flop from the first clk edge. Block 0 then shows that no MBIST run overwrote
    // the replica banks.
    for (int n = 0; n < 3; n++) cut_case(MBIST_ADDR, 3, 400 + 900 * n);
    for (int n = 0; n < 3; n++) cut_case(CTRL_ADDR, 1, 400 + 3800 * n);
    configure(case_threshold, case_window);
    note("resets: checked writes cut by hresetn done");

    // hresetn alone in mid-block: the block finishes and the detector stops
    enable_detector("resets");
    wait_beats(BLOCK_BEATS, 5000, "resets block 0");
    block_taken = clk_count;
    delay = $urandom_range(2000, 35000);

    // Sweep IDLEs through the hold after hresetn while block 0 is active
    poll_expect(STATUS_ADDR, 32'h7, STATUS_ACTIVE, 20, "STATUS with block 0 active");
    for (int idles = 1; idles <= 9; idles++) idle_case(RELEASE_HRESETN, idles, STATUS_ACTIVE);
    while (clk_count < block_taken + delay) @(posedge clk);
    pulse_hresetn(HRESET_CYCLES);
    read_first_cycle(CTRL_ADDR, 32'h3, 32'h0, "CTRL after hresetn in mid-block");
    note($sformatf("resets: hresetn %0d cycles after block 0 was taken", delay));
    wait_reports(1, 60000, "resets block 0");
    check_quiet(2000, "resets after hresetn");
    if (beat_next != BLOCK_BEATS)
      fail($sformatf("%0d beats taken after hresetn stopped the detector", beat_next - BLOCK_BEATS));
    wait_stopped("resets after block 0");
    read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h1, "BLOCK_COUNT after block 0");

    // First transfer after each reset, a read and then a write
    // BLOCK_COUNT is kept across hresetn, so a read that completes before the first snapshot
    // shows 0. THRESH is kept across rst_n alone. Replica writes get ERROR until two snapshots
    // have arrived after an rst_n release.
    pulse_hresetn(HRESET_CYCLES);
    read_first_cycle(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h1, "BLOCK_COUNT read first after hresetn");
    note($sformatf("resets: first read after hresetn took %0d wait states", xfer_waits[0]));
    pulse_hresetn(HRESET_CYCLES);
    write_first_cycle(THRESH_ADDR, 32'h0321, RESP_OKAY, "THRESH write first after hresetn");
    note($sformatf("resets: first write after hresetn took %0d wait states", xfer_waits[0]));
    read_expect(THRESH_ADDR, 32'hFFFF_FFFF, 32'h0321, "THRESH after its first write after hresetn");
    read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h1, "BLOCK_COUNT kept across hresetn");

    pulse_rst_n(RST_CYCLES);
    read_first_cycle(THRESH_ADDR, 32'hFFFF_FFFF, 32'h0321, "THRESH read first after rst_n");
    note($sformatf("resets: first read after rst_n took %0d wait states", xfer_waits[0]));
    wait_stopped("resets after the first read after rst_n");
    pulse_rst_n(RST_CYCLES);
    write_first_cycle(THRESH_ADDR, 32'h0654, RESP_OKAY, "THRESH write first after rst_n");
    note($sformatf("resets: first write after rst_n took %0d wait states", xfer_waits[0]));
    read_expect(THRESH_ADDR, 32'hFFFF_FFFF, 32'h0654, "THRESH after its first write after rst_n");
    wait_stopped("resets after the first write after rst_n");
    pulse_rst_n(RST_CYCLES);
    write_first_cycle(REPLICA_ADDR + 16'h0200, 32'h5A5A_0F0F, RESP_ERROR, "replica write first after rst_n");
    read_expect(ERR_ADDR, 32'h1F, ERR_REP_REFUSED, "ERR after the first replica write after rst_n");
    write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "ERR clear");
    read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h0, "BLOCK_COUNT after rst_n");

    release_both_first(1'b0);
    release_both_first(1'b1);

    // Sweep IDLEs through the hold after rst_n alone and after both resets
    for (int idles = 1; idles <= 8; idles++) idle_case(RELEASE_RST_N, idles, 32'h0);
    for (int idles = 1; idles <= 9; idles++) idle_case(RELEASE_BOTH, idles, 32'h0);
    note("resets: first transfers after each reset done");
    wait_stopped("resets after the first transfers");

    // rst_n alone in mid-block, with the report held: the block is lost and nothing is sent
    configure(case_threshold, case_window);
    expect_clear();
    ready_mode = READY_LOW;
    enable_detector("resets block 1");
    wait_beats(BLOCK_BEATS + 1, 5000, "resets block 1");
    delay = $urandom_range(0, 30000);
    wait_clk(delay);
    pulse_rst_n($urandom_range(RST_CYCLES, 30));
    note($sformatf("resets: rst_n %0d cycles after block 1 started", delay));
    beats_clear();
    ready_mode = READY_HIGH;
    check_quiet(3000, "resets after rst_n in mid-block");
    read_expect(CTRL_ADDR, 32'h3, 32'h0, "CTRL after rst_n in mid-block");
    read_expect(STATUS_ADDR, 32'h7, STATUS_IDLE, "STATUS after rst_n in mid-block");
    read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h0, "BLOCK_COUNT after rst_n");

    // rst_n with a received block waiting behind a held report: neither runs afterwards
    expect_clear();
    beats_clear();
    queue_block(0);
    queue_block(1);
    ready_mode = READY_LOW;
    enable_detector("resets blocks 2 and 3");
    wait_beats(2 * BLOCK_BEATS, 60000, "resets block 3");
    delay = $urandom_range(0, 3000);
    wait_clk(delay);
    pulse_rst_n(RST_CYCLES);
    note($sformatf("resets: rst_n %0d cycles after block 3 was taken", delay));
    beats_clear();
    ready_mode = READY_HIGH;
    check_quiet(3000, "resets after rst_n with a block waiting");
    read_expect(STATUS_ADDR, 32'h7, STATUS_IDLE, "STATUS after rst_n with a block waiting");
    read_expect(BLOCK_COUNT_ADDR, 32'hFFFF, 32'h0, "BLOCK_COUNT after rst_n with a block waiting");

    // Both resets at minimum length during a replica load, then a reload and a block
    load_with_reset(1'b1, 1'b1, RST_CYCLES, refused, accepted);
    prepare_case("resets final");
    expect_clear();
    expect_case_report(0);
    beats_clear();
    queue_block(0);
    enable_detector("resets final");
    wait_reports(1, 70000, "resets final block");
    finish_case("resets", 1);
    test_code = TEST_HELD_CHECK;
  end

  // ---------------------------------------------------------------------------
  // Checked writes and crossings around a reset of one domain

  // A CTRL write held after hresetn alone while MBIST runs
  // MBIST goes on through hresetn, so the first snapshot shows BUSY, and a CTRL
  // write that sets either bit must be refused, whether its address phase is
  // kept (h1 to h3), taken at h4 or taken later in the hold (h5, h6). The first
  // snapshot arrives at h6 or h7 (edge s), and the write is decided on it: one
  // taken by h4 completes with the two-cycle ERROR response at s+4, one kept
  // from h5 or h6 at s+5. The earliest edge, counted from the release, is
  // HELD_ERROR_EDGE.
  int held_error_edge [7] = '{0, 10, 10, 10, 10, 11, 11};

  initial begin : test_held_check
    int unsigned start_cycle;
    int unsigned cycles;
    int done_edge;
    wait (test_code == TEST_HELD_CHECK);
    write_expect(CTRL_ADDR, 32'h0, RESP_OKAY, "held_check: CTRL clear");
    wait_stopped("held_check");
    for (int taken = 1; taken <= 6; taken++) begin
      write_expect(MBIST_ADDR, 32'h1, RESP_OKAY, "held_check: MBIST start");
      wait_clk(2000);
      start_hresetn(0, HRESET_CYCLES, $urandom_range(100, 19000), $urandom_range(100, 19000));
      wait (!hresetn);
      @(posedge hresetn);
      if (taken > 1) begin
        repeat (taken - 1) @(posedge hclk);
        #1ps;
      end
      write_first_cycle(CTRL_ADDR, CTRL_REP_VALID | CTRL_ENABLE, RESP_ERROR,
                        $sformatf("held_check: CTRL 0x3 taken at h%0d while MBIST runs", taken));
      done_edge = int'(xfer_edge[0] + 1 - hreset_release_hclk);
      note($sformatf("held_check: CTRL write taken at h%0d completed at h%0d with %s", taken, done_edge,
                     resp_name(xfer_resp[0])));
      if (xfer_resp[0] == RESP_ERROR &&
          (done_edge < held_error_edge[taken] || done_edge > held_error_edge[taken] + 1))
        fail($sformatf("held_check: CTRL write taken at h%0d completed at h%0d, expected h%0d or h%0d", taken,
                       done_edge, held_error_edge[taken], held_error_edge[taken] + 1));
      read_expect(ERR_ADDR, 32'h1F, ERR_ENABLE_REFUSED,
                  $sformatf("held_check: ERR after the CTRL write taken at h%0d", taken));
      read_expect(CTRL_ADDR, 32'h3, 32'h0, $sformatf("held_check: CTRL after the write taken at h%0d", taken));
      read_expect(MBIST_ADDR, 32'h7, MBIST_BUSY, "held_check: MBIST still running");
      write_expect(ERR_ADDR, 32'h1F, RESP_OKAY, "held_check: ERR clear");
      poll_expect(MBIST_ADDR, MBIST_BUSY, 32'h0, 6000, "held_check: MBIST ends");
      cycles = 0;
      repeat (2000) begin
        @(posedge clk);
        if (spec_ready === 1'b1) cycles = cycles + 1;
      end
      if (cycles != 0)
        fail($sformatf("held_check: spec_ready high for %0d cycles after the MBIST run, CTRL write taken at h%0d",
                       cycles, taken));
      read_expect(CTRL_ADDR, 32'h3, 32'h0, "held_check: CTRL after the MBIST run");
    end
    test_finished = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Run

  initial begin : main
    int unsigned start_cycle;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("mfd_tb: test %s, clk half period %0.4f ns, hclk half period %0.4f ns, seed %0d",
             test_name, clk_half_ns, hclk_half_ns, seed);
    reset_both("power-on");
    start_cycle = clk_count;
    case (test_name)
      "workload": begin
        watchdog_cycles = 250000;
        test_code = TEST_WORKLOAD;
      end
      "mbist": begin
        watchdog_cycles = 150000;
        test_code = TEST_MBIST;
      end
      "framing": begin
        watchdog_cycles = 250000;
        test_code = TEST_FRAMING;
      end
      "resets": begin
        watchdog_cycles = 360000;
        test_code = TEST_RESETS;
      end
      "mbist_conflict": begin
        watchdog_cycles = 250000;
        test_code = TEST_MBIST_CONFLICT;
      end
      "replica_conflict": begin
        watchdog_cycles = 250000;
        test_code = TEST_REPLICA_CONFLICT;
      end
      "refine_edges": begin
        watchdog_cycles = 400000;
        test_code = TEST_REFINE;
      end
      "fullscale", "arrival", "cand_full": begin
        watchdog_cycles = 250000;
        test_code = TEST_CASE;
      end
      "backpressure": begin
        watchdog_cycles = 300000;
        test_code = TEST_BACKPRESSURE;
      end
      "ahb": begin
        watchdog_cycles = 250000;
        test_code = TEST_AHB;
      end
      "enclosed": begin
        watchdog_cycles = 300000;
        test_code = TEST_ENCLOSED;
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    wait (test_finished);
    $display("test %s: %0d errors, %0d clk cycles", test_name, error_count, clk_count - start_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
