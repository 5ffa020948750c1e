// Report link transmitter
module rpt_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [63:0] word_data,
  output logic        word_ready,
  output logic        rpt_valid,
  output logic        rpt_last,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        out_free;
  logic        word_take;

  // Take a word whenever the skid register is empty, so word_ready is a flop
  assign word_ready = !skid_valid;
  assign word_take = word_valid && !skid_valid;
  assign out_free = !rpt_valid || rpt_ready;

  // Load the output register, from the skid register first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      rpt_data <= 64'd0;
    end else if (out_free) begin
      if (skid_valid) begin
        rpt_valid <= 1'b1;
        rpt_last <= skid_last;
        rpt_data <= skid_data;
      end else begin
        rpt_valid <= word_take;
        rpt_last <= word_last;
        rpt_data <= word_data;
      end
    end
  end

  // Park a word that arrives while the output is stalled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= 64'd0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (word_take) begin
      skid_valid <= 1'b1;
      skid_last <= word_last;
      skid_data <= word_data;
    end
  end

endmodule
