module hd_xreset (
  input  logic clk_a,
  input  logic rst_a,
  input  logic clk_b,
  input  logic rst_b,
  output logic stop_a,
  output logic clear_a,
  output logic stop_b,
  output logic clear_b
);

  // phases in gray order: open, stopped, clearing, waiting
  localparam logic [1:0] OPEN = 2'b00;
  localparam logic [1:0] STOPPED = 2'b01;
  localparam logic [1:0] CLEARING = 2'b11;
  localparam logic [1:0] WAITING = 2'b10;

  logic [1:0] phase_a;
  logic [1:0] phase_b;
  logic [1:0] far_phase_a;
  logic [1:0] far_phase_b;
  logic       pending_a;
  logic       pending_b;
  logic       far_pending_a;
  logic       far_pending_b;
  logic       far_reset_a;
  logic       far_reset_b;

  // every signal from the other side passes two flops
  hd_sync #(.WIDTH(4)) u_sync_b_to_a (
    .clk (clk_a),
    .rst (1'b0),
    .d   ({phase_b, pending_b, rst_b}),
    .q   ({far_phase_a, far_pending_a, far_reset_a})
  );

  hd_sync #(.WIDTH(4)) u_sync_a_to_b (
    .clk (clk_b),
    .rst (1'b0),
    .d   ({phase_a, pending_a, rst_a}),
    .q   ({far_phase_b, far_pending_b, far_reset_b})
  );

  // pending holds a reset until the side has cleared its end
  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      pending_a <= 1'b1;
    end else if (phase_a == CLEARING) begin
      pending_a <= 1'b0;
    end
  end

  always_ff @(posedge clk_b) begin
    if (rst_b) begin
      pending_b <= 1'b1;
    end else if (phase_b == CLEARING) begin
      pending_b <= 1'b0;
    end
  end

  // phases have no plain reset, because a reset of one side alone must not
  // break the lockstep. while both sides are in reset they are parked in
  // stopped, which also gives them a defined value at power-up. a side that
  // finds the far phase two steps away adopts it, side a first.
  logic park_a;
  logic park_b;
  logic adopt_a;
  logic adopt_b;

  assign park_a = ((rst_a || pending_a) && far_reset_a) || (rst_a && far_pending_a);
  assign park_b = ((rst_b || pending_b) && far_reset_b) || (rst_b && far_pending_b);
  assign adopt_a = (rst_a || pending_a) && far_phase_a == ~phase_a;
  assign adopt_b = (rst_b || pending_b) && !far_pending_b && far_phase_b == ~phase_b;

  always_ff @(posedge clk_a) begin
    if (park_a) begin
      phase_a <= STOPPED;
    end else if (adopt_a) begin
      phase_a <= far_phase_a;
    end else begin
      case (phase_a)
        OPEN: begin
          if (far_phase_a == STOPPED || ((rst_a || pending_a) && far_phase_a == OPEN)) begin
            phase_a <= STOPPED;
          end
        end
        STOPPED: begin
          if (far_phase_a == STOPPED || far_phase_a == CLEARING) begin
            phase_a <= CLEARING;
          end
        end
        CLEARING: begin
          if (!rst_a && (far_phase_a == CLEARING || far_phase_a == WAITING)) begin
            phase_a <= WAITING;
          end
        end
        default: begin
          if (far_phase_a == WAITING || far_phase_a == OPEN) begin
            phase_a <= OPEN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_b) begin
    if (park_b) begin
      phase_b <= STOPPED;
    end else if (adopt_b) begin
      phase_b <= far_phase_b;
    end else begin
      case (phase_b)
        OPEN: begin
          if (far_phase_b == STOPPED || ((rst_b || pending_b) && far_phase_b == OPEN)) begin
            phase_b <= STOPPED;
          end
        end
        STOPPED: begin
          if (far_phase_b == STOPPED || far_phase_b == CLEARING) begin
            phase_b <= CLEARING;
          end
        end
        CLEARING: begin
          if (!rst_b && (far_phase_b == CLEARING || far_phase_b == WAITING)) begin
            phase_b <= WAITING;
          end
        end
        default: begin
          if (far_phase_b == WAITING || far_phase_b == OPEN) begin
            phase_b <= OPEN;
          end
        end
      endcase
    end
  end

  // no transfer while either side holds a reset
  assign stop_a = rst_a || pending_a || far_pending_a || phase_a != OPEN;
  assign clear_a = phase_a == CLEARING;
  assign stop_b = rst_b || pending_b || far_pending_b || phase_b != OPEN;
  assign clear_b = phase_b == CLEARING;

endmodule
