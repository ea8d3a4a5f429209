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

  function automatic logic signed [13:0] saturate14(input logic signed [33:0] value);
    if (value > 34'sd8191) begin
      return 14'sd8191;
    end else if (value < -34'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic [11:0] magnitude_part(input logic signed [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  logic        issuing;
  logic [8:0]  pair;
  logic [8:0]  obs_index;
  logic        gated_clk;
  logic        active;

  // stage flags, free running
  logic        valid_1;
  logic        valid_2;
  logic        first_1;
  logic        first_2;
  logic [12:4] update;
  logic        first_3;
  logic        valid_3;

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
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      update <= '0;
      done <= 1'b0;
    end else begin
      capture_read <= issuing;
      obs_read <= issuing;
      valid_1 <= issuing;
      first_1 <= (pair == '0);
      valid_2 <= valid_1;
      first_2 <= first_1;
      valid_3 <= valid_2;
      first_3 <= first_2;
      update <= {update[11:4], valid_3 && !first_3};
      done <= update[12] && !issuing && !valid_1 && !valid_2 && !valid_3 && (update[11:4] == '0);
    end
  end

  assign active = issuing || valid_1 || valid_2 || valid_3 || (update != '0);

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

  // sample select after the macro read
  logic [23:0] x_word;
  logic [15:0] z_word;
  logic signed [11:0] x_i_3;
  logic signed [11:0] x_q_3;
  logic signed [11:0] xp_i_3;
  logic signed [11:0] xp_q_3;
  logic signed [7:0]  z_i_3;
  logic signed [7:0]  z_q_3;

  always_comb begin
    case (lane_x_2)
      2'd0: x_word = capture_data_a[23:0];
      2'd1: x_word = capture_data_a[47:24];
      2'd2: x_word = capture_data_b[23:0];
      default: x_word = capture_data_b[47:24];
    endcase
    z_word = obs_data[16*lane_z_2 +: 16];
  end

  always_ff @(posedge gated_clk) begin
    x_i_3 <= x_word[11:0];
    x_q_3 <= x_word[23:12];
    xp_i_3 <= x_i_3;
    xp_q_3 <= x_q_3;
    z_i_3 <= z_word[7:0];
    z_q_3 <= z_word[15:8];
  end

  // normalization products by four-bit parts of z
  logic signed [15:0] k_i;
  logic signed [15:0] k_q;
  logic signed [20:0] part_ii_low;
  logic signed [19:0] part_ii_high;
  logic signed [20:0] part_qq_low;
  logic signed [19:0] part_qq_high;
  logic signed [20:0] part_iq_low;
  logic signed [19:0] part_iq_high;
  logic signed [20:0] part_qi_low;
  logic signed [19:0] part_qi_high;
  logic signed [11:0] x_i_4;
  logic signed [11:0] x_q_4;
  logic signed [11:0] xp_i_4;
  logic signed [11:0] xp_q_4;
  logic [11:0]        abs_i_4;
  logic [11:0]        abs_q_4;
  // bits below the bin step are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]        magnitude_4;
  /* verilator lint_on UNUSEDSIGNAL */

  assign k_i = norm_i;
  assign k_q = norm_q;

  always_ff @(posedge gated_clk) begin
    part_ii_low <= k_i * $signed({1'b0, z_i_3[3:0]});
    part_ii_high <= k_i * $signed(z_i_3[7:4]);
    part_qq_low <= k_q * $signed({1'b0, z_q_3[3:0]});
    part_qq_high <= k_q * $signed(z_q_3[7:4]);
    part_iq_low <= k_i * $signed({1'b0, z_q_3[3:0]});
    part_iq_high <= k_i * $signed(z_q_3[7:4]);
    part_qi_low <= k_q * $signed({1'b0, z_i_3[3:0]});
    part_qi_high <= k_q * $signed(z_i_3[7:4]);
    x_i_4 <= x_i_3;
    x_q_4 <= x_q_3;
    xp_i_4 <= xp_i_3;
    xp_q_4 <= xp_q_3;
    abs_i_4 <= magnitude_part(x_i_3);
    abs_q_4 <= magnitude_part(x_q_3);
  end

  assign magnitude_4 = (abs_i_4 >= abs_q_4) ? abs_i_4 + (abs_q_4 >> 1) : abs_q_4 + (abs_i_4 >> 1);

  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;
  logic signed [11:0] x_i_5;
  logic signed [11:0] x_q_5;
  logic signed [11:0] xp_i_5;
  logic signed [11:0] xp_q_5;
  logic [6:0]         magnitude_5;

  always_ff @(posedge gated_clk) begin
    product_ii <= (24'(part_ii_high) <<< 4) + 24'(part_ii_low);
    product_qq <= (24'(part_qq_high) <<< 4) + 24'(part_qq_low);
    product_iq <= (24'(part_iq_high) <<< 4) + 24'(part_iq_low);
    product_qi <= (24'(part_qi_high) <<< 4) + 24'(part_qi_low);
    x_i_5 <= x_i_4;
    x_q_5 <= x_q_4;
    xp_i_5 <= xp_i_4;
    xp_q_5 <= xp_q_4;
    magnitude_5 <= magnitude_4[11:5];
  end

  // kz and bins
  // bits below the rounding point are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] kz_sum_i;
  logic signed [25:0] kz_sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] kz_i_6;
  logic signed [17:0] kz_q_6;
  logic signed [11:0] x_i_6;
  logic signed [11:0] x_q_6;
  logic signed [11:0] xp_i_6;
  logic signed [11:0] xp_q_6;
  logic [5:0]         bin_0 [6:12];
  logic [5:0]         bin_1 [6:12];

  assign kz_sum_i = 26'(product_ii) - 26'(product_qq) + 26'sd128;
  assign kz_sum_q = 26'(product_iq) + 26'(product_qi) + 26'sd128;

  always_ff @(posedge gated_clk) begin
    kz_i_6 <= kz_sum_i[25:8];
    kz_q_6 <= kz_sum_q[25:8];
    x_i_6 <= x_i_5;
    x_q_6 <= x_q_5;
    xp_i_6 <= xp_i_5;
    xp_q_6 <= xp_q_5;
    bin_0[6] <= (magnitude_5 > 7'd63) ? 6'd63 : magnitude_5[5:0];
    bin_1[6] <= bin_0[6];
    for (int s = 7; s <= 12; s++) begin
      bin_0[s] <= bin_0[s - 1];
      bin_1[s] <= bin_1[s - 1];
    end
  end

  // error
  logic signed [13:0] e_i_7;
  logic signed [13:0] e_q_7;
  logic signed [11:0] x_i_7;
  logic signed [11:0] x_q_7;
  logic signed [11:0] xp_i_7;
  logic signed [11:0] xp_q_7;

  always_ff @(posedge gated_clk) begin
    e_i_7 <= saturate14(34'(x_i_6) - 34'(kz_i_6));
    e_q_7 <= saturate14(34'(x_q_6) - 34'(kz_q_6));
    x_i_7 <= x_i_6;
    x_q_7 <= x_q_6;
    xp_i_7 <= xp_i_6;
    xp_q_7 <= xp_q_6;
  end

  // error products by four-bit parts of x, in the order ii, qq, qi, iq for x(n) then x(n-1)
  logic signed [11:0] operand_x [0:7];
  logic signed [13:0] operand_e [0:7];
  logic signed [18:0] part_low [0:7];
  logic signed [18:0] part_middle [0:7];
  logic signed [17:0] part_high [0:7];

  always_comb begin
    operand_e[0] = e_i_7;
    operand_x[0] = x_i_7;
    operand_e[1] = e_q_7;
    operand_x[1] = x_q_7;
    operand_e[2] = e_q_7;
    operand_x[2] = x_i_7;
    operand_e[3] = e_i_7;
    operand_x[3] = x_q_7;
    operand_e[4] = e_i_7;
    operand_x[4] = xp_i_7;
    operand_e[5] = e_q_7;
    operand_x[5] = xp_q_7;
    operand_e[6] = e_q_7;
    operand_x[6] = xp_i_7;
    operand_e[7] = e_i_7;
    operand_x[7] = xp_q_7;
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 8; p++) begin
      part_low[p] <= operand_e[p] * $signed({1'b0, operand_x[p][3:0]});
      part_middle[p] <= operand_e[p] * $signed({1'b0, operand_x[p][7:4]});
      part_high[p] <= operand_e[p] * $signed(operand_x[p][11:8]);
    end
  end

  logic signed [25:0] product [0:7];

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 8; p++) begin
      product[p] <= (26'(part_high[p]) <<< 8) + (26'(part_middle[p]) <<< 4) + 26'(part_low[p]);
    end
  end

  // e conj(x) for both taps
  logic signed [26:0] correlation [0:3];

  always_ff @(posedge gated_clk) begin
    correlation[0] <= 27'(product[0]) + 27'(product[1]);
    correlation[1] <= 27'(product[2]) - 27'(product[3]);
    correlation[2] <= 27'(product[4]) + 27'(product[5]);
    correlation[3] <= 27'(product[6]) - 27'(product[7]);
  end

  // step shift, done as a shift by s - 1 and a rounding increment so that no wide adder follows the shifter
  function automatic logic signed [15:0] clamp_scaled(input logic signed [33:0] value);
    if (value > 34'sd16382) begin
      return 16'sd16382;
    end else if (value < -34'sd16384) begin
      return -16'sd16384;
    end else begin
      return value[15:0];
    end
  endfunction

  logic               round_up;
  logic signed [15:0] scaled [0:3];
  logic signed [16:0] incremented [0:3];
  logic signed [13:0] delta_i_0;
  logic signed [13:0] delta_q_0;
  logic signed [13:0] delta_i_1;
  logic signed [13:0] delta_q_1;

  assign round_up = (shift != 5'd0);

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (round_up) begin
        scaled[c] <= clamp_scaled(34'(correlation[c]) >>> (shift - 5'd1));
      end else begin
        scaled[c] <= clamp_scaled(34'(correlation[c]) <<< 1);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      incremented[c] = 17'(scaled[c]) + 17'(signed'({1'b0, round_up}));
    end
  end

  always_ff @(posedge gated_clk) begin
    delta_i_0 <= incremented[0][14:1];
    delta_q_0 <= incremented[1][14:1];
    delta_i_1 <= incremented[2][14:1];
    delta_q_1 <= incremented[3][14:1];
  end

  // master read two cycles ahead, bins compared one cycle ahead
  logic [5:0]  write_bin_0;
  logic [5:0]  write_bin_1;
  logic        forward_new_0;
  logic        forward_old_0;
  logic        forward_new_1;
  logic        forward_old_1;
  logic [27:0] gain_new_0;
  logic [27:0] gain_old_0;
  logic [27:0] gain_new_1;
  logic [27:0] gain_old_1;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      master_read <= 1'b0;
      forward_new_0 <= 1'b0;
      forward_old_0 <= 1'b0;
      forward_new_1 <= 1'b0;
      forward_old_1 <= 1'b0;
    end else begin
      master_read <= update[10];
      forward_new_0 <= update[12] && (bin_0[11] == bin_0[12]);
      forward_old_0 <= master_write_0 && (bin_0[11] == write_bin_0);
      forward_new_1 <= update[12] && (bin_1[11] == bin_1[12]);
      forward_old_1 <= master_write_1 && (bin_1[11] == write_bin_1);
    end
  end

  always_ff @(posedge gated_clk) begin
    master_read_address_0 <= bin_0[10];
    master_read_address_1 <= bin_1[10];
  end

  // update loop, with a carry-select add to keep the macro read, select, add and saturation in one cycle
  function automatic logic signed [14:0] add_select(input logic [13:0] gain, input logic [13:0] delta);
    logic [7:0]        low;
    logic signed [7:0] high_carry_0;
    logic signed [7:0] high_carry_1;
    low = {1'b0, gain[6:0]} + {1'b0, delta[6:0]};
    high_carry_0 = 8'($signed(gain[13:7])) + 8'($signed(delta[13:7]));
    high_carry_1 = 8'($signed(gain[13:7])) + 8'($signed(delta[13:7])) + 8'sd1;
    return low[7] ? {high_carry_1, low[6:0]} : {high_carry_0, low[6:0]};
  endfunction

  logic [27:0]        gain_0;
  logic [27:0]        gain_1;
  logic signed [14:0] sum_i_0;
  logic signed [14:0] sum_q_0;
  logic signed [14:0] sum_i_1;
  logic signed [14:0] sum_q_1;

  always_comb begin
    if (forward_new_0) begin
      gain_0 = gain_new_0;
    end else if (forward_old_0) begin
      gain_0 = gain_old_0;
    end else begin
      gain_0 = master_data_0;
    end
    if (forward_new_1) begin
      gain_1 = gain_new_1;
    end else if (forward_old_1) begin
      gain_1 = gain_old_1;
    end else begin
      gain_1 = master_data_1;
    end
    sum_i_0 = add_select(gain_0[13:0], delta_i_0);
    sum_q_0 = add_select(gain_0[27:14], delta_q_0);
    sum_i_1 = add_select(gain_1[13:0], delta_i_1);
    sum_q_1 = add_select(gain_1[27:14], delta_q_1);
  end

  always_ff @(posedge gated_clk) begin
    gain_new_0 <= {saturate14(34'(sum_q_0)), saturate14(34'(sum_i_0))};
    gain_new_1 <= {saturate14(34'(sum_q_1)), saturate14(34'(sum_i_1))};
    gain_old_0 <= gain_new_0;
    gain_old_1 <= gain_new_1;
    write_bin_0 <= bin_0[12];
    write_bin_1 <= bin_1[12];
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      master_write_0 <= 1'b0;
      master_write_1 <= 1'b0;
    end else begin
      master_write_0 <= update[12];
      master_write_1 <= update[12];
    end
  end

  assign master_write_address_0 = write_bin_0;
  assign master_write_address_1 = write_bin_1;
  assign master_write_data_0 = gain_new_0;
  assign master_write_data_1 = gain_new_1;

endmodule
