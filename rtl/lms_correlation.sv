module lms_correlation #(
  parameter int WIDTH = 28
) (
  input  logic [13:0]      e_direct,
  input  logic [15:0]      triple_direct,
  input  logic [13:0]      e_cross,
  input  logic [15:0]      triple_cross,
  input  logic [19:0]      digits_direct,
  input  logic [19:0]      digits_cross,
  input  logic [WIDTH-1:0] constants,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second
);

  logic [8*WIDTH-1:0] terms;

  // digits hold the one, two, three, four and negative flags of four radix-8 digits
  booth8_terms #(.MULTIPLICAND(14), .DIGITS(4), .WIDTH(WIDTH)) direct_product (
    .multiplicand (e_direct),
    .triple       (triple_direct),
    .one          (digits_direct[3:0]),
    .two          (digits_direct[7:4]),
    .three        (digits_direct[11:8]),
    .four         (digits_direct[15:12]),
    .negative     (digits_direct[19:16]),
    .terms        (terms[0 +: 4*WIDTH])
  );

  booth8_terms #(.MULTIPLICAND(14), .DIGITS(4), .WIDTH(WIDTH)) cross_product (
    .multiplicand (e_cross),
    .triple       (triple_cross),
    .one          (digits_cross[3:0]),
    .two          (digits_cross[7:4]),
    .three        (digits_cross[11:8]),
    .four         (digits_cross[15:12]),
    .negative     (digits_cross[19:16]),
    .terms        (terms[4*WIDTH +: 4*WIDTH])
  );

  carry_save_tree #(.COUNT(9), .WIDTH(WIDTH)) tree (
    .operands ({constants, terms}),
    .first    (first),
    .second   (second)
  );

endmodule
