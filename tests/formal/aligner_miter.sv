module aligner_miter (
  input logic       step,
  input logic       rst,
  input logic       start,
  input logic       kill,
  input logic [7:0] capture_signs,
  input logic [7:0] obs_signs
);

  // one core edge in every step, scan enable low as in functional mode
  logic clk;

  assign clk = 1'b1;

  logic       design_capture_read;
  logic [6:0] design_capture_address;
  logic       design_obs_read;
  logic [6:0] design_obs_address;
  logic       design_done;
  logic [5:0] design_lag;
  logic [7:0] design_metric;

  aligner u_design (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .start           (start),
    .kill            (kill),
    .capture_read    (design_capture_read),
    .capture_address (design_capture_address),
    .capture_signs   (capture_signs),
    .obs_read        (design_obs_read),
    .obs_address     (design_obs_address),
    .obs_signs       (obs_signs),
    .done            (design_done),
    .lag             (design_lag),
    .metric          (design_metric)
  );

  logic       mutant_capture_read;
  logic [6:0] mutant_capture_address;
  logic       mutant_obs_read;
  logic [6:0] mutant_obs_address;
  logic       mutant_done;
  logic [5:0] mutant_lag;
  logic [7:0] mutant_metric;

  aligner_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .start           (start),
    .kill            (kill),
    .capture_read    (mutant_capture_read),
    .capture_address (mutant_capture_address),
    .capture_signs   (capture_signs),
    .obs_read        (mutant_obs_read),
    .obs_address     (mutant_obs_address),
    .obs_signs       (obs_signs),
    .done            (mutant_done),
    .lag             (mutant_lag),
    .metric          (mutant_metric)
  );

  always_comb begin
    assert (design_capture_read == mutant_capture_read);
    assert (design_capture_address == mutant_capture_address);
    assert (design_obs_read == mutant_obs_read);
    assert (design_obs_address == mutant_obs_address);
    assert (design_done == mutant_done);
    assert (design_lag == mutant_lag);
    assert (design_metric == mutant_metric);
  end

  // Induction aids. The copies differ only from a reset or kill until the next sweep starts, and then only in
  // the sign bits that the observation load has not yet replaced, counted here as loads since the reset.
  logic [5:0] loads;

  always_ff @(posedge step) begin
    if (rst || kill) begin
      loads <= '0;
    end else if (u_design.obs_arrived && loads != 6'd32) begin
      loads <= loads + 6'd1;
    end
  end

  logic reset_seen;

  always_ff @(posedge step) begin
    if (rst || kill) begin
      reset_seen <= 1'b1;
    end
  end

  logic apart;

  assign apart = u_design.holding != u_mutant.holding;

  always_comb begin
    assert (loads <= 6'd32);
    assert (u_design.loading == u_mutant.loading);
    assert (u_design.load_count == u_mutant.load_count);
    assert (u_design.capture_arrived == u_mutant.capture_arrived);
    assert (u_design.obs_arrived == u_mutant.obs_arrived);
    assert (u_design.capture_waiting == u_mutant.capture_waiting);
    assert (u_design.obs_waiting == u_mutant.obs_waiting);
    assert (u_design.correlating == u_mutant.correlating);
    assert (u_design.lag_count == u_mutant.lag_count);
    assert (u_design.stage_valid == u_mutant.stage_valid);
    assert (u_design.x_signs == u_mutant.x_signs);
    assert (u_design.best_valid == u_mutant.best_valid);
    for (int k = 0; k < 7; k++) begin
      assert (u_design.stage_lag[k] == u_mutant.stage_lag[k]);
    end
    if (reset_seen) begin
      assert (u_design.obs_arrived == !u_design.obs_waiting);
    end
    if (u_design.loading) begin
      assert (u_design.load_count < 6'd32);
    end
    if (u_design.loading && u_design.load_count != '0) begin
      assert (u_design.obs_read);
    end
    if (u_design.loading && u_design.load_count > 6'd1) begin
      assert (u_design.obs_arrived);
    end
  end

  always_comb begin
    if (apart) begin
      assert (u_design.holding && !u_mutant.holding && reset_seen);
      assert (!u_design.correlating && u_design.stage_valid == '0);
      if (u_design.obs_waiting) begin
        assert (loads == '0);
      end
      if (u_design.loading) begin
        assert (loads + 6'd2 >= u_design.load_count);
      end
      if (!u_design.loading && u_design.obs_read) begin
        assert (loads >= 6'd30);
      end
      if (!u_design.loading && !u_design.obs_read && u_design.obs_arrived) begin
        assert (loads >= 6'd31);
      end
      for (int i = 0; i < 256; i++) begin
        if (i >= 256 - 8 * int'(loads)) begin
          assert (u_design.z_signs[i] == u_mutant.z_signs[i]);
        end
      end
    end else begin
      assert (u_design.z_signs == u_mutant.z_signs);
    end
  end

  // a valid slot of the metric pipeline holds the same sums in both copies
  always_comb begin
    if (u_design.stage_valid[0]) begin
      for (int g = 0; g < 8; g++) begin
        assert (u_design.count_a[g] == u_mutant.count_a[g] && u_design.count_b[g] == u_mutant.count_b[g]);
        assert (u_design.count_c[g] == u_mutant.count_c[g] && u_design.count_d[g] == u_mutant.count_d[g]);
      end
    end
    if (u_design.stage_valid[1]) begin
      for (int h = 0; h < 2; h++) begin
        assert (u_design.half_a[h] == u_mutant.half_a[h] && u_design.half_b[h] == u_mutant.half_b[h]);
        assert (u_design.half_c[h] == u_mutant.half_c[h] && u_design.half_d[h] == u_mutant.half_d[h]);
      end
    end
    if (u_design.stage_valid[2]) begin
      assert (u_design.total_a == u_mutant.total_a && u_design.total_b == u_mutant.total_b);
      assert (u_design.total_c == u_mutant.total_c && u_design.total_d == u_mutant.total_d);
    end
    if (u_design.stage_valid[3]) begin
      assert (u_design.real_half == u_mutant.real_half && u_design.imag_half == u_mutant.imag_half);
    end
    if (u_design.stage_valid[4]) begin
      assert (u_design.real_magnitude == u_mutant.real_magnitude && u_design.imag_magnitude == u_mutant.imag_magnitude);
    end
    if (u_design.stage_valid[5]) begin
      assert (u_design.lag_metric == u_mutant.lag_metric);
    end
  end

endmodule
