module lms_update (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        start,
  input  logic        kill,
  input  logic [5:0]  lag,
  input  logic [15:0] norm_i,
  input  logic [15:0] norm_q,
  input  logic [4:0]  shift,
  output logic        capture_read,
  output logic [6:0]  capture_address,
  input  logic [47:0] capture_data_a,
  input  logic [47:0] capture_data_b,
  output logic        obs_read,
  output logic [6:0]  obs_address,
  input  logic [63:0] obs_data,
  output logic        master_read,
  output logic [5:0]  master_read_address_0,
  output logic [5:0]  master_read_address_1,
  input  logic [27:0] master_data_0,
  input  logic [27:0] master_data_1,
  output logic        master_write_0,
  output logic        master_write_1,
  output logic [5:0]  master_write_address_0,
  output logic [5:0]  master_write_address_1,
  output logic [27:0] master_write_data_0,
  output logic [27:0] master_write_data_1,
  output logic        done
);

  localparam int LAST_PAIR = 448;
  localparam int ERROR_WIDTH = 25;
  localparam int PRODUCT_WIDTH = 28;

  function automatic logic [13:0] saturate14(input logic [16:0] value);
    if (!value[16] && value[15:13] != 3'b000) begin
      return 14'h1fff;
    end else if (value[16] && value[15:13] != 3'b111) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic [13:0] saturate15(input logic [14:0] value);
    if (value[14] != value[13]) begin
      return value[14] ? 14'h2000 : 14'h1fff;
    end else begin
      return value[13:0];
    end
  endfunction

  logic       issuing;
  logic [8:0] pair;
  logic [8:0] obs_index;
  logic       gated_clk;
  logic       active;

  // pair n is issued in cycle 0, its samples are registered in cycle 3, its gains are added
  // in cycle 9 and written in cycle 10; valid and update flags carry the stage number
  logic [3:1]  valid;
  logic [3:1]  first;
  logic [10:4] update;

  // issue
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      issuing <= 1'b0;
      pair <= '0;
      obs_index <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      pair <= '0;
      obs_index <= {3'd0, lag};
    end else if (issuing) begin
      pair <= pair + 9'd1;
      obs_index <= obs_index + 9'd1;
      if (pair == 9'(LAST_PAIR)) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      capture_read <= 1'b0;
      obs_read <= 1'b0;
      valid <= '0;
      first <= '0;
      update <= '0;
      done <= 1'b0;
    end else begin
      capture_read <= issuing;
      obs_read <= issuing;
      valid <= {valid[2:1], issuing};
      first <= {first[2:1], pair == '0};
      update <= {update[9:4], valid[3] && !first[3]};
      done <= update[9] && !issuing && (valid == '0) && (update[8:4] == '0);
    end
  end

  assign active = issuing || (valid != '0) || (update != '0);

  hd_icg clock_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // read addresses
  logic [1:0] lane_x_1;
  logic [1:0] lane_z_1;
  logic [1:0] lane_x_2;
  logic [1:0] lane_z_2;

  always_ff @(posedge gated_clk) begin
    capture_address <= pair[8:2];
    obs_address <= obs_index[8:2];
    lane_x_1 <= pair[1:0];
    lane_z_1 <= obs_index[1:0];
    lane_x_2 <= lane_x_1;
    lane_z_2 <= lane_z_1;
  end

  // sample select after the macro read, z recoded before its register
  logic [23:0] x_word;
  logic [15:0] z_word;
  logic [14:0] z_digits [0:1];
  logic [11:0] x_i [3:5];
  logic [11:0] x_q [3:5];

  always_comb begin
    case (lane_x_2)
      2'd0: x_word = capture_data_a[23:0];
      2'd1: x_word = capture_data_a[47:24];
      2'd2: x_word = capture_data_b[23:0];
      default: x_word = capture_data_b[47:24];
    endcase
    z_word = obs_data[16*lane_z_2 +: 16];
  end

  booth8_recode #(.WIDTH(9)) z_i_recode (
    .multiplier ({z_word[7], z_word[7:0]}),
    .one        (z_digits[0][2:0]),
    .two        (z_digits[0][5:3]),
    .three      (z_digits[0][8:6]),
    .four       (z_digits[0][11:9]),
    .negative   (z_digits[0][14:12])
  );

  booth8_recode #(.WIDTH(9)) z_q_recode (
    .multiplier ({z_word[15], z_word[15:8]}),
    .one        (z_digits[1][2:0]),
    .two        (z_digits[1][5:3]),
    .three      (z_digits[1][8:6]),
    .four       (z_digits[1][11:9]),
    .negative   (z_digits[1][14:12])
  );

  // NORM and 3 NORM are registered next to the term arrays every cycle, so a write during a run
  // takes effect one cycle later
  logic [14:0] z_digits_3 [0:1];
  logic [15:0] norm_i_3;
  logic [15:0] norm_q_3;
  logic [17:0] norm_triple_i_3;
  logic [17:0] norm_triple_q_3;

  always_ff @(posedge gated_clk) begin
    x_i[3] <= x_word[11:0];
    x_q[3] <= x_word[23:12];
    x_i[4] <= x_i[3];
    x_q[4] <= x_q[3];
    x_i[5] <= x_i[4];
    x_q[5] <= x_q[4];
    z_digits_3[0] <= z_digits[0];
    z_digits_3[1] <= z_digits[1];
    norm_i_3 <= norm_i;
    norm_q_3 <= norm_q;
    norm_triple_i_3 <= 18'($signed(norm_i)) + {norm_i[15], norm_i, 1'b0};
    norm_triple_q_3 <= 18'($signed(norm_q)) + {norm_q[15], norm_q, 1'b0};
  end

  // error in carry-save form, with the products subtracted through negated digits
  // x - ((p + 128) >> 8) equals (256 x - p + 127) >> 8, so x and the rounding join the products
  function automatic logic [ERROR_WIDTH-1:0] error_offset();
    logic [ERROR_WIDTH-1:0] total;
    total = ERROR_WIDTH'(127) - (ERROR_WIDTH'(1) << 19);
    for (int digit = 0; digit < 3; digit++) begin
      total = total - (ERROR_WIDTH'(2) << (18 + 3 * digit));
    end
    return total;
  endfunction

  logic [3*ERROR_WIDTH-1:0] kz_terms [0:3];
  logic [14:0]              z_negated [0:1];
  logic [ERROR_WIDTH-1:0]   scaled_x [0:1];
  logic [ERROR_WIDTH-1:0]   error_first [0:1];
  logic [ERROR_WIDTH-1:0]   error_second [0:1];

  assign z_negated[0] = z_digits_3[0] ^ {3'b111, 12'h000};
  assign z_negated[1] = z_digits_3[1] ^ {3'b111, 12'h000};

  booth8_terms #(.MULTIPLICAND(16), .DIGITS(3), .WIDTH(ERROR_WIDTH)) kz_ii (
    .multiplicand (norm_i_3),
    .triple       (norm_triple_i_3),
    .one          (z_negated[0][2:0]),
    .two          (z_negated[0][5:3]),
    .three        (z_negated[0][8:6]),
    .four         (z_negated[0][11:9]),
    .negative     (z_negated[0][14:12]),
    .terms        (kz_terms[0])
  );

  booth8_terms #(.MULTIPLICAND(16), .DIGITS(3), .WIDTH(ERROR_WIDTH)) kz_qq (
    .multiplicand (norm_q_3),
    .triple       (norm_triple_q_3),
    .one          (z_digits_3[1][2:0]),
    .two          (z_digits_3[1][5:3]),
    .three        (z_digits_3[1][8:6]),
    .four         (z_digits_3[1][11:9]),
    .negative     (z_digits_3[1][14:12]),
    .terms        (kz_terms[1])
  );

  booth8_terms #(.MULTIPLICAND(16), .DIGITS(3), .WIDTH(ERROR_WIDTH)) kz_iq (
    .multiplicand (norm_i_3),
    .triple       (norm_triple_i_3),
    .one          (z_negated[1][2:0]),
    .two          (z_negated[1][5:3]),
    .three        (z_negated[1][8:6]),
    .four         (z_negated[1][11:9]),
    .negative     (z_negated[1][14:12]),
    .terms        (kz_terms[2])
  );

  booth8_terms #(.MULTIPLICAND(16), .DIGITS(3), .WIDTH(ERROR_WIDTH)) kz_qi (
    .multiplicand (norm_q_3),
    .triple       (norm_triple_q_3),
    .one          (z_negated[0][2:0]),
    .two          (z_negated[0][5:3]),
    .three        (z_negated[0][8:6]),
    .four         (z_negated[0][11:9]),
    .negative     (z_negated[0][14:12]),
    .terms        (kz_terms[3])
  );

  // the sign of 256 x is inverted like the terms, and the +1 of both last negated terms sits below it
  assign scaled_x[0] = ERROR_WIDTH'({~x_i[3][11], x_i[3][10:0], z_negated[0][14] & z_digits_3[1][14],
                                     z_negated[0][14] ^ z_digits_3[1][14], 6'd0});
  assign scaled_x[1] = ERROR_WIDTH'({~x_q[3][11], x_q[3][10:0], z_negated[1][14] & z_negated[0][14],
                                     z_negated[1][14] ^ z_negated[0][14], 6'd0});

  carry_save_tree #(.COUNT(8), .WIDTH(ERROR_WIDTH)) error_tree_i (
    .operands ({error_offset(), scaled_x[0], kz_terms[1], kz_terms[0]}),
    .first    (error_first[0]),
    .second   (error_second[0])
  );

  carry_save_tree #(.COUNT(8), .WIDTH(ERROR_WIDTH)) error_tree_q (
    .operands ({error_offset(), scaled_x[1], kz_terms[3], kz_terms[2]}),
    .first    (error_first[1]),
    .second   (error_second[1])
  );

  logic [ERROR_WIDTH-1:0] error_first_4 [0:1];
  logic [ERROR_WIDTH-1:0] error_second_4 [0:1];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      error_first_4[part] <= error_first[part];
      error_second_4[part] <= error_second[part];
    end
  end

  // error sum and bins
  // the low eight bits of each sum only carry into the kept part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ERROR_WIDTH-1:0] error_sum [0:1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]            error_sum_5 [0:1];
  logic [5:0]             bin_4;
  logic [5:0]             bin [5:11];

  prefix_adder #(.WIDTH(ERROR_WIDTH)) error_adder_i (
    .a   (error_first_4[0]),
    .b   (error_second_4[0]),
    .sum (error_sum[0])
  );

  prefix_adder #(.WIDTH(ERROR_WIDTH)) error_adder_q (
    .a   (error_first_4[1]),
    .b   (error_second_4[1]),
    .sum (error_sum[1])
  );

  // bin = min(63, (max + (min >> 1)) >> 5) of the absolute values, with both sums formed beside the compare
  logic [11:0] absolute_i;
  logic [11:0] absolute_q;
  logic [11:0] major_i;
  logic [11:0] major_q;
  // bits 4 to 0 only feed the carries of the sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] magnitude;
  /* verilator lint_on UNUSEDSIGNAL */

  assign absolute_i = x_i[4][11] ? 12'(-x_i[4]) : x_i[4];
  assign absolute_q = x_q[4][11] ? 12'(-x_q[4]) : x_q[4];
  assign major_i = absolute_i + (absolute_q >> 1);
  assign major_q = absolute_q + (absolute_i >> 1);
  assign magnitude = (absolute_i >= absolute_q) ? major_i : major_q;
  assign bin_4 = magnitude[11] ? 6'd63 : magnitude[10:5];

  always_ff @(posedge gated_clk) begin
    error_sum_5[0] <= error_sum[0][24:8];
    error_sum_5[1] <= error_sum[1][24:8];
    bin[5] <= bin_4;
    for (int s = 6; s <= 11; s++) begin
      bin[s] <= bin[s - 1];
    end
  end

  // saturated error, 3e for the radix-8 terms, and x digits
  logic [13:0] e_i;
  logic [13:0] e_q;
  logic [15:0] triple_i;
  logic [15:0] triple_q;
  logic [19:0] x_digits [0:1];

  // 3e is formed from the unsaturated sum beside the saturation check
  function automatic logic [15:0] triple_of(input logic [16:0] value);
    if (!value[16] && value[15:13] != 3'b000) begin
      return 16'(3 * 8191);
    end else if (value[16] && value[15:13] != 3'b111) begin
      return 16'(-3 * 8192);
    end else begin
      return 16'($signed(value[13:0])) + {value[13], value[13:0], 1'b0};
    end
  endfunction

  assign e_i = saturate14(error_sum_5[0]);
  assign e_q = saturate14(error_sum_5[1]);
  assign triple_i = triple_of(error_sum_5[0]);
  assign triple_q = triple_of(error_sum_5[1]);

  booth8_recode #(.WIDTH(12)) x_i_recode (
    .multiplier (x_i[5]),
    .one        (x_digits[0][3:0]),
    .two        (x_digits[0][7:4]),
    .three      (x_digits[0][11:8]),
    .four       (x_digits[0][15:12]),
    .negative   (x_digits[0][19:16])
  );

  booth8_recode #(.WIDTH(12)) x_q_recode (
    .multiplier (x_q[5]),
    .one        (x_digits[1][3:0]),
    .two        (x_digits[1][7:4]),
    .three      (x_digits[1][11:8]),
    .four       (x_digits[1][15:12]),
    .negative   (x_digits[1][19:16])
  );

  // x(n-1) digits are those of the pair one stage ahead
  logic [13:0] e_i_6;
  logic [13:0] e_q_6;
  logic [15:0] triple_i_6;
  logic [15:0] triple_q_6;
  logic [19:0] digits_now [0:1];
  logic [19:0] digits_previous [0:1];

  always_ff @(posedge gated_clk) begin
    e_i_6 <= e_i;
    e_q_6 <= e_q;
    triple_i_6 <= triple_i;
    triple_q_6 <= triple_q;
    for (int part = 0; part < 2; part++) begin
      digits_now[part] <= x_digits[part];
      digits_previous[part] <= digits_now[part];
    end
  end

  // e conj(x(n)) and e conj(x(n-1)) in carry-save form, with the rounding of the step shift
  function automatic logic [PRODUCT_WIDTH-1:0] term_offset();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 4; digit++) begin
      total = total - (PRODUCT_WIDTH'(2) << (16 + 3 * digit));
    end
    return total;
  endfunction

  logic [4:0]               step;
  logic [4:0]               step_copy;
  logic [26:13]             overflow_mask;
  logic [PRODUCT_WIDTH-1:0] rounding;
  logic [PRODUCT_WIDTH-1:0] constants [0:3];
  logic [1:0]               last_negative [0:3];
  logic [PRODUCT_WIDTH-1:0] product_first [0:3];
  logic [PRODUCT_WIDTH-1:0] product_second [0:3];

  // shifts above 27 round every product to zero, as 27 does
  assign step = (shift > 5'd27) ? 5'd27 : shift;
  assign rounding = (step == 5'd0) ? '0 : (PRODUCT_WIDTH'(1) << (step - 5'd1));

  // the +1 of the last negated term of both products joins the constants a stage early
  always_comb begin
    last_negative[0] = {x_digits[1][19], x_digits[0][19]};
    last_negative[1] = {~x_digits[1][19], x_digits[0][19]};
    last_negative[2] = {digits_now[1][19], digits_now[0][19]};
    last_negative[3] = {~digits_now[1][19], digits_now[0][19]};
  end

  // STEP is copied every cycle like NORM, and a product overflows 14 bits after the shift
  // when any bit from 13 + step up differs from its sign
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 4; part++) begin
      constants[part] <= term_offset() + rounding
                       + (PRODUCT_WIDTH'(last_negative[part][0]) << 9)
                       + (PRODUCT_WIDTH'(last_negative[part][1]) << 9);
    end
    step_copy <= step;
    for (int j = 13; j <= 26; j++) begin
      overflow_mask[j] <= (5'(j - 13) >= step);
    end
  end

  // the imaginary parts subtract e_i x_q, so they take the x_q digits with the signs inverted
  logic [19:0] negated_now;
  logic [19:0] negated_previous;

  assign negated_now = digits_now[1] ^ {4'hf, 16'h0000};
  assign negated_previous = digits_previous[1] ^ {4'hf, 16'h0000};

  lms_correlation #(.WIDTH(PRODUCT_WIDTH)) real_now (
    .e_direct      (e_i_6),
    .triple_direct (triple_i_6),
    .e_cross       (e_q_6),
    .triple_cross  (triple_q_6),
    .digits_direct (digits_now[0]),
    .digits_cross  (digits_now[1]),
    .constants     (constants[0]),
    .first         (product_first[0]),
    .second        (product_second[0])
  );

  lms_correlation #(.WIDTH(PRODUCT_WIDTH)) imaginary_now (
    .e_direct      (e_q_6),
    .triple_direct (triple_q_6),
    .e_cross       (e_i_6),
    .triple_cross  (triple_i_6),
    .digits_direct (digits_now[0]),
    .digits_cross  (negated_now),
    .constants     (constants[1]),
    .first         (product_first[1]),
    .second        (product_second[1])
  );

  lms_correlation #(.WIDTH(PRODUCT_WIDTH)) real_previous (
    .e_direct      (e_i_6),
    .triple_direct (triple_i_6),
    .e_cross       (e_q_6),
    .triple_cross  (triple_q_6),
    .digits_direct (digits_previous[0]),
    .digits_cross  (digits_previous[1]),
    .constants     (constants[2]),
    .first         (product_first[2]),
    .second        (product_second[2])
  );

  lms_correlation #(.WIDTH(PRODUCT_WIDTH)) imaginary_previous (
    .e_direct      (e_q_6),
    .triple_direct (triple_q_6),
    .e_cross       (e_i_6),
    .triple_cross  (triple_i_6),
    .digits_direct (digits_previous[0]),
    .digits_cross  (negated_previous),
    .constants     (constants[3]),
    .first         (product_first[3]),
    .second        (product_second[3])
  );

  logic [PRODUCT_WIDTH-1:0] product_first_7 [0:3];
  logic [PRODUCT_WIDTH-1:0] product_second_7 [0:3];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 4; part++) begin
      product_first_7[part] <= product_first[part];
      product_second_7[part] <= product_second[part];
    end
  end

  // step shift and saturation
  logic [PRODUCT_WIDTH-1:0] product_sum [0:3];
  logic [PRODUCT_WIDTH-1:0] product_shifted [0:3];

  prefix_adder #(.WIDTH(PRODUCT_WIDTH)) real_now_adder (
    .a   (product_first_7[0]),
    .b   (product_second_7[0]),
    .sum (product_sum[0])
  );

  prefix_adder #(.WIDTH(PRODUCT_WIDTH)) imaginary_now_adder (
    .a   (product_first_7[1]),
    .b   (product_second_7[1]),
    .sum (product_sum[1])
  );

  prefix_adder #(.WIDTH(PRODUCT_WIDTH)) real_previous_adder (
    .a   (product_first_7[2]),
    .b   (product_second_7[2]),
    .sum (product_sum[2])
  );

  prefix_adder #(.WIDTH(PRODUCT_WIDTH)) imaginary_previous_adder (
    .a   (product_first_7[3]),
    .b   (product_second_7[3]),
    .sum (product_sum[3])
  );

  logic [PRODUCT_WIDTH-1:0] product_sum_8 [0:3];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 4; part++) begin
      product_sum_8[part] <= product_sum[part];
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      product_shifted[part] = PRODUCT_WIDTH'($signed(product_sum_8[part]) >>> step_copy);
    end
  end

  logic [13:0] delta_9 [0:3];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 4; part++) begin
      if (((product_sum_8[part][26:13] ^ {14{product_sum_8[part][27]}}) & overflow_mask) != '0) begin
        delta_9[part] <= product_sum_8[part][27] ? 14'h2000 : 14'h1fff;
      end else begin
        delta_9[part] <= product_shifted[part][13:0];
      end
    end
  end

  // master read two cycles ahead, bins compared one cycle ahead
  // The G1 bin of a pair is the G0 bin of the pair one stage ahead. The selects are one-hot, so the
  // macro data passes a single and-or level. The Q halves use inverted copies, because synthesis
  // merges identical registers and the inversion is what keeps two copies to halve the select fanout.
  logic [2:0] select_0;
  logic [2:0] select_1;
  logic [2:0] deselect_0;
  logic [2:0] deselect_1;
  logic [2:0] choice_0;
  logic [2:0] choice_1;

  // bit 2 takes the result of the pair just ahead, bit 1 the one written now, bit 0 the macro
  always_comb begin
    choice_0[2] = update[9] && (bin[8] == bin[9]);
    choice_0[1] = !choice_0[2] && update[10] && (bin[8] == bin[10]);
    choice_0[0] = !choice_0[2] && !choice_0[1];
    choice_1[2] = update[9] && (bin[9] == bin[10]);
    choice_1[1] = !choice_1[2] && update[10] && (bin[9] == bin[11]);
    choice_1[0] = !choice_1[2] && !choice_1[1];
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      master_read <= 1'b0;
      select_0 <= 3'b001;
      select_1 <= 3'b001;
      deselect_0 <= 3'b110;
      deselect_1 <= 3'b110;
    end else begin
      master_read <= update[7];
      select_0 <= choice_0;
      select_1 <= choice_1;
      deselect_0 <= ~choice_0;
      deselect_1 <= ~choice_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    master_read_address_0 <= bin[7];
    master_read_address_1 <= bin[8];
  end

  // update loop
  logic [27:0] gain_new_0;
  logic [27:0] gain_old_0;
  logic [27:0] gain_new_1;
  logic [27:0] gain_old_1;
  logic [27:0] gain_0;
  logic [27:0] gain_1;
  logic [27:0] sum_0;
  logic [27:0] sum_1;

  always_comb begin
    gain_0[13:0] = ({14{select_0[2]}} & gain_new_0[13:0])
                 | ({14{select_0[1]}} & gain_old_0[13:0])
                 | ({14{select_0[0]}} & master_data_0[13:0]);
    gain_0[27:14] = ({14{!deselect_0[2]}} & gain_new_0[27:14])
                  | ({14{!deselect_0[1]}} & gain_old_0[27:14])
                  | ({14{!deselect_0[0]}} & master_data_0[27:14]);
    gain_1[13:0] = ({14{select_1[2]}} & gain_new_1[13:0])
                 | ({14{select_1[1]}} & gain_old_1[13:0])
                 | ({14{select_1[0]}} & master_data_1[13:0]);
    gain_1[27:14] = ({14{!deselect_1[2]}} & gain_new_1[27:14])
                  | ({14{!deselect_1[1]}} & gain_old_1[27:14])
                  | ({14{!deselect_1[0]}} & master_data_1[27:14]);
  end

  // add and saturate
  logic [14:0] loop_sum [0:3];

  prefix_adder #(.WIDTH(15)) loop_adder_i_0 (
    .a   ({gain_0[13], gain_0[13:0]}),
    .b   ({delta_9[0][13], delta_9[0]}),
    .sum (loop_sum[0])
  );

  prefix_adder #(.WIDTH(15)) loop_adder_q_0 (
    .a   ({gain_0[27], gain_0[27:14]}),
    .b   ({delta_9[1][13], delta_9[1]}),
    .sum (loop_sum[1])
  );

  prefix_adder #(.WIDTH(15)) loop_adder_i_1 (
    .a   ({gain_1[13], gain_1[13:0]}),
    .b   ({delta_9[2][13], delta_9[2]}),
    .sum (loop_sum[2])
  );

  prefix_adder #(.WIDTH(15)) loop_adder_q_1 (
    .a   ({gain_1[27], gain_1[27:14]}),
    .b   ({delta_9[3][13], delta_9[3]}),
    .sum (loop_sum[3])
  );

  always_comb begin
    sum_0[13:0] = saturate15(loop_sum[0]);
    sum_0[27:14] = saturate15(loop_sum[1]);
    sum_1[13:0] = saturate15(loop_sum[2]);
    sum_1[27:14] = saturate15(loop_sum[3]);
  end

  always_ff @(posedge gated_clk) begin
    gain_new_0 <= sum_0;
    gain_new_1 <= sum_1;
    gain_old_0 <= gain_new_0;
    gain_old_1 <= gain_new_1;
  end

  assign master_write_0 = update[10];
  assign master_write_1 = update[10];
  assign master_write_address_0 = bin[10];
  assign master_write_address_1 = bin[11];
  assign master_write_data_0 = gain_new_0;
  assign master_write_data_1 = gain_new_1;

endmodule
