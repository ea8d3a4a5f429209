module adapter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        obs_clk,
  input  logic        obs_rst,
  input  logic [31:0] obs_i,
  input  logic [31:0] obs_q,
  input  logic        obs_valid,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic [1:0]  cfg_mod,
  output logic        cfg_pilots,
  output logic        cfg_bypass,
  output logic        copy_pending,
  input  logic        copy_go,
  output logic        lut_we,
  output logic [5:0]  lut_addr,
  output logic [27:0] lut_g0,
  output logic [27:0] lut_g1,
  input  logic [47:0] x_i,
  input  logic [47:0] x_q,
  input  logic        x_valid,
  input  logic        x_block_start,
  input  logic        underrun_set,
  input  logic [7:0]  tx_latency,
  input  logic        tx_latency_set
);

  // register settings and commands
  logic [9:0]  obs_delay;
  logic [15:0] norm_i;
  logic [15:0] norm_q;
  logic [4:0]  step_shift;
  logic [7:0]  align_min;
  logic        start;
  logic        abort;
  logic        copy_request;
  logic        copy_finished;

  // run state
  logic        run_busy;
  logic        begin_capture;
  logic        trigger_toggle;
  logic [9:0]  delay_held;
  logic        outstanding;
  logic        align_start;
  logic        lms_start;
  logic        kill;
  logic        align_update;
  logic        dirty_set;
  logic        result_valid;
  logic [2:0]  result;
  logic        capture_busy;
  logic        align_done;
  logic [5:0]  align_lag;
  logic [7:0]  align_metric;
  logic        lms_done;

  // crossing
  logic        core_stop;
  logic        core_clear;
  logic        obs_stop;
  logic        obs_clear;
  logic        done_toggle;
  logic        done_error;
  logic        done_sync;

  logic [7:0]  capture_signs;
  logic [7:0]  obs_signs;

  // macro requests
  logic        capture_write;
  logic [6:0]  capture_write_address;
  logic [63:0] capture_write_data_a;
  logic [63:0] capture_write_data_b;
  logic        align_capture_read;
  logic [6:0]  align_capture_address;
  logic        align_obs_read;
  logic [6:0]  align_obs_address;
  logic        lms_capture_read;
  logic [6:0]  lms_capture_address;
  logic        lms_obs_read;
  logic [6:0]  lms_obs_address;
  logic        lms_master_read;
  logic [5:0]  lms_read_address_0;
  logic [5:0]  lms_read_address_1;
  logic        lms_write_0;
  logic        lms_write_1;
  logic [5:0]  lms_write_address_0;
  logic [5:0]  lms_write_address_1;
  logic [27:0] lms_write_data_0;
  logic [27:0] lms_write_data_1;
  logic        copy_master_read;
  logic [5:0]  copy_master_address;
  logic        regs_capture_read_a;
  logic        regs_capture_read_b;
  logic        regs_obs_read;
  logic        regs_master_read_0;
  logic        regs_master_read_1;
  logic        regs_master_write_0;
  logic        regs_master_write_1;
  logic [6:0]  regs_address;
  logic [27:0] regs_write_data;
  logic        obs_write;
  logic [6:0]  obs_write_address;
  logic [63:0] obs_write_data;

  // macro pins
  logic        capture_enable_a;
  logic        capture_enable_b;
  logic [6:0]  capture_address_a;
  logic [6:0]  capture_address_b;
  logic [63:0] capture_data_a;
  logic [63:0] capture_data_b;
  logic        obs_read;
  logic [6:0]  obs_read_address;
  logic [63:0] obs_data;
  logic        master_read_0;
  logic        master_read_1;
  logic [5:0]  master_read_address_0;
  logic [5:0]  master_read_address_1;
  logic        master_write_0;
  logic        master_write_1;
  logic [5:0]  master_write_address_0;
  logic [5:0]  master_write_address_1;
  logic [27:0] master_write_data_0;
  logic [27:0] master_write_data_1;
  // the master holds gains in bits 27 to 0 and zero above
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] master_data_0;
  logic [63:0] master_data_1;
  /* verilator lint_on UNUSEDSIGNAL */

  regs registers (
    .clk               (clk),
    .rst               (rst),
    .bus_req           (bus_req),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .cfg_mod           (cfg_mod),
    .cfg_pilots        (cfg_pilots),
    .cfg_bypass        (cfg_bypass),
    .obs_delay         (obs_delay),
    .norm_i            (norm_i),
    .norm_q            (norm_q),
    .step_shift        (step_shift),
    .align_min         (align_min),
    .start             (start),
    .abort             (abort),
    .copy_request      (copy_request),
    .run_busy          (run_busy),
    .copy_pending      (copy_pending),
    .copy_finished     (copy_finished),
    .outstanding       (outstanding),
    .result_valid      (result_valid),
    .result            (result),
    .align_update      (align_update),
    .align_lag         (align_lag),
    .align_metric      (align_metric),
    .dirty_set         (dirty_set),
    .underrun_set      (underrun_set),
    .tx_latency        (tx_latency),
    .tx_latency_set    (tx_latency_set),
    .capture_read_a    (regs_capture_read_a),
    .capture_read_b    (regs_capture_read_b),
    .obs_read          (regs_obs_read),
    .master_read_0     (regs_master_read_0),
    .master_read_1     (regs_master_read_1),
    .master_write_0    (regs_master_write_0),
    .master_write_1    (regs_master_write_1),
    .memory_address    (regs_address),
    .master_write_data (regs_write_data),
    .capture_data_a    (capture_data_a),
    .capture_data_b    (capture_data_b),
    .obs_data          (obs_data),
    .master_data_0     (master_data_0[27:0]),
    .master_data_1     (master_data_1[27:0])
  );

  adapter_control control (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .abort          (abort),
    .obs_delay      (obs_delay),
    .align_min      (align_min),
    .x_valid        (x_valid),
    .x_block_start  (x_block_start),
    .crossing_stop  (core_stop),
    .crossing_clear (core_clear),
    .done_sync      (done_sync),
    .done_error     (done_error),
    .capture_busy   (capture_busy),
    .align_done     (align_done),
    .align_metric   (align_metric),
    .lms_done       (lms_done),
    .busy           (run_busy),
    .begin_capture  (begin_capture),
    .trigger_toggle (trigger_toggle),
    .delay_held     (delay_held),
    .outstanding    (outstanding),
    .align_start    (align_start),
    .lms_start      (lms_start),
    .kill           (kill),
    .align_update   (align_update),
    .dirty_set      (dirty_set),
    .result_valid   (result_valid),
    .result         (result)
  );

  // core and obs crossing
  hd_xreset crossing_reset (
    .clk_a   (clk),
    .rst_a   (rst),
    .clk_b   (obs_clk),
    .rst_b   (obs_rst),
    .stop_a  (core_stop),
    .clear_a (core_clear),
    .stop_b  (obs_stop),
    .clear_b (obs_clear)
  );

  hd_sync #(.WIDTH(1), .STAGES(2)) done_synchronizer (
    .clk (clk),
    .rst (rst | core_clear),
    .d   (done_toggle),
    .q   (done_sync)
  );

  input_capture capture (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .begin_capture (begin_capture),
    .cancel        (!run_busy),
    .x_i           (x_i),
    .x_q           (x_q),
    .busy          (capture_busy),
    .write_enable  (capture_write),
    .write_address (capture_write_address),
    .write_data_a  (capture_write_data_a),
    .write_data_b  (capture_write_data_b)
  );

  obs_capture observation (
    .clk            (obs_clk),
    .rst            (obs_rst),
    .test_en        (test_en),
    .stop           (obs_stop),
    .clear          (obs_clear),
    .trigger_toggle (trigger_toggle),
    .delay          (delay_held),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .obs_valid      (obs_valid),
    .done_toggle    (done_toggle),
    .done_error     (done_error),
    .write_enable   (obs_write),
    .write_address  (obs_write_address),
    .write_data     (obs_write_data)
  );

  aligner alignment (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .start           (align_start),
    .kill            (kill),
    .capture_read    (align_capture_read),
    .capture_address (align_capture_address),
    .capture_signs   (capture_signs),
    .obs_read        (align_obs_read),
    .obs_address     (align_obs_address),
    .obs_signs       (obs_signs),
    .done            (align_done),
    .lag             (align_lag),
    .metric          (align_metric)
  );

  lms_update lms (
    .clk                    (clk),
    .rst                    (rst),
    .test_en                (test_en),
    .start                  (lms_start),
    .kill                   (kill),
    .lag                    (align_lag),
    .norm_i                 (norm_i),
    .norm_q                 (norm_q),
    .shift                  (step_shift),
    .capture_read           (lms_capture_read),
    .capture_address        (lms_capture_address),
    .capture_data_a         (capture_data_a[47:0]),
    .capture_data_b         (capture_data_b[47:0]),
    .obs_read               (lms_obs_read),
    .obs_address            (lms_obs_address),
    .obs_data               (obs_data),
    .master_read            (lms_master_read),
    .master_read_address_0  (lms_read_address_0),
    .master_read_address_1  (lms_read_address_1),
    .master_data_0          (master_data_0[27:0]),
    .master_data_1          (master_data_1[27:0]),
    .master_write_0         (lms_write_0),
    .master_write_1         (lms_write_1),
    .master_write_address_0 (lms_write_address_0),
    .master_write_address_1 (lms_write_address_1),
    .master_write_data_0    (lms_write_data_0),
    .master_write_data_1    (lms_write_data_1),
    .done                   (lms_done)
  );

  copy_engine copy (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .request        (copy_request),
    .copy_go        (copy_go),
    .copy_pending   (copy_pending),
    .finished       (copy_finished),
    .master_read    (copy_master_read),
    .master_address (copy_master_address),
    .master_data_0  (master_data_0[27:0]),
    .master_data_1  (master_data_1[27:0]),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_g0         (lut_g0),
    .lut_g1         (lut_g1)
  );

  // macro port selection, every request is zero while its owner is idle
  assign capture_enable_a = capture_write || align_capture_read || lms_capture_read || regs_capture_read_a;
  assign capture_enable_b = capture_write || align_capture_read || lms_capture_read || regs_capture_read_b;
  assign capture_address_a = ({7{capture_write}} & capture_write_address)
                           | ({7{align_capture_read}} & align_capture_address)
                           | ({7{lms_capture_read}} & lms_capture_address)
                           | ({7{regs_capture_read_a}} & regs_address);
  assign capture_address_b = ({7{capture_write}} & capture_write_address)
                           | ({7{align_capture_read}} & align_capture_address)
                           | ({7{lms_capture_read}} & lms_capture_address)
                           | ({7{regs_capture_read_b}} & regs_address);

  assign obs_read = align_obs_read || lms_obs_read || regs_obs_read;
  assign obs_read_address = ({7{align_obs_read}} & align_obs_address)
                          | ({7{lms_obs_read}} & lms_obs_address)
                          | ({7{regs_obs_read}} & regs_address);

  assign master_read_0 = lms_master_read || copy_master_read || regs_master_read_0;
  assign master_read_1 = lms_master_read || copy_master_read || regs_master_read_1;
  assign master_read_address_0 = ({6{lms_master_read}} & lms_read_address_0)
                               | ({6{copy_master_read}} & copy_master_address)
                               | ({6{regs_master_read_0}} & regs_address[5:0]);
  assign master_read_address_1 = ({6{lms_master_read}} & lms_read_address_1)
                               | ({6{copy_master_read}} & copy_master_address)
                               | ({6{regs_master_read_1}} & regs_address[5:0]);
  assign master_write_0 = lms_write_0 || regs_master_write_0;
  assign master_write_1 = lms_write_1 || regs_master_write_1;
  assign master_write_address_0 = lms_write_0 ? lms_write_address_0 : regs_address[5:0];
  assign master_write_address_1 = lms_write_1 ? lms_write_address_1 : regs_address[5:0];
  assign master_write_data_0 = lms_write_0 ? lms_write_data_0 : regs_write_data;
  assign master_write_data_1 = lms_write_1 ? lms_write_data_1 : regs_write_data;

  // sign bits of the captured samples, I before Q, lane 0 first
  assign capture_signs = {capture_data_b[47], capture_data_b[35], capture_data_b[23], capture_data_b[11],
                          capture_data_a[47], capture_data_a[35], capture_data_a[23], capture_data_a[11]};
  assign obs_signs = {obs_data[63], obs_data[55], obs_data[47], obs_data[39],
                      obs_data[31], obs_data[23], obs_data[15], obs_data[7]};

  // macros
  hd_ram_capture capture_a (
    .clk          (clk),
    .enable       (capture_enable_a),
    .write_enable (capture_write),
    .address      (capture_address_a),
    .write_data   (capture_write_data_a),
    .read_data    (capture_data_a)
  );

  hd_ram_capture capture_b (
    .clk          (clk),
    .enable       (capture_enable_b),
    .write_enable (capture_write),
    .address      (capture_address_b),
    .write_data   (capture_write_data_b),
    .read_data    (capture_data_b)
  );

  hd_rf_obs observation_capture (
    .write_clk     (obs_clk),
    .write_enable  (obs_write),
    .write_address (obs_write_address),
    .write_data    (obs_write_data),
    .read_clk      (clk),
    .read_enable   (obs_read),
    .read_address  (obs_read_address),
    .read_data     (obs_data)
  );

  hd_rf_master master_0 (
    .clk           (clk),
    .write_enable  (master_write_0),
    .write_address (master_write_address_0),
    .write_data    ({36'd0, master_write_data_0}),
    .read_enable   (master_read_0),
    .read_address  (master_read_address_0),
    .read_data     (master_data_0)
  );

  hd_rf_master master_1 (
    .clk           (clk),
    .write_enable  (master_write_1),
    .write_address (master_write_address_1),
    .write_data    ({36'd0, master_write_data_1}),
    .read_enable   (master_read_1),
    .read_address  (master_read_address_1),
    .read_data     (master_data_1)
  );

endmodule
