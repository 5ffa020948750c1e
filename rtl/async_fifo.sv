// Asynchronous FIFO, eight words
// The write side is cleared at write clock edges only (write_clear), so that
// the slot a push writes is always the one its pointer named before the edge.
// The storage has no reset: a slot is read only after a push has written it.
// The read side is cleared asynchronously by its own reset and at read clock
// edges by read_clear. The write pointer reaches the read side through three
// flops, so a read_clear that a write-side reset raises through a two-flop
// synchroniser takes effect before any pointer change that the same reset
// makes can be read.
module async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_last_space,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [WIDTH-1:0] storage [8];
  logic [3:0]       write_binary;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_binary;
  logic [3:0]       read_binary_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_seen;
  logic [3:0]       write_gray_seen;
  logic [3:0]       full_pattern;

  // Write side
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_en) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_en && !write_clear) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // Synchronise the read pointer
  for (genvar i = 0; i < 4; i++) begin : g_read_pointer
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  // Flag full, and one space left for the next push
  assign full_pattern     = {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_full       = (write_gray == full_pattern);
  assign write_last_space = ((write_binary_next ^ (write_binary_next >> 1)) == full_pattern);

  // Read side
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_en) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  assign read_empty = (read_gray == write_gray_seen);
  assign read_data  = storage[read_binary[2:0]];

endmodule
