// Spectrum link receiver
module spec_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spec_valid,
  input  logic         spec_last,
  input  logic [127:0] spec_data,
  output logic         spec_ready,
  output logic         spw_valid,
  output logic [8:0]   spw_addr,
  output logic [127:0] spw_data,
  input  logic         enable,
  input  logic         mbist_busy,
  input  logic         mbist_start,
  input  logic         block_start,
  input  logic         store_release,
  output logic         block_pending,
  output logic         rx_quiet,
  output logic         frame_drop,
  output logic [7:0]   hdr_dropped
);

  typedef enum logic [1:0] {
    RX_IDLE    = 2'd0,
    RX_RECV    = 2'd1,
    RX_DISCARD = 2'd2
  } rx_state_t;

  rx_state_t  state;
  rx_state_t  state_next;
  logic [8:0] beat_count;
  logic [8:0] beat_count_next;
  logic       stores_full;
  logic       stores_full_next;
  logic       pending_next;
  logic       ready_next;
  logic       take;
  logic       write_beat;
  logic       final_slot;
  logic       good_block;
  logic       drop_block;
  logic [7:0] drop_count;
  logic [7:0] pending_drops;

  assign take = spec_valid && spec_ready;
  assign final_slot = beat_count == 9'd511;
  assign write_beat = take && (state != RX_DISCARD);

  // Frame the block on spec_last
  always_comb begin
    state_next = state;
    beat_count_next = beat_count;
    good_block = 1'b0;
    drop_block = 1'b0;
    if (take) begin
      if (state == RX_DISCARD) begin
        if (spec_last) begin
          state_next = RX_IDLE;
        end
      end else if (spec_last) begin
        state_next = RX_IDLE;
        beat_count_next = 9'd0;
        good_block = final_slot;
        drop_block = !final_slot;
      end else if (final_slot) begin
        state_next = RX_DISCARD;
        beat_count_next = 9'd0;
        drop_block = 1'b1;
      end else begin
        state_next = RX_RECV;
        beat_count_next = beat_count + 9'd1;
      end
    end
  end

  // Hold the stores from a good block until its last multiply phase
  assign stores_full_next = good_block || (stores_full && !store_release);
  assign pending_next = good_block || (block_pending && !block_start);

  // Keep the link open through a started block, and open it for a new one only
  // with the stores free and the detector enabled
  always_comb begin
    ready_next = 1'b0;
    if (!mbist_busy && !mbist_start) begin
      if (state_next != RX_IDLE) begin
        ready_next = 1'b1;
      end else begin
        ready_next = enable && !stores_full_next;
      end
    end
  end

  // Report quiet from the next state
  // The registered idle flag then never allows an MBIST start on the edge that takes a first beat.
  assign rx_quiet = (state_next == RX_IDLE) && !stores_full_next && !ready_next;

  // Update frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RX_IDLE;
      beat_count <= 9'd0;
      stores_full <= 1'b0;
      block_pending <= 1'b0;
      spec_ready <= 1'b0;
    end else begin
      state <= state_next;
      beat_count <= beat_count_next;
      stores_full <= stores_full_next;
      block_pending <= pending_next;
      spec_ready <= ready_next;
    end
  end

  // Split the beat into the four slice write streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spw_valid <= 1'b0;
      spw_addr <= 9'd0;
      spw_data <= 128'd0;
    end else begin
      spw_valid <= write_beat;
      spw_addr <= beat_count;
      spw_data <= spec_data;
    end
  end

  // Count dropped blocks in link order, so each header counts those since the previous good block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 8'd0;
      pending_drops <= 8'd0;
      frame_drop <= 1'b0;
    end else begin
      frame_drop <= drop_block;
      if (good_block) begin
        pending_drops <= drop_count;
        drop_count <= 8'd0;
      end else if (drop_block && (drop_count != 8'hFF)) begin
        drop_count <= drop_count + 8'd1;
      end
    end
  end

  // Hand the count to the block when it starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_dropped <= 8'd0;
    end else if (block_start) begin
      hdr_dropped <= pending_drops;
    end
  end

endmodule
