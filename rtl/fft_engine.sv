// Inverse transform engine
module fft_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stage0_issue,
  input  logic             transform_start,
  input  logic             readout_start,
  input  logic             product_valid,
  input  logic [31:0]      product,
  output logic             transform_done,
  output logic             readout_valid,
  output logic             readout_last,
  output logic [31:0]      readout_data,
  input  logic [1:0]       bist_en,
  input  logic [1:0]       a_bist_men,
  input  logic [1:0]       a_bist_wen,
  input  logic [1:0]       a_bist_ren,
  input  logic [1:0][8:0]  a_bist_addr,
  input  logic [1:0][31:0] a_bist_din,
  input  logic [1:0][31:0] a_bist_bm,
  input  logic [1:0]       b_bist_men,
  input  logic [1:0]       b_bist_wen,
  input  logic [1:0]       b_bist_ren,
  input  logic [1:0][8:0]  b_bist_addr,
  input  logic [1:0][31:0] b_bist_din,
  input  logic [1:0][31:0] b_bist_bm,
  output logic [1:0][31:0] a_rdata,
  output logic [1:0][31:0] b_rdata
);

  localparam logic [3:0] LAST_STAGE = 4'd8;

  // Butterfly sequence
  logic       transforming;
  logic       reading;
  logic [3:0] stage;
  logic [8:0] count;
  logic       issue;

  // Address generation
  logic [8:0] low_mask;
  logic [8:0] pair_bit;
  logic [8:0] lower_row;
  logic [8:0] upper_row;
  logic       swap;
  logic [8:0] reversed;
  logic [8:0] twiddle_index;

  // Issue register, which drives the read ports
  logic       read_enable;
  logic [8:0] read_row0;
  logic [8:0] read_row1;
  logic       issue_write;
  logic       issue_stage0;
  logic       issue_readout;
  logic       issue_last;
  logic       issue_swap;
  logic [8:0] issue_twiddle;

  // Pipeline from the read to the write
  logic [5:0][18:0] write_line;
  logic [4:0]       swap_line;
  logic [1:0]       stage0_line;
  logic [1:0]       readout_line;
  logic [1:0]       last_line;

  // Twiddle
  logic [8:0]         twiddle_q;
  logic [7:0]         rom_index;
  logic [14:0]        rom_cosine;
  logic [14:0]        rom_sine;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic               second_quarter;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  // Butterfly datapath
  logic [31:0]        top;
  logic [31:0]        bottom;
  logic signed [15:0] top_real;
  logic signed [15:0] top_imag;
  logic signed [15:0] bottom_real;
  logic signed [15:0] bottom_imag;
  logic [16:0]        real_sum;
  logic [16:0]        imag_sum;
  logic [16:0]        real_difference;
  logic [16:0]        imag_difference;
  logic [31:0]        sum_word;
  logic signed [16:0] diff_real;
  logic signed [16:0] diff_imag;
  logic [31:0]        sum_delayed;
  logic [31:0]        sum_rounded;
  logic signed [23:0] real_by_real_high;
  logic signed [24:0] real_by_real_low;
  logic signed [23:0] imag_by_imag_high;
  logic signed [24:0] imag_by_imag_low;
  logic signed [23:0] real_by_imag_high;
  logic signed [24:0] real_by_imag_low;
  logic signed [23:0] imag_by_real_high;
  logic signed [24:0] imag_by_real_low;
  logic signed [17:0] twiddled_real;
  logic signed [17:0] twiddled_imag;
  logic [31:0]        twiddled_word;
  logic               write_enable;
  logic [8:0]         write_row0;
  logic [8:0]         write_row1;
  logic [31:0]        write_data0;
  logic [31:0]        write_data1;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Add two 17-bit words and a carry in a parallel-prefix network
  // Written as operators, the butterfly's sums and differences were mapped to
  // carry chains of 16 stages, about 5.3 ns at the slow corner, on a path that
  // missed setup by 4.36 ns on the slice's global routes. This Kogge-Stone
  // form has five prefix levels and gives the same sums.
  function automatic logic [16:0] prefix_add(input logic [16:0] a, input logic [16:0] b,
                                             input logic carry_in);
    logic [16:0] propagate;
    logic [16:0] group_generate;
    logic [16:0] group_propagate;
    logic [16:0] next_generate;
    logic [16:0] next_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 17; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int position = span; position < 17; position++) begin
        next_generate[position] = group_generate[position]
                                | (group_propagate[position] & group_generate[position - span]);
        next_propagate[position] = group_propagate[position] & group_propagate[position - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate ^ {group_generate[15:0], carry_in};
  endfunction

  // Count butterflies through stages 1 to 8 and the readout
  // Stage 0 runs from the product stream, so its issues come from the
  // sequencer. Stages follow each other without a drain because, with the
  // butterflies in natural order, a word is read at least 250 cycles after
  // the previous stage wrote it (42 cycles for the readout).
  assign issue = stage0_issue | transforming | reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transforming <= 1'b0;
      reading <= 1'b0;
      stage <= '0;
      count <= '0;
      transform_done <= 1'b0;
    end else begin
      transform_done <= 1'b0;
      if (issue) begin
        count <= count + 9'd1;
      end
      if (transform_start) begin
        transforming <= 1'b1;
        stage <= 4'd1;
      end else if (transforming && count == 9'd511) begin
        if (stage == LAST_STAGE) begin
          transforming <= 1'b0;
          stage <= '0;
          transform_done <= 1'b1;
        end else begin
          stage <= stage + 4'd1;
        end
      end
      if (readout_start) begin
        reading <= 1'b1;
      end else if (reading && count == 9'd511) begin
        reading <= 1'b0;
      end
    end
  end

  // Spread the butterfly index around the stage's pair bit
  // Bank is the parity of the 10-bit index and row its upper nine bits. The
  // pair differs in one bit, so its two words always sit in different banks,
  // and the parity of the lower index is that of the count.
  assign low_mask = 9'h1ff >> stage;
  assign pair_bit = 9'h100 >> stage;
  assign lower_row = (count & ~low_mask) | ((count & low_mask) >> 1);
  assign upper_row = lower_row | pair_bit;
  assign swap = ^count;
  assign twiddle_index = count << stage;

  // Reverse the delay for the readout
  // The readout is the sum half of stage 9. Delay n is index bitrev10(n),
  // which is even, so its pair shares one row in both banks.
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      reversed[b] = count[8-b];
    end
  end

  // Register the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_row0 <= '0;
      read_row1 <= '0;
      issue_write <= 1'b0;
      issue_stage0 <= 1'b0;
      issue_readout <= 1'b0;
      issue_last <= 1'b0;
      issue_swap <= 1'b0;
      issue_twiddle <= '0;
    end else begin
      read_enable <= transforming | reading;
      read_row0 <= reading ? reversed : (swap ? upper_row : lower_row);
      read_row1 <= reading ? reversed : (swap ? lower_row : upper_row);
      issue_write <= stage0_issue | transforming;
      issue_stage0 <= stage0_issue;
      issue_readout <= reading;
      issue_last <= reading && count == 9'd511;
      issue_swap <= swap;
      issue_twiddle <= twiddle_index;
    end
  end

  // Carry rows and flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_line <= '0;
      swap_line <= '0;
      stage0_line <= '0;
      readout_line <= '0;
      last_line <= '0;
    end else begin
      write_line <= {write_line[4:0], {issue_write, read_row0, read_row1}};
      swap_line <= {swap_line[3:0], issue_swap};
      stage0_line <= {stage0_line[0], issue_stage0};
      readout_line <= {readout_line[0], issue_readout};
      last_line <= {last_line[0], issue_last};
    end
  end

  assign write_enable = write_line[5][18];
  assign write_row0 = write_line[5][17:9];
  assign write_row1 = write_line[5][8:0];

  // Banks
  sram_512x32_2p u_fft_bank0 (
    .clk         (clk),
    .a_men       (read_enable),
    .a_wen       (1'b0),
    .a_ren       (read_enable),
    .a_addr      (read_row0),
    .a_din       ('0),
    .a_bm        ('0),
    .a_rdata     (a_rdata[0]),
    .b_men       (write_enable),
    .b_wen       (write_enable),
    .b_ren       (1'b0),
    .b_addr      (write_row0),
    .b_din       (write_data0),
    .b_bm        ('1),
    .b_rdata     (b_rdata[0]),
    .bist_en     (bist_en[0]),
    .a_bist_men  (a_bist_men[0]),
    .a_bist_wen  (a_bist_wen[0]),
    .a_bist_ren  (a_bist_ren[0]),
    .a_bist_addr (a_bist_addr[0]),
    .a_bist_din  (a_bist_din[0]),
    .a_bist_bm   (a_bist_bm[0]),
    .b_bist_men  (b_bist_men[0]),
    .b_bist_wen  (b_bist_wen[0]),
    .b_bist_ren  (b_bist_ren[0]),
    .b_bist_addr (b_bist_addr[0]),
    .b_bist_din  (b_bist_din[0]),
    .b_bist_bm   (b_bist_bm[0])
  );

  sram_512x32_2p u_fft_bank1 (
    .clk         (clk),
    .a_men       (read_enable),
    .a_wen       (1'b0),
    .a_ren       (read_enable),
    .a_addr      (read_row1),
    .a_din       ('0),
    .a_bm        ('0),
    .a_rdata     (a_rdata[1]),
    .b_men       (write_enable),
    .b_wen       (write_enable),
    .b_ren       (1'b0),
    .b_addr      (write_row1),
    .b_din       (write_data1),
    .b_bm        ('1),
    .b_rdata     (b_rdata[1]),
    .bist_en     (bist_en[1]),
    .a_bist_men  (a_bist_men[1]),
    .a_bist_wen  (a_bist_wen[1]),
    .a_bist_ren  (a_bist_ren[1]),
    .a_bist_addr (a_bist_addr[1]),
    .a_bist_din  (a_bist_din[1]),
    .a_bist_bm   (a_bist_bm[1]),
    .b_bist_men  (b_bist_men[1]),
    .b_bist_wen  (b_bist_wen[1]),
    .b_bist_ren  (b_bist_ren[1]),
    .b_bist_addr (b_bist_addr[1]),
    .b_bist_din  (b_bist_din[1]),
    .b_bist_bm   (b_bist_bm[1])
  );

  // Look up the twiddle
  // The table holds the first quarter. In the second quarter W(q) is
  // j*W(q-256), so cosine and sine swap and the real part is negated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_q <= '0;
    end else begin
      twiddle_q <= issue_twiddle;
    end
  end

  assign rom_index = twiddle_q[7:0];

  twiddle_rom u_twiddle_rom (
    .index  (rom_index),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
      second_quarter <= 1'b0;
    end else begin
      cosine <= rom_cosine;
      sine <= rom_sine;
      second_quarter <= twiddle_q[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_real <= '0;
      twiddle_imag <= '0;
    end else if (second_quarter) begin
      twiddle_real <= -{1'b0, sine};
      twiddle_imag <= {1'b0, cosine};
    end else begin
      twiddle_real <= {1'b0, cosine};
      twiddle_imag <= {1'b0, sine};
    end
  end

  // Pick the pair
  // Stage 0 takes the product as the top word and zero as the bottom one.
  always_comb begin
    if (stage0_line[1]) begin
      top = product;
      bottom = '0;
    end else if (swap_line[1]) begin
      top = a_rdata[1];
      bottom = a_rdata[0];
    end else begin
      top = a_rdata[0];
      bottom = a_rdata[1];
    end
  end

  assign top_real = top[15:0];
  assign top_imag = top[31:16];
  assign bottom_real = bottom[15:0];
  assign bottom_imag = bottom[31:16];

  // Halve the sum and form the difference
  // Each sum takes 1 before halving, so that it rounds half up. A difference
  // is the sum with the inverted word and a carry in.
  assign real_sum = prefix_add({top_real[15], top_real}, {bottom_real[15], bottom_real}, 1'b1);
  assign imag_sum = prefix_add({top_imag[15], top_imag}, {bottom_imag[15], bottom_imag}, 1'b1);
  assign real_difference = prefix_add({top_real[15], top_real}, ~{bottom_real[15], bottom_real}, 1'b1);
  assign imag_difference = prefix_add({top_imag[15], top_imag}, ~{bottom_imag[15], bottom_imag}, 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= '0;
      diff_real <= '0;
      diff_imag <= '0;
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else begin
      sum_word <= {imag_sum[16:1], real_sum[16:1]};
      diff_real <= real_difference;
      diff_imag <= imag_difference;
      readout_valid <= readout_line[1];
      readout_last <= last_line[1];
    end
  end

  assign readout_data = sum_word;

  // Multiply the difference by the upper and lower twiddle bytes
  // A full 17 x 16 product does not fit one cycle at the slow corner, so the
  // two partial products are registered and added in the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_delayed <= '0;
      real_by_real_high <= '0;
      real_by_real_low <= '0;
      imag_by_imag_high <= '0;
      imag_by_imag_low <= '0;
      real_by_imag_high <= '0;
      real_by_imag_low <= '0;
      imag_by_real_high <= '0;
      imag_by_real_low <= '0;
    end else begin
      sum_delayed <= sum_word;
      real_by_real_high <= diff_real * signed'(twiddle_real[15:8]);
      real_by_real_low <= diff_real * signed'({1'b0, twiddle_real[7:0]});
      imag_by_imag_high <= diff_imag * signed'(twiddle_imag[15:8]);
      imag_by_imag_low <= diff_imag * signed'({1'b0, twiddle_imag[7:0]});
      real_by_imag_high <= diff_real * signed'(twiddle_imag[15:8]);
      real_by_imag_low <= diff_real * signed'({1'b0, twiddle_imag[7:0]});
      imag_by_real_high <= diff_imag * signed'(twiddle_real[15:8]);
      imag_by_real_low <= diff_imag * signed'({1'b0, twiddle_real[7:0]});
    end
  end

  // Add the partial products and round to 16 fraction bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_rounded <= '0;
      twiddled_real <= '0;
      twiddled_imag <= '0;
    end else begin
      sum_rounded <= sum_delayed;
      twiddled_real <= 18'(((34'(real_by_real_high) <<< 8) + 34'(real_by_real_low)
                            - (34'(imag_by_imag_high) <<< 8) - 34'(imag_by_imag_low) + 34'sd32768) >>> 16);
      twiddled_imag <= 18'(((34'(real_by_imag_high) <<< 8) + 34'(real_by_imag_low)
                            + (34'(imag_by_real_high) <<< 8) + 34'(imag_by_real_low) + 34'sd32768) >>> 16);
    end
  end

  // Saturate and steer each result to its own bank
  assign twiddled_word = {saturate(twiddled_imag), saturate(twiddled_real)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data0 <= '0;
      write_data1 <= '0;
    end else begin
      write_data0 <= swap_line[4] ? twiddled_word : sum_rounded;
      write_data1 <= swap_line[4] ? sum_rounded : twiddled_word;
    end
  end

`ifndef SYNTHESIS
  // Judge the checks below only after a reset seen at a clock edge
  // The reset synchronizer starts at any value in a simulation. Where the
  // reset input is low from time zero and never falls, the synchronized reset
  // can read high at the first clock edge, and the checks would judge that
  // edge from the registers' starting values. Synthesis reads none of this.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  // Check that stage 0 meets its product
  stage0_product: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !stage0_line[1] || product_valid
  );

  // Check that every phase starts at butterfly 0
  stage0_from_zero: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !stage0_issue || issue_stage0 || count == 9'd0
  );

  transform_from_zero: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !transform_start || (stage0_issue && count == 9'd511)
  );

  readout_from_zero: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !readout_start || (!issue && count == 9'd0)
  );

  // Check that no word is read on the edge that writes it
  bank0_no_collision: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !(read_enable && write_enable && read_row0 == write_row0)
  );

  bank1_no_collision: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !(read_enable && write_enable && read_row1 == write_row1)
  );

`endif

endmodule
