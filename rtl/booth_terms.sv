module booth_terms #(
  parameter int MULTIPLICAND = 14,
  parameter int MULTIPLIER = 12,
  parameter int WIDTH = 28
) (
  input  logic [MULTIPLICAND-1:0]       multiplicand,
  input  logic [MULTIPLIER-1:0]         multiplier,
  input  logic                          negate,
  output logic [MULTIPLIER/2*WIDTH-1:0] terms,
  output logic                          last_negative,
  output logic [WIDTH-1:0]              offset
);

  localparam int DIGITS = MULTIPLIER / 2;
  localparam int TERM = MULTIPLICAND + 2;

  // Each term has its sign bit inverted instead of being sign extended, and the offset
  // returns the 2^(TERM-1) that every inversion adds.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (TERM - 1 + 2 * digit < WIDTH) begin
        total = total - (WIDTH'(1) << (TERM - 1 + 2 * digit));
      end
    end
    return total;
  endfunction

  assign offset = sign_offset();

  logic [TERM-1:0] single;
  logic [DIGITS-1:0] negative;

  assign single = TERM'($signed(multiplicand));

  for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
    logic              low;
    logic              one;
    logic              two;
    logic [TERM-1:0]   selected;
    logic [TERM-1:0]   flipped;
    logic [2*WIDTH-1:0] placed;

    // radix-4 recoding
    if (digit == 0) begin : first
      assign low = 1'b0;
    end else begin : later
      assign low = multiplier[2*digit-1];
    end
    assign one = multiplier[2*digit] ^ low;
    assign two = (multiplier[2*digit+1] & ~multiplier[2*digit] & ~low)
               | (~multiplier[2*digit+1] & multiplier[2*digit] & low);
    assign negative[digit] = multiplier[2*digit+1] ^ negate;

    assign selected = one ? single : (two ? {single[TERM-2:0], 1'b0} : '0);
    assign flipped = selected ^ {TERM{negative[digit]}};

    // the +1 of a negated term rides in the free low bits of the next one
    if (digit == 0) begin : no_carry_in
      assign placed = (2*WIDTH)'({~flipped[TERM-1], flipped[TERM-2:0]});
    end else begin : carry_in
      assign placed = ((2*WIDTH)'({~flipped[TERM-1], flipped[TERM-2:0]}) << (2 * digit))
                    | ((2*WIDTH)'(negative[digit-1]) << (2 * digit - 2));
    end
    assign terms[digit*WIDTH +: WIDTH] = placed[WIDTH-1:0];
  end

  assign last_negative = negative[DIGITS-1];

endmodule
