module adapter_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        abort,
  input  logic [9:0]  obs_delay,
  input  logic [7:0]  align_min,
  input  logic        x_valid,
  input  logic        x_block_start,
  input  logic        crossing_stop,
  input  logic        crossing_clear,
  input  logic        done_sync,
  input  logic        done_error,
  input  logic        capture_busy,
  input  logic        align_done,
  input  logic [7:0]  align_metric,
  input  logic        lms_done,
  output logic        busy,
  output logic        begin_capture,
  output logic        trigger_toggle,
  output logic [9:0]  delay_held,
  output logic        outstanding,
  output logic        align_start,
  output logic        lms_start,
  output logic        kill,
  output logic        align_update,
  output logic        dirty_set,
  output logic        result_valid,
  output logic [2:0]  result
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    OBSERVE,
    ALIGN,
    LMS
  } state_t;

  localparam logic [2:0] RESULT_SUCCESS = 3'd1;
  localparam logic [2:0] RESULT_GAP = 3'd2;
  localparam logic [2:0] RESULT_TIMEOUT = 3'd3;
  localparam logic [2:0] RESULT_ALIGN = 3'd4;
  localparam logic [2:0] RESULT_ABORT = 3'd5;
  localparam logic [2:0] RESULT_OBS_RESET = 3'd6;

  state_t      state;
  logic        done_seen;
  logic        done_edge;
  logic        done_received;
  logic        error_received;
  logic [10:0] timeout_count;
  logic        waiting;

  assign busy = (state != IDLE);
  assign begin_capture = (state == ARM) && x_block_start && x_valid && !abort && !crossing_stop;
  assign done_edge = (done_sync != done_seen) && !crossing_stop;
  assign outstanding = (trigger_toggle != done_seen);
  assign waiting = (state == ARM) || (state == OBSERVE);
  assign kill = abort || rst;

  // done crossing, core end
  always_ff @(posedge clk) begin
    if (rst || crossing_clear) begin
      trigger_toggle <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      if (begin_capture) begin
        trigger_toggle <= ~trigger_toggle;
      end
      if (done_edge) begin
        done_seen <= done_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      delay_held <= obs_delay;
    end
  end

  // run sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done_received <= 1'b0;
      error_received <= 1'b0;
      timeout_count <= '0;
      align_start <= 1'b0;
      lms_start <= 1'b0;
      align_update <= 1'b0;
      dirty_set <= 1'b0;
      result_valid <= 1'b0;
      result <= '0;
    end else begin
      align_start <= 1'b0;
      lms_start <= 1'b0;
      align_update <= 1'b0;
      dirty_set <= 1'b0;
      result_valid <= 1'b0;
      if (abort && busy) begin
        state <= IDLE;
        result_valid <= 1'b1;
        result <= RESULT_ABORT;
      end else if (waiting && (crossing_stop || crossing_clear)) begin
        state <= IDLE;
        result_valid <= 1'b1;
        result <= RESULT_OBS_RESET;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= ARM;
              done_received <= 1'b0;
              error_received <= 1'b0;
            end
          end
          ARM: begin
            if (begin_capture) begin
              state <= OBSERVE;
              timeout_count <= {1'b0, delay_held} + 11'd192;
            end
          end
          OBSERVE: begin
            if (done_edge) begin
              done_received <= 1'b1;
              error_received <= done_error;
            end
            if (timeout_count != '0) begin
              timeout_count <= timeout_count - 11'd1;
            end
            if (done_received && !capture_busy) begin
              if (error_received) begin
                state <= IDLE;
                result_valid <= 1'b1;
                result <= RESULT_GAP;
              end else begin
                state <= ALIGN;
                align_start <= 1'b1;
              end
            end else if (!done_received && !done_edge && timeout_count == '0) begin
              state <= IDLE;
              result_valid <= 1'b1;
              result <= RESULT_TIMEOUT;
            end
          end
          ALIGN: begin
            if (align_done) begin
              align_update <= 1'b1;
              if (align_metric < align_min) begin
                state <= IDLE;
                result_valid <= 1'b1;
                result <= RESULT_ALIGN;
              end else begin
                state <= LMS;
                lms_start <= 1'b1;
                dirty_set <= 1'b1;
              end
            end
          end
          LMS: begin
            if (lms_done) begin
              state <= IDLE;
              result_valid <= 1'b1;
              result <= RESULT_SUCCESS;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
