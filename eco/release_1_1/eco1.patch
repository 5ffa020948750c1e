--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -98,6 +98,7 @@
   logic        awake;
   logic        waking;
   logic        missed;
+  logic        data_idle;
   logic        missed_q;
   logic        missed_qq;
   logic [15:2] missed_addr;
@@ -268,7 +269,13 @@
     end
   end
 
-  assign missed = transfer & ~ready & waking;
+  // Keep an address phase taken during an IDLE data phase that waits for status
+  // After either reset the slave completes IDLE data phases with zero wait
+  // states, as the AMBA AHB protocol asks, and holds a transfer taken
+  // meanwhile like one taken while it leaves reset. In reset the data phase
+  // reads as IDLE too, so the term waits for awake, or a transfer cut off by
+  // the reset's first edge would be kept.
+  assign missed = transfer & ~ready & (waking | (awake & data_idle));
 
   always_ff @(posedge hclk) begin
     waking    <= ~awake;
@@ -297,10 +304,12 @@
       phase      <= PHASE_IDLE;
       readyout_q <= 1'b0;
       resp_q     <= 1'b0;
+      data_idle  <= 1'b1;
       data_index <= '0;
       data_scale <= '0;
       data_bin   <= '0;
     end else if (ready) begin
+      data_idle <= ~request;
       if (request) begin
         data_index <= address_index;
         data_scale <= request_addr[13:11];
@@ -358,7 +367,7 @@
     end
   end
 
-  assign ahb_readyout = (ready | ~awake) & ~replay_due;
+  assign ahb_readyout = (ready | ~awake | data_idle) & ~replay_due;
   assign ahb_resp     = resp_q;
 
   // Plain registers
diff --git a/tb/mfd_tb.sv b/tb/mfd_tb.sv
index 9746de3..05615be 100644
--- a/tb/mfd_tb.sv
+++ b/tb/mfd_tb.sv
@@ -201,6 +201,7 @@ module mfd_tb;
   int xfer_resp [MAX_TRANSFERS];
   int xfer_waits [MAX_TRANSFERS];
   int unsigned xfer_cycle [MAX_TRANSFERS];
+  int unsigned xfer_edge [MAX_TRANSFERS];
   int xfer_count = 0;
 
   function automatic void xfer_clear();
@@ -249,6 +250,7 @@ module mfd_tb;
           xfer_resp[ahb_data_index] = ahb_resp ? RESP_ERROR : RESP_OKAY;
           xfer_rdata[ahb_data_index] = ahb_rdata;
           xfer_cycle[ahb_data_index] = clk_count;
+          xfer_edge[ahb_data_index] = hclk_count;
           ahb_completed = ahb_completed + 1;
         end
         ahb_data_index = ahb_address_index;
@@ -283,6 +285,7 @@ module mfd_tb;
       xfer_rdata[n] = '0;
       xfer_waits[n] = 0;
       xfer_cycle[n] = 0;
+      xfer_edge[n] = 0;
     end
     if (xfer_count == 0 || !hresetn) return;
     ahb_completed = 0;
@@ -315,6 +318,100 @@ module mfd_tb;
     ahb_prev_resp = hresetn ? ahb_resp : 1'b0;
   end
 
+  // Track the reset releases
+  // The hclk edges after a release are numbered from 1, h1 after hresetn and r1 after rst_n.
+  int unsigned hreset_release_hclk = 0;
+  int unsigned rst_release_hclk = 0;
+  bit hreset_released = 1'b0;
+  bit rst_released = 1'b0;
+
+  always @(negedge hresetn) hreset_released = 1'b0;
+  always @(negedge rst_n) rst_released = 1'b0;
+
+  always @(posedge hresetn) begin
+    hreset_release_hclk = hclk_count;
+    hreset_released = 1'b1;
+  end
+
+  // Find the hclk edge that clears STATUS.CLK_RESET after rst_n rises
+  // The clk reset synchroniser releases at the second clk edge after rst_n rises, and the
+  // two-flop synchroniser into hclk passes that on at the second hclk edge after it. An hclk
+  // edge in the same instant as that clk edge does not see it yet.
+  int rst_clk_edges = 0;
+  realtime clk_reset_end = 0;
+  int clk_reset_samples = 0;
+  int clk_reset_clear_edge = 0;
+
+  always @(posedge rst_n) begin
+    rst_release_hclk = hclk_count;
+    rst_released = 1'b1;
+    rst_clk_edges = 0;
+    clk_reset_samples = 0;
+    clk_reset_clear_edge = 0;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && rst_released && rst_clk_edges < 2) begin
+      rst_clk_edges = rst_clk_edges + 1;
+      if (rst_clk_edges == 2) clk_reset_end = $realtime;
+    end
+  end
+
+  always @(posedge hclk) begin
+    if (rst_n && rst_released && clk_reset_clear_edge == 0 && rst_clk_edges == 2 &&
+        clk_reset_end < $realtime) begin
+      clk_reset_samples = clk_reset_samples + 1;
+      if (clk_reset_samples == 2) clk_reset_clear_edge = int'(hclk_count + 1 - rst_release_hclk);
+    end
+  end
+
+  // Name the current hclk edge and its place after the last reset release
+  function automatic string edge_text();
+    string place;
+    int unsigned after_hreset;
+    int unsigned after_rst;
+    after_hreset = hclk_count + 1 - hreset_release_hclk;
+    after_rst = hclk_count + 1 - rst_release_hclk;
+    if (!hresetn) begin
+      place = "hresetn low";
+    end else if (!hreset_released) begin
+      place = "before the first release of hresetn";
+    end else if (rst_n && rst_released && rst_release_hclk > hreset_release_hclk) begin
+      place = $sformatf("r%0d after rst_n", after_rst);
+      if (clk_reset_clear_edge != 0)
+        place = {place, $sformatf(", CLK_RESET cleared at r%0d", clk_reset_clear_edge)};
+    end else if (rst_n && rst_released && rst_release_hclk == hreset_release_hclk) begin
+      place = $sformatf("h%0d after hresetn and rst_n", after_hreset);
+    end else begin
+      place = $sformatf("h%0d after hresetn", after_hreset);
+      if (!rst_n) place = {place, ", rst_n low"};
+    end
+    return $sformatf("hclk edge %0d (%s)", hclk_count + 1, place);
+  endfunction
+
+  // Check zero-wait OKAY after every IDLE or unselected address phase
+  // An address phase is sampled at every edge where ahb_ready is 1. When it has ahb_sel low or
+  // ahb_trans IDLE, its data phase must end at the next edge with OKAY, in reset, during the
+  // hold after either reset and in normal operation alike.
+  bit idle_phase = 1'b0;
+  logic idle_phase_sel = 1'b0;
+
+  always @(posedge hclk) begin
+    string kind;
+    if (armed && idle_phase && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
+      if (idle_phase_sel) kind = "an IDLE with ahb_sel 1";
+      else kind = "an address phase with ahb_sel 0";
+      fail($sformatf("AHB data phase of %s at %s: ahb_readyout %b ahb_resp %b, expected zero-wait OKAY",
+                     kind, edge_text(), ahb_readyout, ahb_resp));
+    end
+    if (ahb_readyout === 1'b1) begin
+      idle_phase = !ahb_sel || ahb_trans == 2'b00;
+      idle_phase_sel = ahb_sel;
+    end else if (ahb_readyout !== 1'b0) begin
+      idle_phase = 1'b0;
+    end
+  end
+
   // Check ahb_readyout high in reset
   // While hresetn is low the slave must drive HREADYOUT high at every edge, as the AMBA
   // AHB-Lite protocol asks. It may lag until the second edge of a reset at power-on and when
@@ -952,6 +1049,127 @@ module mfd_tb;
     wait (rst_pulse_done && hreset_pulse_done);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // IDLE transfers through the hold after a reset
+  //
+  // A case releases a reset, drives IDLE transfers with ahb_sel high from the first hclk edge
+  // on, and puts a STATUS read right behind them. Each IDLE must get zero-wait OKAY. The read
+  // must wait for the first snapshot, which arrives at the third edge after the edge c that
+  // clears CLK_RESET (h4 after hresetn), so it cannot end before c+4. A read taken at c ends by
+  // c+5 like the first transfer without IDLEs, and one taken later in the hold may end at c+6,
+  // which the interface document leaves open. From c+5 on a read ends at once. A read after
+  // hresetn whose address phase is kept counts as taken at h4. A read that ends by c after
+  // rst_n alone is an ordinary read of CLK_RESET.
+
+  localparam int RELEASE_HRESETN = 0;
+  localparam int RELEASE_RST_N = 1;
+  localparam int RELEASE_BOTH = 2;
+
+  bit idle_case_request = 1'b0;
+  int idle_case_release = RELEASE_HRESETN;
+  int idle_case_idles = 0;
+  logic [31:0] idle_case_active = '0;
+
+  initial begin : idle_case_service
+    string what;
+    string edge_name;
+    int unsigned release_hclk;
+    int clear_edge;
+    int address_edge;
+    int taken_edge;
+    int end_edge;
+    int first_edge;
+    int last_edge;
+    logic [31:0] mask;
+    logic [31:0] want;
+    logic [31:0] status;
+    forever begin
+      wait (idle_case_request);
+
+      // Release the reset and start the IDLEs in the first cycle after it
+      case (idle_case_release)
+        RELEASE_HRESETN: begin
+          what = "hresetn";
+          edge_name = "h";
+          pulse_hresetn(HRESET_CYCLES);
+        end
+        RELEASE_RST_N: begin
+          what = "rst_n";
+          edge_name = "r";
+          pulse_rst_n(RST_CYCLES);
+        end
+        default: begin
+          what = "both resets";
+          edge_name = "h";
+          hold_both_resets();
+        end
+      endcase
+      release_hclk = hclk_count;
+      xfer_clear();
+      for (int n = 0; n < idle_case_idles; n++) xfer_add(1'b0, STATUS_ADDR, '0, 3'd2, 2'b00);
+      xfer_add(1'b0, STATUS_ADDR, '0);
+      ahb_run(1'b1);
+      repeat (2) @(posedge hclk);
+      what = $sformatf("%s, %0d IDLE", what, idle_case_idles);
+
+      // Check the IDLEs
+      for (int n = 0; n < idle_case_idles; n++)
+        if (xfer_resp[n] != RESP_OKAY || xfer_waits[n] != 0)
+          fail($sformatf("%s: IDLE %0d after the release got %s after %0d wait states", what, n + 1,
+                         resp_name(xfer_resp[n]), xfer_waits[n]));
+
+      // Place the read's address phase and the edge that ends it
+      if (idle_case_release == RELEASE_RST_N) begin
+        clear_edge = clk_reset_clear_edge;
+        if (clear_edge != 2 && clear_edge != 3)
+          fail($sformatf("%s: CLK_RESET placed at r%0d, expected r2 or r3", what, clear_edge));
+      end else begin
+        clear_edge = 4;
+      end
+      address_edge = idle_case_idles == 0 ? 1 : int'(xfer_edge[idle_case_idles - 1] + 1 - release_hclk);
+      end_edge = int'(xfer_edge[idle_case_idles] + 1 - release_hclk);
+      taken_edge = address_edge;
+      if (idle_case_release != RELEASE_RST_N && taken_edge < clear_edge) taken_edge = clear_edge;
+      status = xfer_rdata[idle_case_idles];
+
+      // Check the read against the hold
+      if (xfer_resp[idle_case_idles] != RESP_OKAY) begin
+        fail($sformatf("%s: STATUS read got %s", what, resp_name(xfer_resp[idle_case_idles])));
+      end else if (taken_edge < clear_edge) begin
+        if (end_edge != address_edge + 1 || (status & 32'h7) !== STATUS_CLK_RESET)
+          fail($sformatf("%s: STATUS read taken at %s%0d before CLK_RESET cleared at %s%0d ended at %s%0d with 0x%08h, expected %s%0d and CLK_RESET alone",
+                         what, edge_name, address_edge, edge_name, clear_edge, edge_name, end_edge,
+                         status, edge_name, address_edge + 1));
+      end else begin
+        first_edge = taken_edge + 1 > clear_edge + 4 ? taken_edge + 1 : clear_edge + 4;
+        if (taken_edge >= clear_edge + 5) last_edge = taken_edge + 1;
+        else if (taken_edge > clear_edge) last_edge = clear_edge + 6;
+        else last_edge = clear_edge + 5;
+        mask = idle_case_active == 0 && end_edge > clear_edge + 6 ? 32'h5 : 32'h7;
+        want = idle_case_active;
+        if (end_edge < first_edge || end_edge > last_edge)
+          fail($sformatf("%s: STATUS read taken at %s%0d ended at %s%0d, expected %s%0d to %s%0d with CLK_RESET cleared at %s%0d",
+                         what, edge_name, address_edge, edge_name, end_edge, edge_name, first_edge,
+                         edge_name, last_edge, edge_name, clear_edge));
+        if ((status & mask) !== want)
+          fail($sformatf("%s: STATUS read taken at %s%0d gave 0x%08h, expected 0x%08h under mask 0x%08h",
+                         what, edge_name, address_edge, status, want, mask));
+      end
+      note($sformatf("%s: STATUS read taken at %s%0d ended at %s%0d with 0x%08h, CLK_RESET cleared at %s%0d",
+                     what, edge_name, address_edge, edge_name, end_edge, status, edge_name,
+                     clear_edge));
+      idle_case_request = 1'b0;
+    end
+  end
+
+  task automatic idle_case(input int release_kind, input int idles, input logic [31:0] active);
+    idle_case_release = release_kind;
+    idle_case_idles = idles;
+    idle_case_active = active;
+    idle_case_request = 1'b1;
+    wait (!idle_case_request);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Replica load service
 
@@ -1644,6 +1862,7 @@ module mfd_tb;
     int refused;
     int accepted;
     int delay;
+    int unsigned block_taken;
     wait (test_code == TEST_RESETS);
     load_case("workload");
 
@@ -1723,8 +1942,13 @@ module mfd_tb;
     queue_block(1);
     enable_detector("resets");
     wait_beats(BLOCK_BEATS, 5000, "resets block 0");
+    block_taken = clk_count;
     delay = $urandom_range(2000, 35000);
-    wait_clk(delay);
+
+    // Sweep IDLEs through the hold after hresetn while block 0 is active
+    poll_expect(STATUS_ADDR, 32'h7, STATUS_ACTIVE, 20, "STATUS with block 0 active");
+    for (int idles = 1; idles <= 9; idles++) idle_case(RELEASE_HRESETN, idles, STATUS_ACTIVE);
+    while (clk_count < block_taken + delay) @(posedge clk);
     pulse_hresetn(HRESET_CYCLES);
     read_first_cycle(CTRL_ADDR, 32'h3, 32'h0, "CTRL after hresetn in mid-block");
     note($sformatf("resets: hresetn %0d cycles after block 0 was taken", delay));
@@ -1765,6 +1989,10 @@ module mfd_tb;
 
     release_both_first(1'b0);
     release_both_first(1'b1);
+
+    // Sweep IDLEs through the hold after rst_n alone and after both resets
+    for (int idles = 1; idles <= 8; idles++) idle_case(RELEASE_RST_N, idles, 32'h0);
+    for (int idles = 1; idles <= 9; idles++) idle_case(RELEASE_BOTH, idles, 32'h0);
     note("resets: first transfers after each reset done");
     wait_stopped("resets after the first transfers");
 
