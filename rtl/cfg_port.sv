module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  output logic        bus_req,
  output logic        bus_we,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  logic cfg_stop;
  logic cfg_clear;
  logic core_stop;
  logic core_clear;

  hd_xreset u_xreset (
    .clk_a   (cfg_clk),
    .rst_a   (cfg_rst),
    .clk_b   (clk),
    .rst_b   (rst),
    .stop_a  (cfg_stop),
    .clear_a (cfg_clear),
    .stop_b  (core_stop),
    .clear_b (core_clear)
  );

  logic        request;
  logic        answer;

  // cfg side handshake
  logic        answer_cfg;
  logic        start;
  logic        finish;
  logic [31:0] read_hold;

  hd_sync u_sync_answer (
    .clk (cfg_clk),
    .rst (cfg_clear),
    .d   (answer),
    .q   (answer_cfg)
  );

  assign start = cfg_req && !cfg_ack && !request && !answer_cfg && !cfg_stop;
  assign finish = request && answer_cfg && !cfg_stop;

  always_ff @(posedge cfg_clk) begin
    if (cfg_clear) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || cfg_clear) begin
      cfg_ack <= 1'b0;
    end else if (finish) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // request fields, held until the next start
  logic hold_clk;

  hd_icg u_icg_hold (
    .clk     (cfg_clk),
    .enable  (start),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    bus_we <= cfg_we;
    bus_addr <= cfg_addr;
    bus_wdata <= cfg_wdata;
  end

  // read data towards the port
  logic rdata_clk;
  logic rdata_load;

  assign rdata_load = finish || cfg_rst || cfg_clear;

  hd_icg u_icg_rdata (
    .clk     (cfg_clk),
    .enable  (rdata_load),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst || cfg_clear) begin
      cfg_rdata <= '0;
    end else if (finish) begin
      cfg_rdata <= read_hold;
    end
  end

  // core side handshake
  logic request_core;
  logic waiting;
  logic issue;
  logic complete;

  hd_sync u_sync_request (
    .clk (clk),
    .rst (core_clear),
    .d   (request),
    .q   (request_core)
  );

  assign issue = request_core && !answer && !waiting && !core_stop;
  assign complete = waiting && bus_ack && !core_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      waiting <= 1'b0;
    end else if (issue) begin
      waiting <= 1'b1;
    end else if (complete) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      answer <= 1'b0;
    end else if (complete) begin
      answer <= 1'b1;
    end else if (!request_core && !core_stop) begin
      answer <= 1'b0;
    end
  end

  logic read_clk;

  hd_icg u_icg_read (
    .clk     (clk),
    .enable  (complete),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= bus_we ? 32'd0 : bus_rdata;
  end

endmodule
