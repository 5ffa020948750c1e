// Fraction divider

module frac_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] numerator,
  input  logic [16:0] denominator,
  output logic [7:0]  quotient,
  output logic        done
);

  // Form floor(numerator * 128 / denominator) one bit a cycle from the 128
  // weight down. Callers keep numerator <= denominator, so the quotient never
  // exceeds 128 and the remainder fits in 18 bits. Other operands, including a
  // zero denominator, give a meaningless quotient that callers discard.
  logic [17:0] remainder;
  logic [16:0] divisor;
  logic [2:0]  bit_count;
  logic        busy;
  logic [16:0] difference;
  logic        fits;
  logic [16:0] reduced;

  // Subtract in 17 bits, because a fitting difference is below the divisor
  assign fits = remainder >= {1'b0, divisor};
  assign difference = remainder[16:0] - divisor;
  assign reduced = fits ? difference : remainder[16:0];

  // Shift in one quotient bit a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      bit_count <= '0;
      busy <= 1'b0;
      quotient <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && bit_count == 3'd0;
      if (start) begin
        remainder <= {2'b00, numerator};
        divisor <= denominator;
        bit_count <= 3'd7;
        busy <= 1'b1;
        quotient <= '0;
      end else if (busy) begin
        remainder <= {reduced, 1'b0};
        quotient <= {quotient[6:0], fits};
        bit_count <= bit_count - 3'd1;
        if (bit_count == 3'd0) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
