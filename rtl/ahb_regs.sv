// AHB-Lite register slave
module ahb_regs (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  output logic        cfg_enable,
  output logic [15:0] cfg_threshold,
  output logic [8:0]  cfg_window,
  output logic        rep_wr_valid,
  output logic [2:0]  rep_wr_scale,
  output logic [8:0]  rep_wr_bin,
  output logic [31:0] rep_wr_data,
  output logic        rep_fifo_empty,
  output logic        mbist_start,

  input  logic        det_active,
  input  logic        det_idle,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [17:0] mbist_fail,
  input  logic        mbist_ack,
  input  logic        mbist_refused,
  input  logic        frame_drop,
  input  logic        cand_overflow,
  input  logic [15:0] scale_cycles,
  input  logic        stat_valid,
  input  logic [15:0] block_count
);

  localparam logic [3:0] REG_CTRL         = 4'd0;
  localparam logic [3:0] REG_STATUS       = 4'd1;
  localparam logic [3:0] REG_ERR          = 4'd2;
  localparam logic [3:0] REG_THRESH       = 4'd3;
  localparam logic [3:0] REG_WINDOW       = 4'd4;
  localparam logic [3:0] REG_MBIST        = 4'd5;
  localparam logic [3:0] REG_MBIST_FAIL   = 4'd6;
  localparam logic [3:0] REG_SCALE_CYCLES = 4'd7;
  localparam logic [3:0] REG_BLOCK_COUNT  = 4'd8;

  localparam logic [15:0] THRESH_RESET = 16'h0400;
  localparam logic [8:0]  WINDOW_RESET = 9'd4;

  localparam int STATUS_WIDTH = 58;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_WRITE,
    PHASE_CHECK,
    PHASE_REPLICA,
    PHASE_ERROR,
    PHASE_ERROR_LAST,
    PHASE_DONE
  } phase_t;

  logic        clk_running;
  logic        clk_down;
  logic        hclk_running;
  logic        hclk_down;
  logic        fifo_write_clear;

  logic        transfer;
  logic        request;
  logic [15:2] request_addr;
  logic        request_write;
  logic [2:0]  request_size;
  logic        size_ok;
  logic        register_space;
  logic        replica_space;
  logic [3:0]  address_index;
  logic        needs_check;
  logic        address_error;
  logic        replica_refuse;

  phase_t      phase;
  logic        readyout_q;
  logic        ready;
  logic        awake;
  logic        waking;
  logic        missed;
  logic        data_idle;
  logic        missed_q;
  logic        missed_qq;
  logic [15:2] missed_addr;
  logic        missed_write;
  logic [2:0]  missed_size;
  logic        replay_pending;
  logic        replay_due;
  logic        status_seen;
  logic        resp_q;
  logic [3:0]  data_index;
  logic [2:0]  data_scale;
  logic [8:0]  data_bin;

  logic        decide;
  logic        check_ctrl;
  logic        check_mbist;
  logic        enable_refuse;
  logic        ctrl_update;
  logic        start_request;
  logic        start_accept;
  logic        start_refuse;
  logic        register_write;
  logic        push;

  logic        enable;
  logic        rep_valid;
  logic [4:0]  err;
  logic [4:0]  err_set;
  logic [15:0] threshold;
  logic [8:0]  window;
  logic        config_dirty;
  logic        config_ready;
  logic        config_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        config_taken;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  fresh;
  logic        start_toggle;
  logic        enable_sent;
  logic        start_sent;
  logic        ack_seen;

  logic        fifo_full;
  logic        fifo_last_space;
  logic        fifo_empty;
  logic [43:0] fifo_read_data;

  logic [STATUS_WIDTH-1:0] status_source;
  logic [STATUS_WIDTH-1:0] status_dest;
  logic                    status_ready;
  logic                    status_valid;
  logic        snap_busy;
  logic        snap_done;
  logic [17:0] snap_fail;
  logic        snap_active;
  logic        snap_idle;
  logic [15:0] snap_scale_cycles;
  logic [15:0] snap_block_count;
  logic        snap_ack_toggle;
  logic        snap_refused;
  logic        snap_frame_drop;
  logic        snap_overflow;

  logic        pending;
  logic        ack_event;
  logic        status_idle;
  logic        idle_effective;
  logic        bist_busy;
  logic        bist_done;
  logic [17:0] bist_fail;
  logic        bist_pass;

  logic        rep_wr_valid_q;
  logic        start_seen;
  logic        start_last;
  logic        start_pulse;
  logic        ack_toggle;
  logic        refused_held;
  logic        frame_drop_pending;
  logic        overflow_pending;
  logic [15:0] scale_cycles_held;

  // Crossing resets
  // Each side of a crossing is cleared asynchronously by its own domain's
  // reset only. The other domain's reset reaches it through a two-flop
  // synchroniser and clears it at an edge of its own clock, so that no reader
  // of a crossing output sees it change between edges. Every pointer or
  // toggle that a reset changes reaches the other side through three flops,
  // so the clear there is in effect, and its outputs masked, before the
  // change can be read.

  // Flag the clk domain in reset on hclk edges (STATUS.CLK_RESET)
  sync_bit u_sync_clk_running (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rst_n),
    .q     (clk_running)
  );

  assign clk_down = ~clk_running;

  // Flag the hclk domain in reset on clk edges
  sync_bit u_sync_hclk_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (hclk_running)
  );

  assign hclk_down = ~hclk_running;

  // Decode the address phase, or one held from the wake-up below
  assign transfer       = ahb_sel & ahb_trans[1] & ahb_ready;
  assign request        = transfer | replay_due;
  assign request_addr   = replay_due ? missed_addr : ahb_addr[15:2];
  assign request_write  = replay_due ? missed_write : ahb_write;
  assign request_size   = replay_due ? missed_size : ahb_size;
  assign size_ok        = (request_size == 3'd2);
  assign address_index  = request_addr[5:2];
  assign register_space = (request_addr[15:6] == '0) && (address_index <= REG_BLOCK_COUNT);
  assign replica_space  = (request_addr[15:14] == 2'b01);
  assign needs_check    = (address_index == REG_CTRL) || (address_index == REG_MBIST);
  assign replica_refuse = size_ok & replica_space & request_write & ~idle_effective;
  assign address_error  = ~size_ok
                        | ~(register_space | replica_space)
                        | (replica_space & ~request_write)
                        | replica_refuse;

  // Decide the checked writes in their wait cycle
  // After a reset a checked write waits in its wait state until status has
  // crossed, so that it is never decided on the snapshot that the reset left.
  assign decide        = status_seen | clk_down;
  assign check_ctrl    = (phase == PHASE_CHECK) && (data_index == REG_CTRL) && decide;
  assign check_mbist   = (phase == PHASE_CHECK) && (data_index == REG_MBIST) && decide;
  // Refuse ENABLE without REP_VALID in the same write, and either bit while MBIST
  // runs, because MBIST leaves the replicas undefined
  assign enable_refuse = check_ctrl
                       & ((ahb_wdata[0] & (clk_down | ~ahb_wdata[1]))
                         | ((ahb_wdata[0] | ahb_wdata[1]) & bist_busy));
  assign ctrl_update   = check_ctrl & ~enable_refuse;
  assign start_request = check_mbist & ahb_wdata[0];
  assign start_accept  = start_request & idle_effective;
  assign start_refuse  = start_request & ~idle_effective;

  assign register_write = (phase == PHASE_WRITE) && ready;
  assign push           = (phase == PHASE_REPLICA) && ready;

  // Hold transfers until status has arrived after a reset
  // Without it, the first read after a reset would show a running MBIST as
  // idle. While the clk domain is in reset, status is not waited for, and an
  // ERROR response is never stretched. The flag and its clear are timed on
  // hclk so that a clk reset cannot glitch the ready output.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_seen <= 1'b0;
    end else if (clk_down) begin
      status_seen <= 1'b0;
    end else if (status_valid) begin
      status_seen <= 1'b1;
    end
  end

  assign ready = readyout_q & (status_seen | clk_down | resp_q);

  // Hold an address phase taken while the slave leaves reset
  // The ready output is high in reset, as AMBA AHB-Lite asks, so the bus can
  // complete an address phase while the reset synchroniser still holds this
  // logic. Flops without a reset keep it, and the output stays low until the
  // data phase logic takes it at its first ready edge. An address phase at
  // the first edge of a reset was cut off by it and is ignored.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  // Keep an address phase taken during an IDLE data phase that waits for status
  // After either reset the slave completes IDLE data phases with zero wait
  // states, as the AMBA AHB protocol asks, and holds a transfer taken
  // meanwhile like one taken while it leaves reset. In reset the data phase
  // reads as IDLE too, so the term waits for awake, or a transfer cut off by
  // the reset's first edge would be kept.
  assign missed = transfer & ~ready & (waking | (awake & data_idle));

  always_ff @(posedge hclk) begin
    waking    <= ~awake;
    missed_q  <= missed;
    missed_qq <= missed_q & ~awake;
    if (missed) begin
      missed_addr  <= ahb_addr[15:2];
      missed_write <= ahb_write;
      missed_size  <= ahb_size;
    end
  end

  assign replay_due = missed_q | (missed_qq & ~awake) | replay_pending;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      replay_pending <= 1'b0;
    end else begin
      replay_pending <= replay_due & ~ready;
    end
  end

  // Run the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase      <= PHASE_IDLE;
      readyout_q <= 1'b0;
      resp_q     <= 1'b0;
      data_idle  <= 1'b1;
      data_index <= '0;
      data_scale <= '0;
      data_bin   <= '0;
    end else if (ready) begin
      data_idle <= ~request;
      if (request) begin
        data_index <= address_index;
        data_scale <= request_addr[13:11];
        data_bin   <= request_addr[10:2];
        if (address_error) begin
          phase      <= PHASE_ERROR;
          readyout_q <= 1'b0;
          resp_q     <= 1'b1;
        end else if (!request_write) begin
          phase      <= PHASE_READ;
          readyout_q <= 1'b1;
          resp_q     <= 1'b0;
        end else if (replica_space) begin
          phase      <= PHASE_REPLICA;
          readyout_q <= push ? ~fifo_last_space : ~fifo_full;
          resp_q     <= 1'b0;
        end else if (needs_check) begin
          phase      <= PHASE_CHECK;
          readyout_q <= 1'b0;
          resp_q     <= 1'b0;
        end else begin
          phase      <= PHASE_WRITE;
          readyout_q <= 1'b1;
          resp_q     <= 1'b0;
        end
      end else begin
        phase      <= PHASE_IDLE;
        readyout_q <= 1'b1;
        resp_q     <= 1'b0;
      end
    end else if (!readyout_q) begin
      case (phase)
        PHASE_CHECK: begin
          if (enable_refuse || start_refuse) begin
            phase  <= PHASE_ERROR;
            resp_q <= 1'b1;
          end else if (decide) begin
            phase      <= PHASE_DONE;
            readyout_q <= 1'b1;
          end
        end
        PHASE_ERROR: begin
          phase      <= PHASE_ERROR_LAST;
          readyout_q <= 1'b1;
        end
        PHASE_REPLICA: begin
          readyout_q <= ~fifo_full;
        end
        default: begin
          phase      <= PHASE_IDLE;
          readyout_q <= 1'b1;
          resp_q     <= 1'b0;
        end
      endcase
    end
  end

  assign ahb_readyout = (ready | ~awake | data_idle) & ~replay_due;
  assign ahb_resp     = resp_q;

  // Plain registers
  assign config_write = register_write & ((data_index == REG_THRESH) | (data_index == REG_WINDOW));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      threshold <= THRESH_RESET;
      window    <= WINDOW_RESET;
    end else if (register_write) begin
      if (data_index == REG_THRESH) begin
        threshold <= ahb_wdata[15:0];
      end
      if (data_index == REG_WINDOW) begin
        window <= ahb_wdata[8:0];
      end
    end
  end

  // Collect error flags, a new event wins over a clear
  assign err_set = {
    status_valid & snap_overflow,
    enable_refuse,
    status_valid & snap_frame_drop,
    start_refuse | (ack_event & snap_refused),
    ready & request & replica_refuse
  };

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      err <= '0;
    end else if (register_write && data_index == REG_ERR) begin
      err <= (err & ~ahb_wdata[4:0]) | err_set;
    end else begin
      err <= err | err_set;
    end
  end

  // Control bits, cleared by either reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable    <= 1'b0;
      rep_valid <= 1'b0;
    end else if (clk_down) begin
      enable    <= 1'b0;
      rep_valid <= 1'b0;
    end else if (ctrl_update) begin
      enable    <= ahb_wdata[0];
      rep_valid <= ahb_wdata[1];
    end else if (start_accept) begin
      rep_valid <= 1'b0;
    end
  end

  // Distrust the idle flag until two snapshots after the enable falls
  // A snapshot already in flight can predate the clk side seeing the
  // enable, and the next one may still miss a block start in progress. The
  // count starts again where the fall leaves for clk (enable_sent below).
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fresh <= 2'd2;
    end else if (clk_down) begin
      fresh <= 2'd2;
    end else if ((ctrl_update && enable && !ahb_wdata[0]) || (enable_sent && !enable)) begin
      fresh <= 2'd2;
    end else if (status_valid && fresh != 2'd0) begin
      fresh <= fresh - 2'd1;
    end
  end

  // Send the MBIST start as a toggle
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      start_toggle <= 1'b0;
      ack_seen     <= 1'b0;
    end else if (clk_down) begin
      start_toggle <= 1'b0;
      ack_seen     <= 1'b0;
    end else begin
      ack_seen <= snap_ack_toggle;
      if (start_accept) begin
        start_toggle <= ~start_toggle;
      end
    end
  end

  assign pending   = start_toggle ^ snap_ack_toggle;
  assign ack_event = snap_ack_toggle ^ ack_seen;

  // Let a checked write reach clk only at the edge that completes it
  // A CTRL or MBIST write changes the enable and the start toggle at the edge
  // that decides it and completes at the next edge. The clk domain reads
  // copies taken at that next edge, so a write whose data phase hresetn cuts
  // never reaches it. The copies are cleared with the originals, at the same
  // edge when the clk domain enters reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable_sent <= 1'b0;
      start_sent  <= 1'b0;
    end else begin
      enable_sent <= enable & ~clk_down;
      start_sent  <= start_toggle & ~clk_down;
    end
  end

  // Present status, holding an accepted start as busy until it is answered
  // While CLK_RESET reads 1 status reads as the reset leaves it, also in the
  // cycle before the flags above are cleared.
  assign status_idle    = snap_idle & (fresh == 2'd0) & ~clk_down;
  assign bist_busy      = (pending | snap_busy) & ~clk_down;
  assign bist_done      = ~pending & snap_done & ~clk_down;
  assign bist_fail      = (pending | clk_down) ? '0 : snap_fail;
  assign bist_pass      = bist_done & ~(|bist_fail);
  assign idle_effective = status_idle & ~enable & ~bist_busy & ~clk_down;

  // Read the addressed register
  always_comb begin
    ahb_rdata = '0;
    if (phase == PHASE_READ) begin
      case (data_index)
        REG_CTRL:         ahb_rdata = {30'd0, rep_valid, enable};
        REG_STATUS:       ahb_rdata = {29'd0, clk_down, status_idle, snap_active & ~clk_down};
        REG_ERR:          ahb_rdata = {27'd0, err};
        REG_THRESH:       ahb_rdata = {16'd0, threshold};
        REG_WINDOW:       ahb_rdata = {23'd0, window};
        REG_MBIST:        ahb_rdata = {29'd0, bist_pass, bist_done, bist_busy};
        REG_MBIST_FAIL:   ahb_rdata = {14'd0, bist_fail};
        REG_SCALE_CYCLES: ahb_rdata = clk_down ? '0 : {16'd0, snap_scale_cycles};
        REG_BLOCK_COUNT:  ahb_rdata = clk_down ? '0 : {16'd0, snap_block_count};
        default:          ahb_rdata = '0;
      endcase
    end
  end

  // Carry threshold and window to clk
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_dirty <= 1'b1;
    end else if (clk_down) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= (config_dirty & ~config_ready) | config_write;
    end
  end

  handshake_sync #(
    .WIDTH       (25),
    .RESET_VALUE ({THRESH_RESET, WINDOW_RESET})
  ) u_config_sync (
    .source_clk   (hclk),
    .source_clear (clk_down),
    .source_send  (config_dirty),
    .source_data  ({threshold, window}),
    .source_ready (config_ready),
    .dest_clk     (clk),
    .dest_rst_n   (rst_n),
    .dest_clear   (hclk_down),
    .dest_data    ({cfg_threshold, cfg_window}),
    .dest_valid   (config_taken)
  );

  // Carry the enable to clk
  // A level: a change that a reset makes crosses like any other.
  sync_bit u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_sent),
    .q     (cfg_enable)
  );

  // Replica write FIFO
  // Its write side is cleared while hresetn is low or the clk domain is in
  // reset, at hclk edges.
  assign fifo_write_clear = ~hresetn | clk_down;

  async_fifo #(
    .WIDTH (44)
  ) u_replica_fifo (
    .write_clk        (hclk),
    .write_rst_n      (hresetn),
    .write_clear      (fifo_write_clear),
    .write_en         (push),
    .write_data       ({data_scale, data_bin, ahb_wdata}),
    .write_full       (fifo_full),
    .write_last_space (fifo_last_space),
    .read_clk         (clk),
    .read_rst_n       (rst_n),
    .read_clear       (hclk_down),
    .read_en          (~fifo_empty),
    .read_data        (fifo_read_data),
    .read_empty       (fifo_empty)
  );

  // Hand one replica word a cycle to the banks
  // The valid output is masked while the hclk domain is in reset, from the
  // edge that raises the clear: a word read from a pointer that the reset
  // changed never reaches the banks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_wr_valid_q <= 1'b0;
      rep_wr_scale   <= '0;
      rep_wr_bin     <= '0;
      rep_wr_data    <= '0;
    end else if (hclk_down) begin
      rep_wr_valid_q <= 1'b0;
    end else begin
      rep_wr_valid_q <= ~fifo_empty;
      if (!fifo_empty) begin
        rep_wr_scale <= fifo_read_data[43:41];
        rep_wr_bin   <= fifo_read_data[40:32];
        rep_wr_data  <= fifo_read_data[31:0];
      end
    end
  end

  assign rep_wr_valid   = rep_wr_valid_q & ~hclk_down;
  assign rep_fifo_empty = fifo_empty & ~rep_wr_valid_q;

  // Turn the start toggle into a pulse
  // A toggle that arrives while the hclk domain is in reset is swallowed, and
  // the pulse is masked from the edge that raises the clear.
  sync_bit #(
    .STAGES (3)
  ) u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_sent),
    .q     (start_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last  <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_last  <= start_seen;
      start_pulse <= (start_seen ^ start_last) & ~hclk_down;
    end
  end

  assign mbist_start = start_pulse & ~hclk_down;

  // Keep clk-side events until a snapshot takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle         <= 1'b0;
      refused_held       <= 1'b0;
      frame_drop_pending <= 1'b0;
      overflow_pending   <= 1'b0;
    end else if (hclk_down) begin
      ack_toggle         <= 1'b0;
      refused_held       <= 1'b0;
      frame_drop_pending <= 1'b0;
      overflow_pending   <= 1'b0;
    end else begin
      if (mbist_ack) begin
        ack_toggle   <= ~ack_toggle;
        refused_held <= mbist_refused;
      end
      frame_drop_pending <= (frame_drop_pending | frame_drop) & ~status_ready;
      overflow_pending   <= (overflow_pending | cand_overflow) & ~status_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_cycles_held <= '0;
    end else if (stat_valid) begin
      scale_cycles_held <= scale_cycles;
    end
  end

  // Carry status to hclk as repeated snapshots
  assign status_source = {
    mbist_busy,
    mbist_done,
    mbist_fail,
    det_active,
    det_idle,
    scale_cycles_held,
    block_count,
    ack_toggle,
    refused_held,
    frame_drop_pending | frame_drop,
    overflow_pending | cand_overflow
  };

  handshake_sync #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_sync (
    .source_clk   (clk),
    .source_clear (hclk_down),
    .source_send  (1'b1),
    .source_data  (status_source),
    .source_ready (status_ready),
    .dest_clk     (hclk),
    .dest_rst_n   (hresetn),
    .dest_clear   (clk_down),
    .dest_data    (status_dest),
    .dest_valid   (status_valid)
  );

  assign {
    snap_busy,
    snap_done,
    snap_fail,
    snap_active,
    snap_idle,
    snap_scale_cycles,
    snap_block_count,
    snap_ack_toggle,
    snap_refused,
    snap_frame_drop,
    snap_overflow
  } = status_dest;

endmodule
