module booth8_recode #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]   multiplier,
  output logic [WIDTH/3-1:0] one,
  output logic [WIDTH/3-1:0] two,
  output logic [WIDTH/3-1:0] three,
  output logic [WIDTH/3-1:0] four,
  output logic [WIDTH/3-1:0] negative
);

  // radix-8 digits -4 to 4, as a magnitude of 2 b1 + b0 + b_1 on the bits taken in the sign's polarity
  for (genvar digit = 0; digit < WIDTH / 3; digit++) begin : digits
    logic low;
    logic b_1;
    logic b0;
    logic b1;

    if (digit == 0) begin : first
      assign low = 1'b0;
    end else begin : later
      assign low = multiplier[3*digit-1];
    end

    assign negative[digit] = multiplier[3*digit+2];
    assign b_1 = low ^ negative[digit];
    assign b0 = multiplier[3*digit] ^ negative[digit];
    assign b1 = multiplier[3*digit+1] ^ negative[digit];

    assign one[digit] = ~b1 & (b0 ^ b_1);
    assign two[digit] = (~b1 & b0 & b_1) | (b1 & ~b0 & ~b_1);
    assign three[digit] = b1 & (b0 ^ b_1);
    assign four[digit] = b1 & b0 & b_1;
  end

endmodule
