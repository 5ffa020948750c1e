// Replica broadcast
module rep_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_start,
  input  logic [2:0]  scale,
  output logic [3:0]  rd_bank,
  output logic        rd_lane,
  output logic [8:0]  rd_addr,
  input  logic        xbar_valid,
  input  logic [31:0] xbar_data,
  output logic        rep_valid,
  output logic [31:0] rep_data
);

  // Read bins 0 to 511 of the scale, starting on the edge that samples ctl_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bank <= 4'd0;
      rd_lane <= 1'b0;
      rd_addr <= 9'd0;
    end else if (ctl_start) begin
      rd_bank <= 4'd1 << scale[2:1];
      rd_lane <= scale[0];
      rd_addr <= 9'd0;
    end else if (rd_bank != 4'd0) begin
      rd_addr <= rd_addr + 9'd1;
      if (rd_addr == 9'd511) begin
        rd_bank <= 4'd0;
      end
    end
  end

  // Drive the slices straight from the crossbar register
  assign rep_valid = xbar_valid;
  assign rep_data = xbar_data;

  // Check the top's share of the latency, the bank output and crossbar registers
  // A read sampled by the macro at edge t is at the slice pins at edge t+3. The check
  // is skipped while any of those edges saw the reset, because the reset clears the
  // pipeline in between.
  replica_latency: assert property (@(posedge clk) !rst_n || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3) || (rep_valid == $past(rd_bank != 4'd0, 3)));

  // Check replica bin 0 at the slice pins four edges after ctl_start
  replica_first_bin: assert property (@(posedge clk) !rst_n || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3) || !$past(rst_n, 4) || !$past(ctl_start, 4) || rep_valid);

endmodule
