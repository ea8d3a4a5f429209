module input_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        begin_capture,
  input  logic        cancel,
  input  logic [47:0] x_i,
  input  logic [47:0] x_q,
  output logic        busy,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data_a,
  output logic [63:0] write_data_b
);

  logic       active;
  logic [6:0] word;
  logic       take;
  logic       gated_clk;

  assign take = begin_capture || active;
  assign busy = active || write_enable;

  // word count
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      active <= 1'b0;
      word <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= take;
      if (begin_capture) begin
        active <= 1'b1;
        word <= 7'd1;
      end else if (active) begin
        word <= word + 7'd1;
        if (word == 7'd127) begin
          active <= 1'b0;
        end
      end
    end
  end

  // write registers
  hd_icg clock_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    write_address <= begin_capture ? 7'd0 : word;
    write_data_a <= {16'd0, x_q[23:12], x_i[23:12], x_q[11:0], x_i[11:0]};
    write_data_b <= {16'd0, x_q[47:36], x_i[47:36], x_q[35:24], x_i[35:24]};
  end

endmodule
