module booth8_terms #(
  parameter int MULTIPLICAND = 14,
  parameter int DIGITS = 4,
  parameter int WIDTH = 28
) (
  input  logic [MULTIPLICAND-1:0] multiplicand,
  input  logic [MULTIPLICAND+1:0] triple,
  input  logic [DIGITS-1:0]       one,
  input  logic [DIGITS-1:0]       two,
  input  logic [DIGITS-1:0]       three,
  input  logic [DIGITS-1:0]       four,
  input  logic [DIGITS-1:0]       negative,
  output logic [DIGITS*WIDTH-1:0] terms
);

  localparam int TERM = MULTIPLICAND + 3;

  logic [TERM-1:0] single;
  logic [TERM-1:0] tripled;

  assign single = TERM'($signed(multiplicand));
  assign tripled = TERM'($signed(triple));

  // Each term has its sign bit inverted instead of being sign extended. The caller adds the
  // constant that undoes the inversions and the +1 of the last negated term.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
    logic [TERM-1:0]  selected;
    logic [TERM-1:0]  flipped;
    logic [WIDTH-1:0] placed;

    assign selected = ({TERM{one[digit]}} & single)
                    | ({TERM{two[digit]}} & {single[TERM-2:0], 1'b0})
                    | ({TERM{three[digit]}} & tripled)
                    | ({TERM{four[digit]}} & {single[TERM-3:0], 2'b00});
    assign flipped = selected ^ {TERM{negative[digit]}};

    // the +1 of a negated term rides in the free low bits of the next one
    if (digit == 0) begin : no_carry_in
      assign placed = WIDTH'({~flipped[TERM-1], flipped[TERM-2:0]});
    end else begin : carry_in
      assign placed = (WIDTH'({~flipped[TERM-1], flipped[TERM-2:0]}) << (3 * digit))
                    | (WIDTH'(negative[digit-1]) << (3 * digit - 3));
    end
    assign terms[digit*WIDTH +: WIDTH] = placed;
  end

endmodule
