module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];

  // a write returns unknown read data, and so does a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
