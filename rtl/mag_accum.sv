// Four-element magnitude accumulator
module mag_accum (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scale_start,
  input  logic [2:0]      scale,
  input  logic [15:0]     threshold,
  input  logic [3:0]      res_valid,
  input  logic [3:0][47:0] res_data,
  output logic            res_seen,
  output logic            busy,
  output logic [1:0]      surf_wr_bank,
  output logic [3:0]      surf_wr_lane,
  output logic [8:0]      surf_wr_addr,
  output logic [15:0]     surf_wr_data,
  output logic            cand_valid,
  output logic [15:0]     cand_key,
  output logic [2:0]      cand_scale,
  output logic [8:0]      cand_delay,
  output logic [127:0]    cand_elem
);

  logic [8:0]        delay_count;
  logic [2:0]        result_scale;

  logic              in_valid;
  logic [8:0]        in_delay;
  logic [2:0]        in_scale;
  logic [3:0][15:0]  in_mag;
  logic [127:0]      in_elem;

  logic              pair_valid;
  logic [8:0]        pair_delay;
  logic [2:0]        pair_scale;
  logic [16:0]       pair_low;
  logic [16:0]       pair_high;
  logic [127:0]      pair_elem;

  logic [16:0]       halved_sum;
  logic [15:0]       key_value;

  logic              new_valid;
  logic [8:0]        new_delay;
  logic [2:0]        new_scale;
  logic [15:0]       new_key;
  logic [127:0]      new_elem;

  logic              mid_valid;
  logic [8:0]        mid_delay;
  logic [2:0]        mid_scale;
  logic [15:0]       mid_key;
  logic [127:0]      mid_elem;
  logic              mid_above_new;
  logic              left_above_mid;
  logic              left_ok;
  logic              right_ok;
  logic              qualified;

  logic              peak_valid;
  logic [15:0]       peak_key;
  logic [2:0]        peak_scale;
  logic [8:0]        peak_delay;
  logic [127:0]      peak_elem;

  logic              hop_valid;
  logic [15:0]       hop_key;
  logic [2:0]        hop_scale;
  logic [8:0]        hop_delay;
  logic [127:0]      hop_elem;

  // Number the delays of the scale and hold its scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_count <= 9'd0;
      result_scale <= 3'd0;
    end else if (scale_start) begin
      delay_count <= 9'd0;
      result_scale <= scale;
    end else if (res_valid[0]) begin
      delay_count <= delay_count + 9'd1;
    end
  end

  // Register the slice results at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_delay <= 9'd0;
      in_scale <= 3'd0;
      in_mag <= '0;
      in_elem <= 128'd0;
    end else begin
      in_valid <= res_valid[0];
      in_delay <= delay_count;
      in_scale <= result_scale;
      in_mag[0] <= res_data[0][47:32];
      in_mag[1] <= res_data[1][47:32];
      in_mag[2] <= res_data[2][47:32];
      in_mag[3] <= res_data[3][47:32];
      in_elem <= {res_data[3][31:0], res_data[2][31:0], res_data[1][31:0], res_data[0][31:0]};
    end
  end

  assign res_seen = in_valid;

  // Add the magnitudes in pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_delay <= 9'd0;
      pair_scale <= 3'd0;
      pair_low <= 17'd0;
      pair_high <= 17'd0;
      pair_elem <= 128'd0;
    end else begin
      pair_valid <= in_valid;
      pair_delay <= in_delay;
      pair_scale <= in_scale;
      pair_low <= {1'b0, in_mag[0]} + {1'b0, in_mag[1]};
      pair_high <= {1'b0, in_mag[2]} + {1'b0, in_mag[3]};
      pair_elem <= in_elem;
    end
  end

  // Round the sum to the stored key and saturate it
  assign halved_sum = 17'(({1'b0, pair_low} + {1'b0, pair_high} + 18'd1) >> 1);
  assign key_value = halved_sum[16] ? 16'hFFFF : halved_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_delay <= 9'd0;
      new_scale <= 3'd0;
      new_key <= 16'd0;
      new_elem <= 128'd0;
      surf_wr_bank <= 2'd0;
      surf_wr_lane <= 4'd0;
    end else begin
      new_valid <= pair_valid;
      new_delay <= pair_delay;
      new_scale <= pair_scale;
      new_key <= key_value;
      new_elem <= pair_elem;
      surf_wr_bank <= pair_valid ? (2'd1 << pair_scale[2]) : 2'd0;
      surf_wr_lane <= 4'd1 << pair_scale[1:0];
    end
  end

  // Write the key into lane scale mod 4 of the scale's surface bank
  assign surf_wr_addr = new_delay;
  assign surf_wr_data = new_key;

  // Compare each delay with its right neighbour, and keep the result as the next left test
  assign mid_above_new = mid_key >= new_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_delay <= 9'd0;
      mid_scale <= 3'd0;
      mid_key <= 16'd0;
      mid_elem <= 128'd0;
      left_above_mid <= 1'b0;
    end else begin
      mid_valid <= new_valid;
      mid_delay <= new_delay;
      mid_scale <= new_scale;
      mid_key <= new_key;
      mid_elem <= new_elem;
      left_above_mid <= mid_above_new;
    end
  end

  // Qualify a local maximum along delay at or above the threshold
  assign left_ok = (mid_delay == 9'd0) || !left_above_mid;
  assign right_ok = (mid_delay == 9'd511) || (new_valid && mid_above_new);
  assign qualified = mid_valid && left_ok && right_ok && (mid_key >= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_key <= 16'd0;
      peak_scale <= 3'd0;
      peak_delay <= 9'd0;
      peak_elem <= 128'd0;
    end else begin
      peak_valid <= qualified;
      peak_key <= mid_key;
      peak_scale <= mid_scale;
      peak_delay <= mid_delay;
      peak_elem <= mid_elem;
    end
  end

  // Carry candidates toward the list over two registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
      hop_key <= 16'd0;
      hop_scale <= 3'd0;
      hop_delay <= 9'd0;
      hop_elem <= 128'd0;
      cand_valid <= 1'b0;
      cand_key <= 16'd0;
      cand_scale <= 3'd0;
      cand_delay <= 9'd0;
      cand_elem <= 128'd0;
    end else begin
      hop_valid <= peak_valid;
      hop_key <= peak_key;
      hop_scale <= peak_scale;
      hop_delay <= peak_delay;
      hop_elem <= peak_elem;
      cand_valid <= hop_valid;
      cand_key <= hop_key;
      cand_scale <= hop_scale;
      cand_delay <= hop_delay;
      cand_elem <= hop_elem;
    end
  end

  assign busy = in_valid || pair_valid || new_valid || mid_valid || peak_valid || hop_valid || cand_valid;

  // Check that the four slices return results together and in unbroken runs
  slices_in_step: assert property (@(posedge clk) !rst_n || (res_valid == {4{res_valid[0]}}));
  unbroken_results: assert property (@(posedge clk) !rst_n || !mid_valid || (mid_delay == 9'd511) || new_valid);

endmodule
