module magnitude_bin (
  input  logic [11:0] absolute_i,
  input  logic [11:0] absolute_q,
  output logic [5:0]  bin
);

  logic [11:0] major_i;
  logic [11:0] major_q;
  logic        i_larger;
  // bits 4 to 0 only feed the carries of the sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] magnitude;
  /* verilator lint_on UNUSEDSIGNAL */

  // both orders are summed beside the compare to keep the adder off the select path
  assign major_i = absolute_i + (absolute_q >> 1);
  assign major_q = absolute_q + (absolute_i >> 1);
  assign i_larger = absolute_i >= absolute_q;
  assign magnitude = i_larger ? major_i : major_q;

  assign bin = magnitude[11] ? 6'd63 : magnitude[10:5];

endmodule
