module fifo_miter #(
  parameter bit DATA = 1'b0
) (
  input logic        step,
  input logic        enc_clk,
  input logic        clk,
  input logic        enc_rst,
  input logic        rst,
  input logic        test_en,
  input logic [63:0] enc_tdata,
  input logic        enc_tvalid,
  input logic        enc_tlast,
  input logic        fifo_pop
);

  // Clocks are enables of the steps. The resets stand for the synchronizers' outputs, which assert at once and
  // release on an own edge, or with the port in scan mode. Each stays asserted for at least RESET_TICKS edges of
  // both clocks, and both are asserted in the first step.
  localparam int RESET_TICKS = 4;

  logic first = 1'b1;

  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  function automatic logic [2:0] ticks(input logic [2:0] value, input logic held, input logic edge_seen);
    if (!held) begin
      return 3'd0;
    end
    if (edge_seen && value != 3'(RESET_TICKS)) begin
      return value + 3'd1;
    end
    return value;
  endfunction

  logic       last_enc_rst;
  logic       last_rst;
  logic [2:0] enc_reset_ticks_enc;
  logic [2:0] enc_reset_ticks_core;
  logic [2:0] core_reset_ticks_enc;
  logic [2:0] core_reset_ticks_core;

  always_ff @(posedge step) begin
    last_enc_rst <= enc_rst;
    last_rst <= rst;
    enc_reset_ticks_enc <= ticks(enc_reset_ticks_enc, enc_rst, enc_clk);
    enc_reset_ticks_core <= ticks(enc_reset_ticks_core, enc_rst, clk);
    core_reset_ticks_enc <= ticks(core_reset_ticks_enc, rst, enc_clk);
    core_reset_ticks_core <= ticks(core_reset_ticks_core, rst, clk);
  end

  always_comb begin
    assume (enc_clk || clk);
    if (first) begin
      assume (enc_rst && rst);
    end
    if (last_enc_rst && !enc_rst) begin
      assume (enc_reset_ticks_enc == 3'(RESET_TICKS) && enc_reset_ticks_core == 3'(RESET_TICKS));
    end
    if (last_rst && !rst) begin
      assume (core_reset_ticks_enc == 3'(RESET_TICKS) && core_reset_ticks_core == 3'(RESET_TICKS));
    end
  end

  logic        design_enc_tready;
  logic        design_fifo_valid;
  logic [63:0] design_fifo_data;
  logic        design_fifo_last;
  logic        design_fifo_flush;

  enc_fifo u_design (
    .enc_clk    (enc_clk),
    .enc_rst    (enc_rst),
    .enc_tdata  (enc_tdata),
    .enc_tvalid (enc_tvalid),
    .enc_tlast  (enc_tlast),
    .enc_tready (design_enc_tready),
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .fifo_valid (design_fifo_valid),
    .fifo_data  (design_fifo_data),
    .fifo_last  (design_fifo_last),
    .fifo_pop   (fifo_pop),
    .fifo_flush (design_fifo_flush)
  );

  logic        mutant_enc_tready;
  logic        mutant_fifo_valid;
  logic [63:0] mutant_fifo_data;
  logic        mutant_fifo_last;
  logic        mutant_fifo_flush;

  enc_fifo_mutant u_mutant (
    .enc_clk    (enc_clk),
    .enc_rst    (enc_rst),
    .enc_tdata  (enc_tdata),
    .enc_tvalid (enc_tvalid),
    .enc_tlast  (enc_tlast),
    .enc_tready (mutant_enc_tready),
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .fifo_valid (mutant_fifo_valid),
    .fifo_data  (mutant_fifo_data),
    .fifo_last  (mutant_fifo_last),
    .fifo_pop   (fifo_pop),
    .fifo_flush (mutant_fifo_flush)
  );

  // The proof is split in two. The control part is proved first, and the data part then takes it as given:
  // with the same writes and the same read select, the entries and the read word agree in every step.
  logic [15:0] design_writes;
  logic [15:0] mutant_writes;

  for (genvar slot = 0; slot < 16; slot++) begin : g_writes
    assign design_writes[slot] = u_design.store && u_design.write_bin[3:0] == 4'(slot);
    assign mutant_writes[slot] = u_mutant.store && u_mutant.write_bin[3:0] == 4'(slot);
  end

  always_comb begin
    if (DATA) begin
      assume (design_writes == mutant_writes);
      assume (u_design.read_select == u_mutant.read_select);
    end else begin
      assert (design_enc_tready == mutant_enc_tready);
      assert (design_fifo_valid == mutant_fifo_valid);
      assert (design_fifo_flush == mutant_fifo_flush);
      assert (design_writes == mutant_writes);
      assert (u_design.read_select == u_mutant.read_select);
    end
  end

  always_comb begin
    if (DATA) begin
      assert (u_design.entry == u_mutant.entry);
      assert (design_fifo_data == mutant_fifo_data);
      assert (design_fifo_last == mutant_fifo_last);
    end
  end

endmodule
