// Sorted candidate list

module cand_list #(
  parameter int CAND_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         list_clear,
  input  logic [8:0]   window,
  input  logic         cand_valid,
  input  logic [15:0]  cand_key,
  input  logic [2:0]   cand_scale,
  input  logic [8:0]   cand_delay,
  input  logic [127:0] cand_elem,
  input  logic [4:0]   entry_index,
  output logic [4:0]   list_count,
  output logic         list_overflow,
  output logic         overflow_pulse,
  output logic [15:0]  entry_key,
  output logic [2:0]   entry_scale,
  output logic [8:0]   entry_delay,
  output logic [127:0] entry_elem
);

  // Sort only key, delay and slot number, and keep scale and element values in
  // fixed slots, so that 30 bits per entry pass the shift multiplexers instead
  // of 156. One slot more than the depth leaves a free slot for every arrival.
  localparam int SLOTS = CAND_DEPTH + 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SORT_BITS = 25 + SLOT_BITS;
  localparam int DATA_BITS = 131;
  localparam int INDEX_BITS = $clog2(CAND_DEPTH);

  logic [SORT_BITS-1:0]  entry [CAND_DEPTH];
  logic [DATA_BITS-1:0]  slot_data [SLOTS];
  logic [SLOT_BITS-1:0]  entry_slot [CAND_DEPTH];
  logic [SLOT_BITS-1:0]  free_slot;
  logic [SLOTS-1:0]      used;
  logic [SORT_BITS-1:0]  incoming;
  logic [CAND_DEPTH-1:0] held;
  logic [CAND_DEPTH-1:0] stronger;
  logic [CAND_DEPTH-1:0] near;
  logic [CAND_DEPTH-1:0] removed_one;
  logic [CAND_DEPTH-1:0] removed_two;
  logic [CAND_DEPTH-1:0] load;
  logic [CAND_DEPTH-1:0] update;
  logic signed [10:0]    window_low;
  logic [9:0]            window_high;
  logic                  suppress;
  logic                  insert;
  logic                  full;
  logic                  overflow_event;

  // Mark held entries
  for (genvar i = 0; i < CAND_DEPTH; i++) begin : g_held
    assign held[i] = list_count > 5'(i);
    assign entry_slot[i] = entry[i][SLOT_BITS-1:0];
  end

  // Find the lowest slot that no held entry uses
  for (genvar s = 0; s < SLOTS; s++) begin : g_used
    logic [CAND_DEPTH-1:0] owner;

    for (genvar i = 0; i < CAND_DEPTH; i++) begin : g_owner
      assign owner[i] = held[i] && entry_slot[i] == SLOT_BITS'(s);
    end

    assign used[s] = |owner;
  end

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!used[s]) begin
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  assign incoming = {cand_key, cand_delay, free_slot};

  // Bound the window once for all entries
  assign window_low = $signed({2'b00, cand_delay}) - $signed({2'b00, window});
  assign window_high = {1'b0, cand_delay} + {1'b0, window};

  // Compare the new candidate with every entry
  // The parallel compare, thermometer code and per-entry load or shift follow
  // "High performance VLSI architecture for the modified SORT-N algorithm",
  // section III, in descending order with an equal key placed below.
  for (genvar i = 0; i < CAND_DEPTH; i++) begin : g_compare
    logic [15:0] key;
    logic [8:0]  delay;

    assign key = entry[i][SORT_BITS-1:SORT_BITS-16];
    assign delay = entry[i][SLOT_BITS+8:SLOT_BITS];
    assign stronger[i] = held[i] && key >= cand_key;
    assign near[i] = held[i]
                     && $signed({2'b00, delay}) >= window_low
                     && {1'b0, delay} <= window_high;
  end

  assign suppress = |(stronger & near);
  assign insert = cand_valid && !list_clear && !suppress;

  // Count near entries at or above each position
  assign removed_one[0] = near[0];
  assign removed_two[0] = 1'b0;

  for (genvar i = 1; i < CAND_DEPTH; i++) begin : g_removed
    assign removed_one[i] = removed_one[i-1] || near[i];
    assign removed_two[i] = removed_two[i-1] || (removed_one[i-1] && near[i]);
  end

  // Decode retain, load and shift per entry
  // Below the insertion point an entry takes the one above it, keeps its value
  // after one removal, or takes the one below it after two removals. A kept
  // entry only has its clock gated off, so the data path needs no hold input.
  assign load[0] = !stronger[0];
  assign update[0] = insert && load[0];

  for (genvar j = 1; j < CAND_DEPTH; j++) begin : g_decode
    assign load[j] = stronger[j-1] && !stronger[j];
    assign update[j] = insert
                       && (load[j] || (!stronger[j-1] && (!removed_one[j-1] || removed_two[j])));
  end

  // Shift sorted entries behind clock gates
  for (genvar j = 0; j < CAND_DEPTH; j++) begin : g_entry
    logic [SORT_BITS-1:0] stored;
    logic [SORT_BITS-1:0] next_entry;
    logic                 entry_clk;

    assign entry[j] = stored;

    if (j == 0) begin : g_top
      assign next_entry = incoming;
    end else if (j == CAND_DEPTH - 1) begin : g_bottom
      assign next_entry = load[j] ? incoming : entry[j-1];
    end else begin : g_middle
      assign next_entry = load[j] ? incoming : (removed_two[j] ? entry[j+1] : entry[j-1]);
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= next_entry;
      end
    end
  end

  // Write candidate data into the free slot
  // Write without waiting for the suppression result, because a slot that no
  // entry references stays free. This keeps the compare path off these gates.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [DATA_BITS-1:0] stored;
    logic                 slot_clk;

    assign slot_data[s] = stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cand_valid && free_slot == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {cand_scale, cand_elem};
      end
    end
  end

  // Update count and overflow
  assign full = list_count == 5'(CAND_DEPTH);
  assign overflow_event = insert && full && !removed_one[CAND_DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      list_overflow <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= overflow_event;
      if (list_clear) begin
        list_count <= '0;
        list_overflow <= 1'b0;
      end else begin
        if (overflow_event) begin
          list_overflow <= 1'b1;
        end
        if (insert) begin
          if (removed_two[CAND_DEPTH-1]) begin
            list_count <= list_count - 5'd1;
          end else if (!removed_one[CAND_DEPTH-1] && !full) begin
            list_count <= list_count + 5'd1;
          end
        end
      end
    end
  end

  // Read one entry by index, then its slot
  // Decode only the low index bits. An index at or above CAND_DEPTH then reads
  // zero or an aliased entry, never an unknown value.
  logic [2**INDEX_BITS-1:0][SORT_BITS-1:0] sorted_readable;
  logic [2**SLOT_BITS-1:0][DATA_BITS-1:0]  slot_readable;
  logic [SORT_BITS-1:0]                    sorted_selected;
  logic [DATA_BITS-1:0]                    slot_selected;

  for (genvar i = 0; i < 2 ** INDEX_BITS; i++) begin : g_sorted_read
    if (i < CAND_DEPTH) begin : g_entry
      assign sorted_readable[i] = entry[i];
    end else begin : g_empty
      assign sorted_readable[i] = '0;
    end
  end

  for (genvar s = 0; s < 2 ** SLOT_BITS; s++) begin : g_slot_read
    if (s < SLOTS) begin : g_slot
      assign slot_readable[s] = slot_data[s];
    end else begin : g_empty
      assign slot_readable[s] = '0;
    end
  end

  assign sorted_selected = sorted_readable[entry_index[INDEX_BITS-1:0]];
  assign slot_selected = slot_readable[sorted_selected[SLOT_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_key <= '0;
      entry_scale <= '0;
      entry_delay <= '0;
      entry_elem <= '0;
    end else begin
      entry_key <= sorted_selected[SORT_BITS-1:SORT_BITS-16];
      entry_delay <= sorted_selected[SLOT_BITS+8:SLOT_BITS];
      entry_scale <= slot_selected[130:128];
      entry_elem <= slot_selected[127:0];
    end
  end

  // Check the window spacing of held entries
  near_entries_at_most_two: assert property (
    @(posedge clk)
    !rst_n || !(cand_valid && |(near[CAND_DEPTH-1:1] & removed_two[CAND_DEPTH-2:0]))
  );

  // Check the read index
  read_index_in_list: assert property (
    @(posedge clk)
    !rst_n || (entry_index < 5'(CAND_DEPTH))
  );

endmodule
