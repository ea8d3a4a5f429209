module dpd_lane #(
  parameter bit PREVIOUS_REGISTERED = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic               x_valid,
  input  logic               x_first,
  input  logic               x_bypass,
  input  logic signed [11:0] current_i,
  input  logic signed [11:0] current_q,
  input  logic signed [11:0] previous_i,
  input  logic signed [11:0] previous_q,
  input  logic [11:0]        current_absolute_i,
  input  logic [11:0]        current_absolute_q,
  input  logic [11:0]        previous_absolute_i,
  input  logic [11:0]        previous_absolute_q,

  input  logic               lut_we,
  input  logic [5:0]         lut_addr,
  input  logic [27:0]        lut_g0,
  input  logic [27:0]        lut_g1,

  output logic [9:0]         dac_i,
  output logic [9:0]         dac_q,
  output logic               dac_valid,
  output logic               dac_first
);

  localparam logic [27:0] UNITY_GAIN = 28'd4096;
  localparam logic [27:0] ROUNDING = 28'd8192;

  logic               gated_clk;
  logic               copy_clk;
  logic [11:5]        valid;
  logic [11:5]        first;
  logic [6:5]         bypass;

  logic signed [11:0] earlier_i;
  logic signed [11:0] earlier_q;
  logic [11:0]        earlier_absolute_i;
  logic [11:0]        earlier_absolute_q;
  logic [5:0]         current_bin;
  logic [5:0]         previous_bin;

  logic               copy_write;
  logic [5:0]         copy_address;
  logic [27:0]        copy_g0;
  logic [27:0]        copy_g1;

  logic               ram_enable;
  logic               ram_write;
  logic [5:0]         ram_address_0;
  logic [5:0]         ram_address_1;
  logic [27:0]        ram_data_0;
  logic [27:0]        ram_data_1;
  logic [27:0]        read_0;
  logic [27:0]        read_1;

  logic signed [11:0] sample_5 [4];
  logic signed [11:0] sample_6 [4];
  logic [27:0]        gain_0;
  logic [27:0]        gain_1;
  logic [5:0]         digit_one [4];
  logic [5:0]         digit_two [4];
  logic [5:0]         digit_negative [4];
  logic [27:0]        product_first [8];
  logic [27:0]        product_second [8];
  logic [27:0]        product_first_8 [8];
  logic [27:0]        product_second_8 [8];
  logic [27:0]        tap_first [2];
  logic [27:0]        tap_second [2];
  logic [27:0]        tap_first_9 [2];
  logic [27:0]        tap_second_9 [2];
  logic [27:0]        total [2];
  logic [13:0]        total_10 [2];
  logic [9:0]         saturated_11 [2];

  hd_icg clock_gate (
    .clk     (clk),
    .enable  (rst || x_valid || valid != '0 || dac_valid || copy_write),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  hd_icg copy_gate (
    .clk     (clk),
    .enable  (lut_we),
    .test_en (test_en),
    .gclk    (copy_clk)
  );

  // stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      copy_write <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      valid <= {valid[10:5], x_valid};
      copy_write <= lut_we;
      ram_enable <= (x_valid && !x_bypass) || copy_write;
      ram_write <= copy_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    first <= {first[10:5], x_first};
    bypass <= {bypass[5], x_bypass};
  end

  // copy bus, registered once inside the lane
  always_ff @(posedge copy_clk) begin
    copy_address <= lut_addr;
    copy_g0 <= lut_g0;
    copy_g1 <= lut_g1;
  end

  // x(n-1) of lane 0 is lane 3's sample of the previous cycle, zero at a frame start
  if (PREVIOUS_REGISTERED) begin : linked
    logic signed [11:0] linked_i;
    logic signed [11:0] linked_q;
    logic [11:0]        linked_absolute_i;
    logic [11:0]        linked_absolute_q;

    always_ff @(posedge gated_clk) begin
      linked_i <= previous_i;
      linked_q <= previous_q;
      linked_absolute_i <= previous_absolute_i;
      linked_absolute_q <= previous_absolute_q;
    end

    assign earlier_i = x_first ? 12'sd0 : linked_i;
    assign earlier_q = x_first ? 12'sd0 : linked_q;
    assign earlier_absolute_i = x_first ? 12'd0 : linked_absolute_i;
    assign earlier_absolute_q = x_first ? 12'd0 : linked_absolute_q;
  end else begin : direct
    assign earlier_i = previous_i;
    assign earlier_q = previous_q;
    assign earlier_absolute_i = previous_absolute_i;
    assign earlier_absolute_q = previous_absolute_q;
  end

  // stage 5, bins and macro address registers, from magnitudes that the x stage registers beside x
  magnitude_bin current_magnitude (
    .absolute_i (current_absolute_i),
    .absolute_q (current_absolute_q),
    .bin        (current_bin)
  );

  magnitude_bin previous_magnitude (
    .absolute_i (earlier_absolute_i),
    .absolute_q (earlier_absolute_q),
    .bin        (previous_bin)
  );

  always_ff @(posedge gated_clk) begin
    ram_address_0 <= copy_write ? copy_address : current_bin;
    ram_address_1 <= copy_write ? copy_address : previous_bin;
    ram_data_0 <= copy_g0;
    ram_data_1 <= copy_g1;
    sample_5[0] <= current_i;
    sample_5[1] <= current_q;
    sample_5[2] <= earlier_i;
    sample_5[3] <= earlier_q;
  end

  // stage 6, macro read
  hd_ram_lut table_0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address_0),
    .write_data (ram_data_0),
    .read_data  (read_0)
  );

  hd_ram_lut table_1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address_1),
    .write_data (ram_data_1),
    .read_data  (read_1)
  );

  always_ff @(posedge gated_clk) begin
    for (int operand = 0; operand < 4; operand++) begin
      sample_6[operand] <= sample_5[operand];
    end
  end

  // stage 7, gain registers and booth digits of the samples
  always_ff @(posedge gated_clk) begin
    gain_0 <= bypass[6] ? UNITY_GAIN : read_0;
    gain_1 <= bypass[6] ? 28'd0 : read_1;
    for (int operand = 0; operand < 4; operand++) begin
      for (int digit = 0; digit < 6; digit++) begin
        logic high;
        logic middle;
        logic low;

        high = sample_6[operand][2*digit+1];
        middle = sample_6[operand][2*digit];
        low = (digit == 0) ? 1'b0 : sample_6[operand][2*digit-1];
        digit_one[operand][digit] <= middle ^ low;
        digit_two[operand][digit] <= (high && !middle && !low) || (!high && middle && low);
        digit_negative[operand][digit] <= high;
      end
    end
  end

  // stage 8, partial products reduced to carry-save pairs
  // I = xI g0I - xQ g0Q + pI g1I - pQ g1Q and Q = xI g0Q + xQ g0I + pI g1Q + pQ g1I
  // products 0 to 3 form I and 4 to 7 form Q, operand p % 4 being xI, xQ, pI, pQ
  for (genvar product = 0; product < 8; product++) begin : products
    localparam int OPERAND = product % 4;
    localparam bit GAIN_HIGH = ((product % 2) ^ (product / 4)) == 1;
    localparam bit NEGATED = product < 4 && product % 2 == 1;

    logic [27:0]        gain_word;
    logic signed [13:0] gain;

    assign gain_word = (OPERAND < 2) ? gain_0 : gain_1;
    assign gain = GAIN_HIGH ? gain_word[27:14] : gain_word[13:0];

    booth_product multiplier (
      .digit_one      (digit_one[OPERAND]),
      .digit_two      (digit_two[OPERAND]),
      .digit_negative (digit_negative[OPERAND] ^ {6{NEGATED}}),
      .gain           (gain),
      .first          (product_first[product]),
      .second         (product_second[product])
    );
  end

  always_ff @(posedge gated_clk) begin
    for (int product = 0; product < 8; product++) begin
      product_first_8[product] <= product_first[product];
      product_second_8[product] <= product_second[product];
    end
  end

  // stage 9, both taps and the rounding constant reduced to one pair
  for (genvar part = 0; part < 2; part++) begin : taps
    logic [9*28-1:0] operands;

    for (genvar product = 0; product < 4; product++) begin : terms
      assign operands[(2*product)*28 +: 28] = product_first_8[4*part+product];
      assign operands[(2*product+1)*28 +: 28] = product_second_8[4*part+product];
    end
    assign operands[8*28 +: 28] = ROUNDING;

    carry_save_tree #(
      .COUNT (9),
      .WIDTH (28)
    ) tree (
      .operands (operands),
      .first    (tap_first[part]),
      .second   (tap_second[part])
    );

    assign total[part] = tap_first_9[part] + tap_second_9[part];
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      tap_first_9[part] <= tap_first[part];
      tap_second_9[part] <= tap_second[part];
    end
  end

  // stage 10, carry-propagate sum, only the bits at and above 2^14 are kept
  always_ff @(posedge gated_clk) begin
    total_10[0] <= total[0][27:14];
    total_10[1] <= total[1][27:14];
  end

  // stage 11, saturation to 10 bits
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      if (!total_10[part][13] && total_10[part][12:9] != 4'b0000) begin
        saturated_11[part] <= 10'h1FF;
      end else if (total_10[part][13] && total_10[part][12:9] != 4'b1111) begin
        saturated_11[part] <= 10'h200;
      end else begin
        saturated_11[part] <= total_10[part][9:0];
      end
    end
  end

  // stage 12, DAC registers, zero between frames
  always_ff @(posedge gated_clk) begin
    if (rst || !valid[11]) begin
      dac_i <= 10'd0;
      dac_q <= 10'd0;
    end else begin
      dac_i <= saturated_11[0];
      dac_q <= saturated_11[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_valid <= 1'b0;
      dac_first <= 1'b0;
    end else begin
      dac_valid <= valid[11];
      dac_first <= valid[11] && first[11];
    end
  end

endmodule
