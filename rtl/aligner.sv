module aligner (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        start,
  input  logic        kill,
  output logic        capture_read,
  output logic [6:0]  capture_address,
  input  logic [7:0]  capture_signs,
  output logic        obs_read,
  output logic [6:0]  obs_address,
  input  logic [7:0]  obs_signs,
  output logic        done,
  output logic [5:0]  lag,
  output logic [7:0]  metric
);

  logic         loading;
  logic [5:0]   load_count;
  logic         capture_arrived;
  logic         obs_arrived;
  logic         correlating;
  logic         capture_waiting;
  logic         obs_waiting;
  logic         holding;
  logic [6:0]   lag_count;
  logic [6:0]   stage_valid;
  logic [5:0]   stage_lag [0:6];
  logic         active;
  logic         gated_clk;

  logic [127:0] x_signs;
  logic [255:0] z_signs;

  logic [63:0]  equal_a;
  logic [63:0]  equal_b;
  logic [63:0]  equal_c;
  logic [63:0]  equal_d;
  logic [3:0]   count_a [0:7];
  logic [3:0]   count_b [0:7];
  logic [3:0]   count_c [0:7];
  logic [3:0]   count_d [0:7];
  logic [5:0]   half_a [0:1];
  logic [5:0]   half_b [0:1];
  logic [5:0]   half_c [0:1];
  logic [5:0]   half_d [0:1];
  logic [6:0]   total_a;
  logic [6:0]   total_b;
  logic [6:0]   total_c;
  logic [6:0]   total_d;
  logic signed [7:0] real_half;
  logic signed [7:0] imag_half;
  logic [6:0]   real_magnitude;
  logic [6:0]   imag_magnitude;
  logic [7:0]   lag_metric;
  logic [7:0]   best_metric;
  logic [5:0]   best_lag;
  logic         best_valid;

  // load sequence
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      loading <= 1'b0;
      load_count <= '0;
      capture_read <= 1'b0;
      obs_read <= 1'b0;
      capture_arrived <= 1'b0;
      obs_arrived <= 1'b0;
      capture_waiting <= 1'b1;
      obs_waiting <= 1'b1;
    end else begin
      capture_read <= loading && (load_count < 6'd16);
      obs_read <= loading;
      capture_arrived <= capture_read;
      obs_arrived <= obs_read;
      capture_waiting <= !capture_read;
      obs_waiting <= !obs_read;
      if (start) begin
        loading <= 1'b1;
        load_count <= '0;
      end else if (loading) begin
        load_count <= load_count + 6'd1;
        if (load_count == 6'd31) begin
          loading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_address <= {2'd0, load_count[4:0]};
    obs_address <= {2'd0, load_count[4:0]};
  end

  // lag sweep
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      correlating <= 1'b0;
      holding <= 1'b1;
      lag_count <= '0;
      stage_valid <= '0;
      done <= 1'b0;
    end else begin
      done <= stage_valid[6] && (stage_lag[6] == 6'd63);
      stage_valid <= {stage_valid[5:0], correlating};
      if (obs_arrived && !obs_read) begin
        correlating <= 1'b1;
        holding <= 1'b0;
        lag_count <= '0;
      end else if (correlating) begin
        lag_count <= lag_count + 7'd1;
        if (lag_count == 7'd63) begin
          correlating <= 1'b0;
          holding <= 1'b1;
        end
      end
    end
  end

  assign active = loading || capture_read || capture_arrived || obs_read || obs_arrived || correlating || (stage_valid != '0);

  hd_icg clock_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // Sign registers. The upper halves shift on inverted copies of the controls, which synthesis
  // keeps apart from the true copies, so no control drives more than 128 bits.
  always_ff @(posedge gated_clk) begin
    if (capture_arrived) begin
      x_signs[127:64] <= {capture_signs, x_signs[127:72]};
    end
    if (!capture_waiting) begin
      x_signs[63:0] <= x_signs[71:8];
    end
    if (!obs_waiting) begin
      z_signs[255:128] <= {obs_signs, z_signs[255:136]};
    end else if (!holding) begin
      z_signs[255:128] <= {2'b00, z_signs[255:130]};
    end
    if (obs_arrived) begin
      z_signs[127:0] <= z_signs[135:8];
    end else if (correlating) begin
      z_signs[127:0] <= z_signs[129:2];
    end
  end

  // sign agreement counts
  always_comb begin
    for (int n = 0; n < 64; n++) begin
      equal_a[n] = ~(z_signs[2*n] ^ x_signs[2*n]);
      equal_b[n] = ~(z_signs[2*n + 1] ^ x_signs[2*n + 1]);
      equal_c[n] = ~(z_signs[2*n + 1] ^ x_signs[2*n]);
      equal_d[n] = ~(z_signs[2*n] ^ x_signs[2*n + 1]);
    end
  end

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + {3'd0, bits[i]};
    end
    return sum;
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < 8; g++) begin
      count_a[g] <= count_ones(equal_a[8*g +: 8]);
      count_b[g] <= count_ones(equal_b[8*g +: 8]);
      count_c[g] <= count_ones(equal_c[8*g +: 8]);
      count_d[g] <= count_ones(equal_d[8*g +: 8]);
    end
    stage_lag[0] <= lag_count[5:0];
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      half_a[h] <= ({2'd0, count_a[4*h]} + {2'd0, count_a[4*h + 1]}) + ({2'd0, count_a[4*h + 2]} + {2'd0, count_a[4*h + 3]});
      half_b[h] <= ({2'd0, count_b[4*h]} + {2'd0, count_b[4*h + 1]}) + ({2'd0, count_b[4*h + 2]} + {2'd0, count_b[4*h + 3]});
      half_c[h] <= ({2'd0, count_c[4*h]} + {2'd0, count_c[4*h + 1]}) + ({2'd0, count_c[4*h + 2]} + {2'd0, count_c[4*h + 3]});
      half_d[h] <= ({2'd0, count_d[4*h]} + {2'd0, count_d[4*h + 1]}) + ({2'd0, count_d[4*h + 2]} + {2'd0, count_d[4*h + 3]});
    end
    stage_lag[1] <= stage_lag[0];
  end

  always_ff @(posedge gated_clk) begin
    total_a <= {1'b0, half_a[0]} + {1'b0, half_a[1]};
    total_b <= {1'b0, half_b[0]} + {1'b0, half_b[1]};
    total_c <= {1'b0, half_c[0]} + {1'b0, half_c[1]};
    total_d <= {1'b0, half_d[0]} + {1'b0, half_d[1]};
    stage_lag[2] <= stage_lag[1];
  end

  // half of the real and imaginary sums
  always_ff @(posedge gated_clk) begin
    real_half <= $signed({1'b0, total_a}) + $signed({1'b0, total_b}) - 8'sd64;
    imag_half <= $signed({1'b0, total_c}) - $signed({1'b0, total_d});
    stage_lag[3] <= stage_lag[2];
  end

  always_ff @(posedge gated_clk) begin
    real_magnitude <= real_half[7] ? 7'(-real_half) : real_half[6:0];
    imag_magnitude <= imag_half[7] ? 7'(-imag_half) : imag_half[6:0];
    stage_lag[4] <= stage_lag[3];
  end

  // metric is twice the larger plus the smaller half magnitude
  always_ff @(posedge gated_clk) begin
    if (real_magnitude >= imag_magnitude) begin
      lag_metric <= {real_magnitude, 1'b0} + {1'b0, imag_magnitude};
    end else begin
      lag_metric <= {imag_magnitude, 1'b0} + {1'b0, real_magnitude};
    end
    stage_lag[5] <= stage_lag[4];
  end

  // earliest largest peak
  always_ff @(posedge gated_clk) begin
    stage_lag[6] <= stage_lag[5];
    if (stage_valid[5]) begin
      if (!best_valid || lag_metric > best_metric) begin
        best_metric <= lag_metric;
        best_lag <= stage_lag[5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      best_valid <= 1'b0;
    end else if (stage_valid[5]) begin
      best_valid <= 1'b1;
    end
  end

  assign lag = best_lag;
  assign metric = best_metric;

endmodule
