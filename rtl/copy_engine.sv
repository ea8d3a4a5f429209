module copy_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        request,
  input  logic        copy_go,
  output logic        copy_pending,
  output logic        finished,
  output logic        master_read,
  output logic [5:0]  master_address,
  input  logic [27:0] master_data_0,
  input  logic [27:0] master_data_1,
  output logic        lut_we,
  output logic [5:0]  lut_addr,
  output logic [27:0] lut_g0,
  output logic [27:0] lut_g1
);

  logic       reading;
  logic [6:0] bin;
  logic       data_pending;
  logic [5:0] address_pending;
  logic       active;
  logic       gated_clk;

  // copy_go in cycle c, read address in c+2, read data in c+3, write k presented in c+4+k
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending <= 1'b0;
      reading <= 1'b0;
      bin <= '0;
      master_read <= 1'b0;
      data_pending <= 1'b0;
      lut_we <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (request) begin
        copy_pending <= 1'b1;
      end
      if (copy_go && copy_pending && !reading && !master_read && !data_pending && !lut_we) begin
        reading <= 1'b1;
        bin <= '0;
      end else if (reading) begin
        bin <= bin + 7'd1;
        if (bin == 7'd63) begin
          reading <= 1'b0;
        end
      end
      master_read <= reading;
      data_pending <= master_read;
      lut_we <= data_pending;
      if (lut_we && lut_addr == 6'd63) begin
        copy_pending <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  assign active = reading || master_read || data_pending;

  hd_icg clock_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    master_address <= bin[5:0];
    address_pending <= master_address;
    lut_addr <= address_pending;
    lut_g0 <= master_data_0;
    lut_g1 <= master_data_1;
  end

endmodule
