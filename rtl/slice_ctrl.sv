// Slice sequencer
module slice_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       transform_done,
  input  logic       result_last,
  output logic       busy,
  output logic       spec_read,
  output logic [8:0] spec_addr,
  output logic       stage0_issue,
  output logic       transform_start,
  output logic       readout_start
);

  // Bin k is read from the store on the edge after tick k, so that it meets
  // replica bin k in the multiplier input register. Stage 0 butterfly k is
  // issued three ticks later, in time for its product.
  localparam logic [9:0] FIRST_ISSUE = 10'd3;
  localparam logic [9:0] LAST_ISSUE = 10'd514;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    TRANSFORM,
    READOUT
  } phase_t;

  phase_t     phase;
  logic [9:0] tick;

  // Step through the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      tick <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MULTIPLY;
            busy <= 1'b1;
            tick <= '0;
          end
        end
        MULTIPLY: begin
          tick <= tick + 10'd1;
          if (tick == LAST_ISSUE) begin
            phase <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (transform_done) begin
            phase <= READOUT;
          end
        end
        READOUT: begin
          if (result_last) begin
            phase <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Schedule the multiply phase and hand over to the engine
  // The transform starts on the last stage 0 issue, so stage 1 follows it
  // without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_read <= 1'b0;
      spec_addr <= '0;
      stage0_issue <= 1'b0;
      transform_start <= 1'b0;
      readout_start <= 1'b0;
    end else begin
      spec_read <= phase == MULTIPLY && !tick[9];
      spec_addr <= tick[8:0];
      stage0_issue <= phase == MULTIPLY && tick >= FIRST_ISSUE && tick <= LAST_ISSUE;
      transform_start <= phase == MULTIPLY && tick == LAST_ISSUE;
      readout_start <= phase == TRANSFORM && transform_done;
    end
  end

`ifndef SYNTHESIS
  // Judge the checks below only after a reset seen at a clock edge
  // The reset synchronizer starts at any value in a simulation. Where the
  // reset input is low from time zero and never falls, the synchronized reset
  // can read high at the first clock edge, and the checks would judge that
  // edge from the registers' starting values. Synthesis reads none of this.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  // Check that a scale starts only while idle
  start_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !start || phase == IDLE
  );

`endif

endmodule
