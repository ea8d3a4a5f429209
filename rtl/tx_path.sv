module tx_path #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,
  input  logic        fifo_flush,

  input  logic [1:0]  cfg_mod,
  input  logic        cfg_pilots,
  input  logic        cfg_bypass,

  input  logic        copy_pending,
  output logic        copy_go,
  input  logic        lut_we,
  input  logic [5:0]  lut_addr,
  input  logic [27:0] lut_g0,
  input  logic [27:0] lut_g1,

  output logic [47:0] x_i,
  output logic [47:0] x_q,
  output logic        x_valid,
  output logic        x_block_start,

  output logic        underrun_set,
  output logic [7:0]  tx_latency,
  output logic        tx_latency_set,

  output logic [39:0] dac_i,
  output logic [39:0] dac_q,
  output logic        dac_valid
);

  logic              chip_valid;
  logic              chip_first;
  logic              chip_block;
  logic [1:0]        chip_phase;
  logic              chip_bypass;
  logic signed [2:0] chip0_i;
  logic signed [2:0] chip0_q;
  logic signed [2:0] chip1_i;
  logic signed [2:0] chip1_q;
  logic              x_first;
  logic [47:0]       x_absolute_i;
  logic [47:0]       x_absolute_q;
  logic              x_bypass;
  // lanes 1 to 3 carry the same flags as lane 0, so only lane 0's are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        lane_valid;
  logic [3:0]        lane_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              window_first;
  logic              measuring;
  logic [7:0]        cycle_count;

  framer #(
    .TAPS (TAPS)
  ) chip_framer (
    .clk          (clk),
    .rst          (rst),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_last    (fifo_last),
    .fifo_pop     (fifo_pop),
    .fifo_flush   (fifo_flush),
    .cfg_mod      (cfg_mod),
    .cfg_pilots   (cfg_pilots),
    .cfg_bypass   (cfg_bypass),
    .copy_pending (copy_pending),
    .copy_go      (copy_go),
    .chip_valid   (chip_valid),
    .chip_first   (chip_first),
    .chip_block   (chip_block),
    .chip_phase   (chip_phase),
    .chip_bypass  (chip_bypass),
    .chip0_i      (chip0_i),
    .chip0_q      (chip0_q),
    .chip1_i      (chip1_i),
    .chip1_q      (chip1_q),
    .underrun_set (underrun_set)
  );

  resampler #(
    .TAPS (TAPS)
  ) chip_resampler (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .chip_valid    (chip_valid),
    .chip_first    (chip_first),
    .chip_block    (chip_block),
    .chip_phase    (chip_phase),
    .chip_bypass   (chip_bypass),
    .chip0_i       (chip0_i),
    .chip0_q       (chip0_q),
    .chip1_i       (chip1_i),
    .chip1_q       (chip1_q),
    .x_i           (x_i),
    .x_q           (x_q),
    .x_absolute_i  (x_absolute_i),
    .x_absolute_q  (x_absolute_q),
    .x_valid       (x_valid),
    .x_first       (x_first),
    .x_block_start (x_block_start),
    .x_bypass      (x_bypass)
  );

  // lane l takes x(m-1) from lane l-1, and lane 0 from lane 3 one cycle later
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    localparam int PREVIOUS = (lane + 3) % 4;

    dpd_lane #(
      .PREVIOUS_REGISTERED (lane == 0)
    ) predistorter (
      .clk                 (clk),
      .rst                 (rst),
      .test_en             (test_en),
      .x_valid             (x_valid),
      .x_first             (x_first),
      .x_bypass            (x_bypass),
      .current_i           (x_i[12*lane +: 12]),
      .current_q           (x_q[12*lane +: 12]),
      .previous_i          (x_i[12*PREVIOUS +: 12]),
      .previous_q          (x_q[12*PREVIOUS +: 12]),
      .current_absolute_i  (x_absolute_i[12*lane +: 12]),
      .current_absolute_q  (x_absolute_q[12*lane +: 12]),
      .previous_absolute_i (x_absolute_i[12*PREVIOUS +: 12]),
      .previous_absolute_q (x_absolute_q[12*PREVIOUS +: 12]),
      .lut_we              (lut_we),
      .lut_addr            (lut_addr),
      .lut_g0              (lut_g0),
      .lut_g1              (lut_g1),
      .dac_i               (dac_i[10*lane +: 10]),
      .dac_q               (dac_q[10*lane +: 10]),
      .dac_valid           (lane_valid[lane]),
      .dac_first           (lane_first[lane])
    );
  end

  assign dac_valid = lane_valid[0];

  // latency from the window's first chips of a frame (cycle 1) to its first DAC cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      window_first <= 1'b0;
      measuring <= 1'b0;
      cycle_count <= 8'd0;
      tx_latency <= 8'd0;
      tx_latency_set <= 1'b0;
    end else begin
      window_first <= chip_valid && chip_first;
      tx_latency_set <= 1'b0;
      if (window_first) begin
        measuring <= 1'b1;
        cycle_count <= 8'd2;
      end else if (measuring && lane_first[0]) begin
        measuring <= 1'b0;
        tx_latency <= cycle_count;
        tx_latency_set <= 1'b1;
      end else if (measuring && cycle_count != 8'd255) begin
        cycle_count <= cycle_count + 8'd1;
      end
    end
  end

endmodule
