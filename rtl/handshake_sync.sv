// Held-data handshake crossing
module handshake_sync #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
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

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      hold    <= RESET_VALUE;
      request <= 1'b0;
    end else if (source_send && source_ready) begin
      hold    <= source_data;
      request <= ~request;
    end
  end

  sync_bit u_sync_request (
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
    end else begin
      dest_valid  <= (request_seen != acknowledge);
      acknowledge <= request_seen;
      if (request_seen != acknowledge) begin
        dest_data <= hold;
      end
    end
  end

  sync_bit u_sync_acknowledge (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

endmodule
