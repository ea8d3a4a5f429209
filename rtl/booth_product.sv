module booth_product (
  input  logic [5:0]         digit_one,
  input  logic [5:0]         digit_two,
  input  logic [5:0]         digit_negative,
  input  logic signed [13:0] gain,
  output logic [27:0]        first,
  output logic [27:0]        second
);

  logic [7*28-1:0] operands;
  logic [27:0]     correction;

  for (genvar digit = 0; digit < 6; digit++) begin : partials
    logic [27:0] single;
    logic [27:0] selected;

    assign single = 28'(gain);
    assign selected = digit_one[digit] ? single : (digit_two[digit] ? {single[26:0], 1'b0} : 28'd0);
    assign operands[digit*28 +: 28] = (selected ^ {28{digit_negative[digit]}}) << (2 * digit);
    assign correction[2*digit] = digit_negative[digit];
    assign correction[2*digit+1] = 1'b0;
  end

  assign correction[27:12] = '0;
  assign operands[6*28 +: 28] = correction;

  carry_save_tree #(
    .COUNT (7),
    .WIDTH (28)
  ) tree (
    .operands (operands),
    .first    (first),
    .second   (second)
  );

endmodule
