// Held-data handshake crossing
// The source side has no reset of its own domain: its request flop is
// cleared at a source clock edge by source_clear, and the held word changes
// only with the request, so that a reset of the source domain never changes
// a word that the destination may be taking. The destination side is cleared
// asynchronously by its own reset and at a destination clock edge by
// dest_clear, which swallows any request that arrives meanwhile.
module handshake_sync #(
  parameter int               WIDTH          = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE    = '0,
  parameter int               REQUEST_STAGES = 3
) (
  input  logic             source_clk,
  input  logic             source_clear,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_clear,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_valid
);

  logic [WIDTH-1:0] hold;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;

  // Load the hold register and flip the request
  assign source_ready = (request == acknowledge_seen);

  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request <= 1'b0;
    end else if (source_send && source_ready) begin
      request <= ~request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_send && source_ready && !source_clear) begin
      hold <= source_data;
    end
  end

  sync_bit #(
    .STAGES (REQUEST_STAGES)
  ) u_sync_request (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Take the held word and answer
  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      dest_data   <= RESET_VALUE;
      dest_valid  <= 1'b0;
      acknowledge <= 1'b0;
    end else if (dest_clear) begin
      dest_data   <= RESET_VALUE;
      dest_valid  <= 1'b0;
      acknowledge <= request_seen;
    end else begin
      dest_valid  <= (request_seen != acknowledge);
      acknowledge <= request_seen;
      if (request_seen != acknowledge) begin
        dest_data <= hold;
      end
    end
  end

  // The acknowledge synchroniser has no reset: it follows the destination's
  // acknowledge, which either reset clears, within two source edges
  sync_bit u_sync_acknowledge (
    .clk   (source_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

endmodule
