// Block and scale scheduler
module top_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_threshold,
  input  logic [8:0]  cfg_window,
  input  logic        rep_fifo_empty,
  input  logic        mbist_busy,
  input  logic        block_pending,
  input  logic        rx_quiet,
  output logic        block_start,
  output logic        store_release,
  output logic        list_clear,
  output logic [15:0] threshold,
  output logic [8:0]  window,
  output logic        ctl_start,
  output logic [2:0]  scale,
  input  logic [3:0]  ctl_busy,
  input  logic        res_seen,
  input  logic        accum_busy,
  output logic        refine_start,
  input  logic        refine_done,
  output logic        det_active,
  output logic        det_idle,
  output logic [15:0] scale_cycles,
  output logic        stat_valid,
  output logic [15:0] block_count
);

  // The last replica beat of a scale is at the slice pins when the scale timer reads 516.
  // The stores are released four cycles later, so that the first spectrum write of the
  // next block reaches a slice after its last multiply-phase read.
  localparam logic [15:0] RELEASE_COUNT = 16'd520;

  typedef enum logic [2:0] {
    SEQ_IDLE   = 3'd0,
    SEQ_ISSUE  = 3'd1,
    SEQ_RUN    = 3'd2,
    SEQ_DRAIN  = 3'd3,
    SEQ_REFINE = 3'd4
  } seq_state_t;

  seq_state_t  state;
  seq_state_t  state_next;
  logic        busy_any;
  logic        busy_seen;
  logic        release_pending;
  logic [15:0] scale_timer;
  logic        issue;
  logic        scale_end;
  logic        drain_end;
  logic        block_end;
  logic        release_due;

  // Start a received block once the list, the surface and the replica path are free
  assign block_start = (state == SEQ_IDLE) && block_pending && rep_fifo_empty && !mbist_busy;

  assign issue = (state == SEQ_ISSUE) && !busy_any;
  assign scale_end = (state == SEQ_RUN) && busy_seen && !busy_any;
  assign drain_end = (state == SEQ_DRAIN) && !accum_busy;
  assign block_end = (state == SEQ_REFINE) && refine_done;

  // Step through the eight scales
  always_comb begin
    state_next = state;
    if (block_start) begin
      state_next = SEQ_ISSUE;
    end
    if (issue) begin
      state_next = SEQ_RUN;
    end
    if (scale_end && (scale == 3'd7)) begin
      state_next = SEQ_DRAIN;
    end
    if (scale_end && (scale != 3'd7)) begin
      state_next = SEQ_ISSUE;
    end
    if (drain_end) begin
      state_next = SEQ_REFINE;
    end
    if (block_end) begin
      state_next = SEQ_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      scale <= 3'd0;
    end else begin
      state <= state_next;
      if (block_start) begin
        scale <= 3'd0;
      end else if (scale_end && (scale != 3'd7)) begin
        scale <= scale + 3'd1;
      end
    end
  end

  // Register the slice busy flags at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_any <= 1'b0;
    end else begin
      busy_any <= |ctl_busy;
    end
  end

  // End a scale only after its busy flags have been seen high and then low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else if (issue) begin
      busy_seen <= 1'b0;
    end else if (busy_any) begin
      busy_seen <= 1'b1;
    end
  end

  // Latch the block settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'd0;
      window <= 9'd0;
    end else if (block_start) begin
      threshold <= cfg_threshold;
      window <= cfg_window;
    end
  end

  // Release the stores once per block, after the last scale's replica stream
  assign release_due = release_pending && (scale == 3'd7) && (state != SEQ_ISSUE) && (scale_timer >= RELEASE_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else if (block_start) begin
      release_pending <= 1'b1;
    end else if (release_due) begin
      release_pending <= 1'b0;
    end
  end

  // Drive the one-cycle pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_start <= 1'b0;
      list_clear <= 1'b0;
      store_release <= 1'b0;
      refine_start <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      ctl_start <= issue;
      list_clear <= block_start;
      store_release <= release_due;
      refine_start <= drain_end;
      stat_valid <= block_end;
    end
  end

  // Time each scale from its ctl_start edge, which counts as one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_timer <= 16'd0;
    end else if (issue) begin
      scale_timer <= 16'd0;
    end else if (scale_timer != 16'hFFFF) begin
      scale_timer <= scale_timer + 16'd1;
    end
  end

  // Keep the longest scale of the block, up to its last result beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_cycles <= 16'd0;
    end else if (block_start) begin
      scale_cycles <= 16'd0;
    end else if (res_seen && (scale_timer > scale_cycles)) begin
      scale_cycles <= scale_timer;
    end
  end

  // Count processed blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 16'd0;
    end else if (block_end) begin
      block_count <= block_count + 16'd1;
    end
  end

  // Derive the status flags from the next state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_active <= 1'b0;
      det_idle <= 1'b0;
    end else begin
      det_active <= state_next != SEQ_IDLE;
      det_idle <= (state_next == SEQ_IDLE) && !cfg_enable && rx_quiet;
    end
  end

endmodule
