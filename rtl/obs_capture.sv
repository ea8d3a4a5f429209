module obs_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        stop,
  input  logic        clear,
  input  logic        trigger_toggle,
  input  logic [9:0]  delay,
  input  logic [31:0] obs_i,
  input  logic [31:0] obs_q,
  input  logic        obs_valid,
  output logic        done_toggle,
  output logic        done_error,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WINDOW
  } state_t;

  state_t      state;
  logic        trigger_sync;
  logic        trigger_seen;
  logic        trigger_edge;
  logic [9:0]  delay_count;
  logic [6:0]  word;
  logic        gated_clk;
  logic [31:0] sample_i;
  logic [31:0] sample_q;
  logic        sample_valid;
  logic [63:0] packed_word;

  // trigger crossing
  hd_sync #(.WIDTH(1), .STAGES(2)) trigger_synchronizer (
    .clk (clk),
    .rst (rst | clear),
    .d   (trigger_toggle),
    .q   (trigger_sync)
  );

  assign trigger_edge = (trigger_sync != trigger_seen) && !stop;

  // window control
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= IDLE;
      trigger_seen <= 1'b0;
      done_toggle <= 1'b0;
      done_error <= 1'b0;
      delay_count <= '0;
      word <= '0;
      write_enable <= 1'b0;
    end else if (stop) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      case (state)
        IDLE: begin
          if (trigger_edge) begin
            trigger_seen <= trigger_sync;
            delay_count <= delay;
            state <= WAIT;
          end
        end
        WAIT: begin
          word <= '0;
          if (delay_count == '0) begin
            state <= WINDOW;
          end else begin
            delay_count <= delay_count - 10'd1;
          end
        end
        WINDOW: begin
          if (sample_valid) begin
            write_enable <= 1'b1;
            word <= word + 7'd1;
            if (word == 7'd127) begin
              done_toggle <= ~done_toggle;
              done_error <= 1'b0;
              state <= IDLE;
            end
          end else begin
            done_toggle <= ~done_toggle;
            done_error <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // input and write registers
  hd_icg clock_gate (
    .clk     (clk),
    .enable  (state != IDLE),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      packed_word[16*lane +: 8] = sample_i[8*lane +: 8];
      packed_word[16*lane + 8 +: 8] = sample_q[8*lane +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    sample_i <= obs_i;
    sample_q <= obs_q;
    sample_valid <= obs_valid;
    write_address <= word;
    write_data <= packed_word;
  end

endmodule
