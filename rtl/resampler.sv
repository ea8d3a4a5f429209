module resampler #(
  parameter int TAPS = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  input  logic              chip_valid,
  input  logic              chip_first,
  input  logic              chip_block,
  input  logic [1:0]        chip_phase,
  input  logic              chip_bypass,
  input  logic signed [2:0] chip0_i,
  input  logic signed [2:0] chip0_q,
  input  logic signed [2:0] chip1_i,
  input  logic signed [2:0] chip1_q,

  output logic [47:0]       x_i,
  output logic [47:0]       x_q,
  output logic [47:0]       x_absolute_i,
  output logic [47:0]       x_absolute_q,
  output logic              x_valid,
  output logic              x_first,
  output logic              x_block_start,
  output logic              x_bypass
);

  import resampler_coeffs::coefficient;

  localparam int WINDOW = TAPS + 2;
  localparam int SUM_WIDTH = 14;

  logic                    gated_clk;
  logic [3:0]              valid;
  logic [3:0]              first;
  logic [3:0]              block;
  logic [3:0]              bypass;
  logic signed [2:0]       window_i [WINDOW];
  logic signed [2:0]       window_q [WINDOW];
  logic signed [11:0]      product_i [4][TAPS];
  logic signed [11:0]      product_q [4][TAPS];
  logic [SUM_WIDTH-1:0]    partial_i [4][2];
  logic [SUM_WIDTH-1:0]    partial_q [4][2];

  function automatic logic signed [11:0] scaled(input logic signed [2:0] chip, input int weight);
    case (chip)
      3'sd1: scaled = 12'(weight);
      3'sd2: scaled = 12'(2 * weight);
      3'sd3: scaled = 12'(3 * weight);
      -3'sd1: scaled = 12'(-weight);
      -3'sd2: scaled = 12'(-2 * weight);
      -3'sd3: scaled = 12'(-3 * weight);
      default: scaled = 12'sd0;
    endcase
  endfunction

  hd_icg clock_gate (
    .clk     (clk),
    .enable  (rst || chip_valid || valid[2:0] != 3'b000),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 4'b0000;
    end else begin
      valid <= {valid[2:0], chip_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    first <= {first[2:0], chip_first};
    block <= {block[2:0], chip_block};
    bypass <= {bypass[2:0], chip_bypass};
  end

  // stage 1, chip window, newest chip in entry 0
  always_ff @(posedge gated_clk) begin
    if (chip_phase == 2'd2) begin
      window_i[0] <= chip0_i;
      window_q[0] <= chip0_q;
      for (int entry = 1; entry < WINDOW; entry++) begin
        window_i[entry] <= chip_first ? 3'sd0 : window_i[entry-1];
        window_q[entry] <= chip_first ? 3'sd0 : window_q[entry-1];
      end
    end else begin
      window_i[0] <= chip1_i;
      window_q[0] <= chip1_q;
      window_i[1] <= chip0_i;
      window_q[1] <= chip0_q;
      for (int entry = 2; entry < WINDOW; entry++) begin
        window_i[entry] <= chip_first ? 3'sd0 : window_i[entry-2];
        window_q[entry] <= chip_first ? 3'sd0 : window_q[entry-2];
      end
    end
  end

  // stage 2, coefficient select and tap products
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    for (genvar tap = 0; tap < TAPS; tap++) begin : taps
      // in phase r, lane l holds sample position (20 r + 5 l) / 12 chips past chip 5p
      localparam int WEIGHT_0 = coefficient(TAPS, (5 * lane) % 12 + 12 * tap);
      localparam int WEIGHT_1 = coefficient(TAPS, (20 + 5 * lane) % 12 + 12 * tap);
      localparam int WEIGHT_2 = coefficient(TAPS, (40 + 5 * lane) % 12 + 12 * tap);

      // window entry of chip floor(5m/12) - tap, counted from the newest chip 5p + 1, 5p + 3 or 5p + 4
      localparam int OFFSET_0 = 1 - (5 * lane) / 12 + tap;
      localparam int OFFSET_1 = 3 - (20 + 5 * lane) / 12 + tap;
      localparam int OFFSET_2 = 4 - (40 + 5 * lane) / 12 + tap;

      // every tap has its own copy of the phase, kept apart in synthesis, so that no register drives the whole product array
      logic [1:0] phase;

      (* keep *)
      always_ff @(posedge gated_clk) begin
        phase <= chip_phase;
      end

      always_ff @(posedge gated_clk) begin
        case (phase)
          2'd0: begin
            product_i[lane][tap] <= scaled(window_i[OFFSET_0], WEIGHT_0);
            product_q[lane][tap] <= scaled(window_q[OFFSET_0], WEIGHT_0);
          end
          2'd1: begin
            product_i[lane][tap] <= scaled(window_i[OFFSET_1], WEIGHT_1);
            product_q[lane][tap] <= scaled(window_q[OFFSET_1], WEIGHT_1);
          end
          default: begin
            product_i[lane][tap] <= scaled(window_i[OFFSET_2], WEIGHT_2);
            product_q[lane][tap] <= scaled(window_q[OFFSET_2], WEIGHT_2);
          end
        endcase
      end
    end

    // stage 3, tap products reduced to two partial sums
    logic [TAPS*SUM_WIDTH-1:0] operands_i;
    logic [TAPS*SUM_WIDTH-1:0] operands_q;
    logic [SUM_WIDTH-1:0]      reduced_i [2];
    logic [SUM_WIDTH-1:0]      reduced_q [2];

    for (genvar tap = 0; tap < TAPS; tap++) begin : extend
      assign operands_i[tap*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_i[lane][tap]);
      assign operands_q[tap*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_q[lane][tap]);
    end

    carry_save_tree #(
      .COUNT (TAPS),
      .WIDTH (SUM_WIDTH)
    ) tree_i (
      .operands (operands_i),
      .first    (reduced_i[0]),
      .second   (reduced_i[1])
    );

    carry_save_tree #(
      .COUNT (TAPS),
      .WIDTH (SUM_WIDTH)
    ) tree_q (
      .operands (operands_q),
      .first    (reduced_q[0]),
      .second   (reduced_q[1])
    );

    always_ff @(posedge gated_clk) begin
      for (int part = 0; part < 2; part++) begin
        partial_i[lane][part] <= reduced_i[part];
        partial_q[lane][part] <= reduced_q[part];
      end
    end

    // stage 4, final sum with rounding, x register
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SUM_WIDTH:0] total_i;
    logic [SUM_WIDTH:0] total_q;
    logic [SUM_WIDTH:0] negated_i;
    logic [SUM_WIDTH:0] negated_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // both operands carry a low 1, so bits 14 to 1 hold S + 1 and bits 14 to 2 hold (S + 1) >> 1
    assign total_i = {partial_i[lane][0], 1'b1} + {partial_i[lane][1], 1'b1};
    assign total_q = {partial_q[lane][0], 1'b1} + {partial_q[lane][1], 1'b1};

    // bits 14 to 1 hold -S, and -((S + 1) >> 1) equals (-S) >> 1, so |x| of a negative x needs no second carry chain
    assign negated_i = {~partial_i[lane][0], 1'b1} + {~partial_i[lane][1], 1'b1} + (SUM_WIDTH+1)'(2);
    assign negated_q = {~partial_q[lane][0], 1'b1} + {~partial_q[lane][1], 1'b1} + (SUM_WIDTH+1)'(2);

    always_ff @(posedge gated_clk) begin
      x_i[12*lane +: 12] <= saturated(total_i[SUM_WIDTH:2]);
      x_q[12*lane +: 12] <= saturated(total_q[SUM_WIDTH:2]);
      x_absolute_i[12*lane +: 12] <= total_i[SUM_WIDTH] ? limited(negated_i[SUM_WIDTH:2]) : saturated(total_i[SUM_WIDTH:2]);
      x_absolute_q[12*lane +: 12] <= total_q[SUM_WIDTH] ? limited(negated_q[SUM_WIDTH:2]) : saturated(total_q[SUM_WIDTH:2]);
    end
  end

  function automatic logic [11:0] saturated(input logic [SUM_WIDTH-2:0] value);
    if (!value[SUM_WIDTH-2] && value[SUM_WIDTH-3:11] != '0) begin
      saturated = 12'h7FF;
    end else if (value[SUM_WIDTH-2] && value[SUM_WIDTH-3:11] != '1) begin
      saturated = 12'h800;
    end else begin
      saturated = value[11:0];
    end
  endfunction

  // magnitude of a negative x, 2048 when x saturates
  function automatic logic [11:0] limited(input logic [SUM_WIDTH-2:0] value);
    if (value[SUM_WIDTH-2:11] != '0) begin
      limited = 12'h800;
    end else begin
      limited = value[11:0];
    end
  endfunction

  assign x_valid = valid[3];
  assign x_first = valid[3] && first[3];
  assign x_block_start = valid[3] && block[3];
  assign x_bypass = bypass[3];

endmodule
