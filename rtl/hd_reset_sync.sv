module hd_reset_sync (
  input  logic clk,
  input  logic rst_n_port,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_chain;

  always_ff @(posedge clk or negedge rst_n_port) begin
    if (!rst_n_port) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // scan mode hands the port reset straight to the domain
  assign rst = scan_mode ? !rst_n_port : !release_chain[1];

endmodule
