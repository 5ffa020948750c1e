// Magnitude and result register
module mag_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        last,
  input  logic [31:0] data,
  output logic        res_valid,
  output logic        res_last,
  output logic [47:0] res_data
);

  localparam int DIGITS = 8;
  localparam int DEPTH = DIGITS + 1;

  logic [DEPTH-1:0]       valid_line;
  logic [DEPTH-1:0]       last_line;
  logic [DEPTH-1:0][31:0] sample_line;
  logic                   datapath_enable;
  logic                   gated_clk;
  logic signed [15:0]     sample_real;
  logic signed [15:0]     sample_imag;
  logic [30:0]            square_real;
  logic [30:0]            square_imag;
  logic [31:0]            radicand;

  // Track the samples
  // Stage 0 squares, stage 1 sums, stages 2 to 8 find the root two bits at a
  // time from the top and the result register finds the last two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      last_line <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], valid};
      last_line <= {last_line[DEPTH-2:0], valid && last};
      res_valid <= valid_line[DEPTH-1];
      res_last <= last_line[DEPTH-1];
    end
  end

  // Clock the datapath only while the readout passes
  assign datapath_enable = valid | (|valid_line);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Delay the sample beside the root
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_line <= '0;
    end else begin
      sample_line <= {sample_line[DEPTH-2:0], data};
    end
  end

  // Square
  assign sample_real = data[15:0];
  assign sample_imag = data[31:16];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_real <= '0;
      square_imag <= '0;
    end else begin
      square_real <= sample_real * sample_real;
      square_imag <= sample_imag * sample_imag;
    end
  end

  // Sum the squares
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand <= '0;
    end else begin
      radicand <= {1'b0, square_real} + {1'b0, square_imag};
    end
  end

  // Find two root bits a stage
  // For partial root r the next digit d is the largest with d*(8r + d) at most
  // the partial remainder, so the three trials 8r + 1, 16r + 4 and 24r + 9 are
  // subtracted side by side. After n digits the remainder is at most twice the
  // root, so it fits in 2n + 1 bits.
  for (genvar n = 1; n < DIGITS; n++) begin : g_step
    localparam int PARTIAL = 2 * n + 3;
    localparam int REST = 32 - 4 * n;

    logic [2*n-2:0]     remainder_in;
    logic [REST+3:0]    rest_in;
    logic [PARTIAL-1:0] partial;
    logic [PARTIAL-1:0] trial1;
    logic [PARTIAL-1:0] trial2;
    logic [PARTIAL-1:0] trial3_high;
    logic [PARTIAL-1:0] trial3_low;
    logic [PARTIAL:0]   difference1;
    logic [PARTIAL:0]   difference2;
    logic [PARTIAL:0]   difference3;
    logic [1:0]         digit;
    logic [2*n:0]       remainder_next;
    logic [2*n-1:0]     root_next;
    logic [2*n-1:0]     root;
    logic [2*n:0]       remainder;
    logic [REST-1:0]    rest;

    if (n == 1) begin : g_first
      assign remainder_in = '0;
      assign rest_in = radicand;
      assign trial1 = PARTIAL'(1);
      assign trial2 = PARTIAL'(4);
      assign trial3_high = PARTIAL'(9);
      assign trial3_low = '0;
      assign root_next = digit;
    end else begin : g_next
      logic [2*n-3:0] root_in;

      assign root_in = g_step[n-1].root;
      assign remainder_in = g_step[n-1].remainder;
      assign rest_in = g_step[n-1].rest;
      assign trial1 = PARTIAL'({root_in, 3'b001});
      assign trial2 = PARTIAL'({root_in, 4'b0100});
      assign trial3_high = PARTIAL'({root_in, 4'b1001});
      assign trial3_low = PARTIAL'({root_in, 3'b000});
      assign root_next = {root_in, digit};
    end

    assign partial = {remainder_in, rest_in[REST+3:REST]};
    assign difference1 = {1'b0, partial} - {1'b0, trial1};
    assign difference2 = {1'b0, partial} - {1'b0, trial2};
    assign difference3 = {1'b0, partial} - {1'b0, trial3_high} - {1'b0, trial3_low};

    always_comb begin
      if (!difference3[PARTIAL]) begin
        digit = 2'd3;
        remainder_next = difference3[2*n:0];
      end else if (!difference2[PARTIAL]) begin
        digit = 2'd2;
        remainder_next = difference2[2*n:0];
      end else if (!difference1[PARTIAL]) begin
        digit = 2'd1;
        remainder_next = difference1[2*n:0];
      end else begin
        digit = 2'd0;
        remainder_next = partial[2*n:0];
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        root <= '0;
        remainder <= '0;
        rest <= '0;
      end else begin
        root <= root_next;
        remainder <= remainder_next;
        rest <= rest_in[REST-1:0];
      end
    end
  end

  // Find the last digit into the result register
  logic [13:0] root_last_in;
  logic [18:0] partial_last;
  logic [19:0] trial3_last;
  logic [1:0]  digit_last;

  assign root_last_in = g_step[DIGITS-1].root;
  assign partial_last = {g_step[DIGITS-1].remainder, g_step[DIGITS-1].rest};

  assign trial3_last = {2'b00, root_last_in, 4'b1001} + {3'b000, root_last_in, 3'b000};

  always_comb begin
    if ({1'b0, partial_last} >= trial3_last) begin
      digit_last = 2'd3;
    end else if (partial_last >= 19'({root_last_in, 4'b0100})) begin
      digit_last = 2'd2;
    end else if (partial_last >= 19'({root_last_in, 3'b001})) begin
      digit_last = 2'd1;
    end else begin
      digit_last = 2'd0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= {root_last_in, digit_last, sample_line[DEPTH-1]};
    end
  end

endmodule
