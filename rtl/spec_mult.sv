// Conjugate product of spectrum and replica
module spec_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] spectrum,
  input  logic [31:0] replica,
  output logic        product_valid,
  output logic [31:0] product
);

  logic [2:0]         stage_valid;
  logic               datapath_enable;
  logic               gated_clk;
  logic signed [15:0] spec_real;
  logic signed [15:0] spec_imag;
  logic signed [15:0] rep_real;
  logic signed [15:0] rep_imag;
  logic signed [15:0] spec_real_q;
  logic signed [15:0] spec_imag_q;
  logic signed [15:0] rep_real_q;
  logic signed [16:0] spec_sum;
  logic signed [16:0] rep_sum;
  logic signed [16:0] rep_diff;
  logic signed [24:0] common_high;
  logic signed [23:0] common_low;
  logic signed [24:0] real_high;
  logic signed [23:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [23:0] imag_low;
  logic signed [17:0] real_rounded;
  logic signed [17:0] imag_rounded;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Track the replica beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      product_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], valid};
      product_valid <= stage_valid[2];
    end
  end

  // Clock the datapath only while a burst passes
  assign datapath_enable = valid | (|stage_valid);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Capture the operands with the pre-adds of a three-multiplier product
  // The real part is rr*(sr+si) - si*(rr-ri) and the imaginary part
  // rr*(sr+si) - sr*(rr+ri). Both are exact, so rounding is unchanged.
  assign spec_real = spectrum[15:0];
  assign spec_imag = spectrum[31:16];
  assign rep_real = replica[15:0];
  assign rep_imag = replica[31:16];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_real_q <= '0;
      spec_imag_q <= '0;
      rep_real_q <= '0;
      spec_sum <= '0;
      rep_sum <= '0;
      rep_diff <= '0;
    end else begin
      spec_real_q <= spec_real;
      spec_imag_q <= spec_imag;
      rep_real_q <= rep_real;
      spec_sum <= spec_real + spec_imag;
      rep_sum <= rep_real + rep_imag;
      rep_diff <= rep_real - rep_imag;
    end
  end

  // Multiply by the upper and lower bytes of the 17-bit operand
  // A full 16 x 17 product does not fit one cycle at the slow corner, so the
  // two partial products are registered and added in the next stage.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      common_high <= '0;
      common_low <= '0;
      real_high <= '0;
      real_low <= '0;
      imag_high <= '0;
      imag_low <= '0;
    end else begin
      common_high <= rep_real_q * signed'(spec_sum[16:8]);
      common_low <= rep_real_q * signed'({1'b0, spec_sum[7:0]});
      real_high <= spec_imag_q * signed'(rep_diff[16:8]);
      real_low <= spec_imag_q * signed'({1'b0, rep_diff[7:0]});
      imag_high <= spec_real_q * signed'(rep_sum[16:8]);
      imag_low <= spec_real_q * signed'({1'b0, rep_sum[7:0]});
    end
  end

  // Add and round to 15 fraction bits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_rounded <= '0;
      imag_rounded <= '0;
    end else begin
      real_rounded <= 18'(((33'(common_high) <<< 8) + 33'(common_low)
                           - (33'(real_high) <<< 8) - 33'(real_low) + 33'sd16384) >>> 15);
      imag_rounded <= 18'(((33'(common_high) <<< 8) + 33'(common_low)
                           - (33'(imag_high) <<< 8) - 33'(imag_low) + 33'sd16384) >>> 15);
    end
  end

  // Saturate
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {saturate(imag_rounded), saturate(real_rounded)};
    end
  end

endmodule
