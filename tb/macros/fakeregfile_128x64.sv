module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // read data is unknown after a cycle without ren_in, and when the word is written while wclk is high
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= 'x;
    end else if (wclk === 1'b1 && wen_in !== 1'b0 && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
