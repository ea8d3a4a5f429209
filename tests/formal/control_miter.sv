module control_miter (
  input logic       step,
  input logic       rst,
  input logic       start,
  input logic       abort,
  input logic [9:0] obs_delay,
  input logic [7:0] align_min,
  input logic       x_valid,
  input logic       x_block_start,
  input logic       crossing_stop,
  input logic       crossing_clear,
  input logic       done_sync,
  input logic       done_error,
  input logic       capture_busy,
  input logic       lms_done,
  input logic [7:0] align_metric,
  input logic [7:0] capture_signs,
  input logic [7:0] obs_signs
);

  logic clk;

  assign clk = 1'b1;

  // The aligner is driven by the design's copy and answers both copies. That is exact as long as every
  // output agrees, which is what is proved, since the mutant's copy would drive its own aligner alike.
  // Its metric is left free, which covers every value that the sign registers can give.
  logic       align_start;
  logic       kill;
  logic       align_done;
  logic [5:0] align_lag;
  logic [7:0] aligner_metric;
  logic       capture_read;
  logic [6:0] capture_address;
  logic       obs_read;
  logic [6:0] obs_address;

  aligner u_aligner (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .start           (align_start),
    .kill            (kill),
    .capture_read    (capture_read),
    .capture_address (capture_address),
    .capture_signs   (capture_signs),
    .obs_read        (obs_read),
    .obs_address     (obs_address),
    .obs_signs       (obs_signs),
    .done            (align_done),
    .lag             (align_lag),
    .metric          (aligner_metric)
  );

  logic       design_busy;
  logic       design_begin_capture;
  logic       design_trigger_toggle;
  logic [9:0] design_delay_held;
  logic       design_outstanding;
  logic       design_lms_start;
  logic       design_align_update;
  logic       design_dirty_set;
  logic       design_result_valid;
  logic [2:0] design_result;

  adapter_control u_design (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .abort          (abort),
    .obs_delay      (obs_delay),
    .align_min      (align_min),
    .x_valid        (x_valid),
    .x_block_start  (x_block_start),
    .crossing_stop  (crossing_stop),
    .crossing_clear (crossing_clear),
    .done_sync      (done_sync),
    .done_error     (done_error),
    .capture_busy   (capture_busy),
    .align_done     (align_done),
    .align_metric   (align_metric),
    .lms_done       (lms_done),
    .busy           (design_busy),
    .begin_capture  (design_begin_capture),
    .trigger_toggle (design_trigger_toggle),
    .delay_held     (design_delay_held),
    .outstanding    (design_outstanding),
    .align_start    (align_start),
    .lms_start      (design_lms_start),
    .kill           (kill),
    .align_update   (design_align_update),
    .dirty_set      (design_dirty_set),
    .result_valid   (design_result_valid),
    .result         (design_result)
  );

  logic       mutant_busy;
  logic       mutant_begin_capture;
  logic       mutant_trigger_toggle;
  logic [9:0] mutant_delay_held;
  logic       mutant_outstanding;
  logic       mutant_align_start;
  logic       mutant_lms_start;
  logic       mutant_kill;
  logic       mutant_align_update;
  logic       mutant_dirty_set;
  logic       mutant_result_valid;
  logic [2:0] mutant_result;

  adapter_control_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .abort          (abort),
    .obs_delay      (obs_delay),
    .align_min      (align_min),
    .x_valid        (x_valid),
    .x_block_start  (x_block_start),
    .crossing_stop  (crossing_stop),
    .crossing_clear (crossing_clear),
    .done_sync      (done_sync),
    .done_error     (done_error),
    .capture_busy   (capture_busy),
    .align_done     (align_done),
    .align_metric   (align_metric),
    .lms_done       (lms_done),
    .busy           (mutant_busy),
    .begin_capture  (mutant_begin_capture),
    .trigger_toggle (mutant_trigger_toggle),
    .delay_held     (mutant_delay_held),
    .outstanding    (mutant_outstanding),
    .align_start    (mutant_align_start),
    .lms_start      (mutant_lms_start),
    .kill           (mutant_kill),
    .align_update   (mutant_align_update),
    .dirty_set      (mutant_dirty_set),
    .result_valid   (mutant_result_valid),
    .result         (mutant_result)
  );

  always_comb begin
    assert (design_busy == mutant_busy);
    assert (design_begin_capture == mutant_begin_capture);
    assert (design_trigger_toggle == mutant_trigger_toggle);
    assert (design_delay_held == mutant_delay_held);
    assert (design_outstanding == mutant_outstanding);
    assert (align_start == mutant_align_start);
    assert (design_lms_start == mutant_lms_start);
    assert (kill == mutant_kill);
    assert (design_align_update == mutant_align_update);
    assert (design_dirty_set == mutant_dirty_set);
    assert (design_result_valid == mutant_result_valid);
    assert (design_result == mutant_result);
  end

  // induction aids: the aligner is busy only in the alignment state, and the copies hold the same state
  logic aligner_busy;

  assign aligner_busy = u_aligner.loading || u_aligner.capture_read || u_aligner.capture_arrived || u_aligner.obs_read
                        || u_aligner.obs_arrived || u_aligner.correlating || u_aligner.stage_valid != '0 || u_aligner.done;

  logic aligner_loading;
  logic aligner_sweeping;

  assign aligner_loading = u_aligner.loading || u_aligner.capture_read || u_aligner.capture_arrived || u_aligner.obs_read
                           || u_aligner.obs_arrived;
  assign aligner_sweeping = u_aligner.correlating || u_aligner.stage_valid != '0;

  // lag sweep: the pipeline holds consecutive lags behind the count, without gaps while the count runs
  always_comb begin
    if (u_aligner.correlating) begin
      assert (u_aligner.lag_count < 7'd64);
      assert (u_aligner.lag_count == 7'd0 || u_aligner.stage_valid[0]);
    end
    if (u_aligner.stage_valid[0]) begin
      assert ({1'b0, u_aligner.stage_lag[0]} + 7'd1 == u_aligner.lag_count);
    end
    for (int k = 0; k < 6; k++) begin
      if (u_aligner.stage_valid[k] && u_aligner.stage_valid[k + 1]) begin
        assert ({1'b0, u_aligner.stage_lag[k + 1]} + 7'd1 == {1'b0, u_aligner.stage_lag[k]});
      end
      if (u_aligner.correlating && u_aligner.stage_valid[k + 1]) begin
        assert (u_aligner.stage_valid[k]);
      end
    end
  end

  always_comb begin
    assert (!(aligner_loading && aligner_sweeping));
    assert (!(u_aligner.done && (aligner_loading || aligner_sweeping)));
    if (aligner_busy || align_start) begin
      assert (3'(u_design.state) == 3'd3);
    end
    assert (u_design.state == u_mutant.state);
    assert (u_design.done_seen == u_mutant.done_seen);
    assert (u_design.done_received == u_mutant.done_received);
    assert (u_design.error_received == u_mutant.error_received);
    assert (u_design.timeout_count == u_mutant.timeout_count);
  end

endmodule
