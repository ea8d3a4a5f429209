module regs_miter (
  input logic        step,
  input logic        cfg_clk,
  input logic        clk,
  input logic        cfg_rst_port,
  input logic        rst_port,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        run_busy,
  input logic        copy_pending,
  input logic        copy_finished,
  input logic        outstanding,
  input logic        result_valid,
  input logic [2:0]  result,
  input logic        align_update,
  input logic [5:0]  align_lag,
  input logic [7:0]  align_metric,
  input logic        dirty_set,
  input logic        underrun_set,
  input logic [7:0]  tx_latency,
  input logic        tx_latency_set,
  input logic [63:0] capture_data_a,
  input logic [63:0] capture_data_b,
  input logic [63:0] obs_data,
  input logic [27:0] master_data_0,
  input logic [27:0] master_data_1
);

  // Clocks are enables of the steps, and each reset port passes a synchronizer as in the design. A port
  // stays asserted for at least RESET_TICKS edges of both clocks, and both are asserted in the first step.
  localparam int RESET_TICKS = 4;

  logic       first = 1'b1;
  logic [1:0] cfg_release;
  logic [1:0] core_release;
  logic       cfg_rst;
  logic       rst;

  always_ff @(posedge step) begin
    first <= 1'b0;
    if (cfg_rst_port) begin
      cfg_release <= 2'b00;
    end else if (cfg_clk) begin
      cfg_release <= {cfg_release[0], 1'b1};
    end
    if (rst_port) begin
      core_release <= 2'b00;
    end else if (clk) begin
      core_release <= {core_release[0], 1'b1};
    end
  end

  assign cfg_rst = cfg_rst_port || !cfg_release[1];
  assign rst = rst_port || !core_release[1];

  function automatic logic [2:0] ticks(input logic [2:0] value, input logic held, input logic edge_seen);
    if (!held) begin
      return 3'd0;
    end
    if (edge_seen && value != 3'(RESET_TICKS)) begin
      return value + 3'd1;
    end
    return value;
  endfunction

  logic       last_cfg_rst_port;
  logic       last_rst_port;
  logic [2:0] cfg_port_ticks_cfg;
  logic [2:0] cfg_port_ticks_core;
  logic [2:0] core_port_ticks_cfg;
  logic [2:0] core_port_ticks_core;

  always_ff @(posedge step) begin
    last_cfg_rst_port <= cfg_rst_port;
    last_rst_port <= rst_port;
    cfg_port_ticks_cfg <= ticks(cfg_port_ticks_cfg, cfg_rst_port, cfg_clk);
    cfg_port_ticks_core <= ticks(cfg_port_ticks_core, cfg_rst_port, clk);
    core_port_ticks_cfg <= ticks(core_port_ticks_cfg, rst_port, cfg_clk);
    core_port_ticks_core <= ticks(core_port_ticks_core, rst_port, clk);
  end

  always_comb begin
    assume (cfg_clk || clk);
    if (first) begin
      assume (cfg_rst_port && rst_port);
    end
    if (last_cfg_rst_port && !cfg_rst_port) begin
      assume (cfg_port_ticks_cfg == 3'(RESET_TICKS) && cfg_port_ticks_core == 3'(RESET_TICKS));
    end
    if (last_rst_port && !rst_port) begin
      assume (core_port_ticks_cfg == 3'(RESET_TICKS) && core_port_ticks_core == 3'(RESET_TICKS));
    end
  end

  // The port is driven by the design's register file and answers both copies. That is exact as long as
  // every output agrees, which is what is proved.
  logic        bus_req;
  logic        bus_we;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  logic        design_bus_ack;
  logic [31:0] design_bus_rdata;
  logic [1:0]  design_cfg_mod;
  logic        design_cfg_pilots;
  logic        design_cfg_bypass;
  logic [9:0]  design_obs_delay;
  logic [15:0] design_norm_i;
  logic [15:0] design_norm_q;
  logic [4:0]  design_step_shift;
  logic [7:0]  design_align_min;
  logic        design_start;
  logic        design_abort;
  logic        design_copy_request;
  logic        design_capture_read_a;
  logic        design_capture_read_b;
  logic        design_obs_read;
  logic        design_master_read_0;
  logic        design_master_read_1;
  logic        design_master_write_0;
  logic        design_master_write_1;
  logic [6:0]  design_memory_address;
  logic [27:0] design_master_write_data;

  cfg_port u_port (
    .cfg_clk   (cfg_clk),
    .cfg_rst   (cfg_rst),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (design_bus_ack),
    .bus_rdata (design_bus_rdata)
  );

  regs u_design (
    .clk               (clk),
    .rst               (rst),
    .bus_req           (bus_req),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (design_bus_ack),
    .bus_rdata         (design_bus_rdata),
    .cfg_mod           (design_cfg_mod),
    .cfg_pilots        (design_cfg_pilots),
    .cfg_bypass        (design_cfg_bypass),
    .obs_delay         (design_obs_delay),
    .norm_i            (design_norm_i),
    .norm_q            (design_norm_q),
    .step_shift        (design_step_shift),
    .align_min         (design_align_min),
    .start             (design_start),
    .abort             (design_abort),
    .copy_request      (design_copy_request),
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
    .capture_read_a    (design_capture_read_a),
    .capture_read_b    (design_capture_read_b),
    .obs_read          (design_obs_read),
    .master_read_0     (design_master_read_0),
    .master_read_1     (design_master_read_1),
    .master_write_0    (design_master_write_0),
    .master_write_1    (design_master_write_1),
    .memory_address    (design_memory_address),
    .master_write_data (design_master_write_data),
    .capture_data_a    (capture_data_a),
    .capture_data_b    (capture_data_b),
    .obs_data          (obs_data),
    .master_data_0     (master_data_0),
    .master_data_1     (master_data_1)
  );

  logic        mutant_bus_ack;
  logic [31:0] mutant_bus_rdata;
  logic [1:0]  mutant_cfg_mod;
  logic        mutant_cfg_pilots;
  logic        mutant_cfg_bypass;
  logic [9:0]  mutant_obs_delay;
  logic [15:0] mutant_norm_i;
  logic [15:0] mutant_norm_q;
  logic [4:0]  mutant_step_shift;
  logic [7:0]  mutant_align_min;
  logic        mutant_start;
  logic        mutant_abort;
  logic        mutant_copy_request;
  logic        mutant_capture_read_a;
  logic        mutant_capture_read_b;
  logic        mutant_obs_read;
  logic        mutant_master_read_0;
  logic        mutant_master_read_1;
  logic        mutant_master_write_0;
  logic        mutant_master_write_1;
  logic [6:0]  mutant_memory_address;
  logic [27:0] mutant_master_write_data;

  regs_mutant u_mutant (
    .clk               (clk),
    .rst               (rst),
    .bus_req           (bus_req),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (mutant_bus_ack),
    .bus_rdata         (mutant_bus_rdata),
    .cfg_mod           (mutant_cfg_mod),
    .cfg_pilots        (mutant_cfg_pilots),
    .cfg_bypass        (mutant_cfg_bypass),
    .obs_delay         (mutant_obs_delay),
    .norm_i            (mutant_norm_i),
    .norm_q            (mutant_norm_q),
    .step_shift        (mutant_step_shift),
    .align_min         (mutant_align_min),
    .start             (mutant_start),
    .abort             (mutant_abort),
    .copy_request      (mutant_copy_request),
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
    .capture_read_a    (mutant_capture_read_a),
    .capture_read_b    (mutant_capture_read_b),
    .obs_read          (mutant_obs_read),
    .master_read_0     (mutant_master_read_0),
    .master_read_1     (mutant_master_read_1),
    .master_write_0    (mutant_master_write_0),
    .master_write_1    (mutant_master_write_1),
    .memory_address    (mutant_memory_address),
    .master_write_data (mutant_master_write_data),
    .capture_data_a    (capture_data_a),
    .capture_data_b    (capture_data_b),
    .obs_data          (obs_data),
    .master_data_0     (master_data_0),
    .master_data_1     (master_data_1)
  );

  always_comb begin
    assert (design_bus_ack == mutant_bus_ack);
    assert (design_bus_rdata == mutant_bus_rdata);
    assert (design_cfg_mod == mutant_cfg_mod);
    assert (design_cfg_pilots == mutant_cfg_pilots);
    assert (design_cfg_bypass == mutant_cfg_bypass);
    assert (design_obs_delay == mutant_obs_delay);
    assert (design_norm_i == mutant_norm_i);
    assert (design_norm_q == mutant_norm_q);
    assert (design_step_shift == mutant_step_shift);
    assert (design_align_min == mutant_align_min);
    assert (design_start == mutant_start);
    assert (design_abort == mutant_abort);
    assert (design_copy_request == mutant_copy_request);
    assert (design_capture_read_a == mutant_capture_read_a);
    assert (design_capture_read_b == mutant_capture_read_b);
    assert (design_obs_read == mutant_obs_read);
    assert (design_master_read_0 == mutant_master_read_0);
    assert (design_master_read_1 == mutant_master_read_1);
    assert (design_master_write_0 == mutant_master_write_0);
    assert (design_master_write_1 == mutant_master_write_1);
    assert (design_memory_address == mutant_memory_address);
    assert (design_master_write_data == mutant_master_write_data);
  end

endmodule
