module holtite_dpd (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [39:0] dac_i,
  output logic [39:0] dac_q,
  output logic        dac_valid,

  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic [31:0] obs_i,
  input  logic [31:0] obs_q,
  input  logic        obs_valid,

  input  logic        enc_clk,
  input  logic        enc_rst_n,
  input  logic [63:0] enc_tdata,
  input  logic        enc_tvalid,
  input  logic        enc_tlast,
  output logic        enc_tready,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // clock muxes
  logic core_clock;
  logic obs_clock;
  logic enc_clock;
  logic cfg_clock;

  hd_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clock)
  );

  hd_clock_mux u_obs_clock_mux (
    .clk_func  (obs_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (obs_clock)
  );

  hd_clock_mux u_enc_clock_mux (
    .clk_func  (enc_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (enc_clock)
  );

  hd_clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (cfg_clock)
  );

  // reset synchronizers
  logic core_rst;
  logic obs_rst;
  logic enc_rst;
  logic cfg_rst;

  hd_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n_port (core_rst_n),
    .scan_mode  (scan_mode),
    .rst        (core_rst)
  );

  hd_reset_sync u_obs_reset_sync (
    .clk        (obs_clock),
    .rst_n_port (obs_rst_n),
    .scan_mode  (scan_mode),
    .rst        (obs_rst)
  );

  hd_reset_sync u_enc_reset_sync (
    .clk        (enc_clock),
    .rst_n_port (enc_rst_n),
    .scan_mode  (scan_mode),
    .rst        (enc_rst)
  );

  hd_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clock),
    .rst_n_port (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst        (cfg_rst)
  );

  // encoder stream
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;
  logic        fifo_flush;

  enc_fifo u_enc_fifo (
    .enc_clk    (enc_clock),
    .enc_rst    (enc_rst),
    .enc_tdata  (enc_tdata),
    .enc_tvalid (enc_tvalid),
    .enc_tlast  (enc_tlast),
    .enc_tready (enc_tready),
    .clk        (core_clock),
    .rst        (core_rst),
    .test_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_last  (fifo_last),
    .fifo_pop   (fifo_pop),
    .fifo_flush (fifo_flush)
  );

  // register port
  logic        bus_req;
  logic        bus_we;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  cfg_port u_cfg_port (
    .cfg_clk   (cfg_clock),
    .cfg_rst   (cfg_rst),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .clk       (core_clock),
    .rst       (core_rst),
    .test_en   (scan_en),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata)
  );

  // transmit path and adapter
  logic [1:0]  cfg_mod;
  logic        cfg_pilots;
  logic        cfg_bypass;
  logic        copy_pending;
  logic        copy_go;
  logic        lut_we;
  logic [5:0]  lut_addr;
  logic [27:0] lut_g0;
  logic [27:0] lut_g1;
  logic [47:0] x_i;
  logic [47:0] x_q;
  logic        x_valid;
  logic        x_block_start;
  logic        underrun_set;
  logic [7:0]  tx_latency;
  logic        tx_latency_set;

  tx_path u_tx_path (
    .clk            (core_clock),
    .rst            (core_rst),
    .test_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .fifo_pop       (fifo_pop),
    .fifo_flush     (fifo_flush),
    .cfg_mod        (cfg_mod),
    .cfg_pilots     (cfg_pilots),
    .cfg_bypass     (cfg_bypass),
    .copy_pending   (copy_pending),
    .copy_go        (copy_go),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_g0         (lut_g0),
    .lut_g1         (lut_g1),
    .x_i            (x_i),
    .x_q            (x_q),
    .x_valid        (x_valid),
    .x_block_start  (x_block_start),
    .underrun_set   (underrun_set),
    .tx_latency     (tx_latency),
    .tx_latency_set (tx_latency_set),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_valid      (dac_valid)
  );

  adapter u_adapter (
    .clk            (core_clock),
    .rst            (core_rst),
    .test_en        (scan_en),
    .obs_clk        (obs_clock),
    .obs_rst        (obs_rst),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .obs_valid      (obs_valid),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .cfg_mod        (cfg_mod),
    .cfg_pilots     (cfg_pilots),
    .cfg_bypass     (cfg_bypass),
    .copy_pending   (copy_pending),
    .copy_go        (copy_go),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_g0         (lut_g0),
    .lut_g1         (lut_g1),
    .x_i            (x_i),
    .x_q            (x_q),
    .x_valid        (x_valid),
    .x_block_start  (x_block_start),
    .underrun_set   (underrun_set),
    .tx_latency     (tx_latency),
    .tx_latency_set (tx_latency_set)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
