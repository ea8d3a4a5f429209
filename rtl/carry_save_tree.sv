module carry_save_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16
) (
  input  logic [COUNT*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]       first,
  output logic [WIDTH-1:0]       second
);

  localparam int GROUPS = COUNT / 3;
  localparam int REST = COUNT % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (COUNT == 1) begin : single
    assign first = operands[WIDTH-1:0];
    assign second = '0;
  end else if (COUNT == 2) begin : pair
    assign first = operands[WIDTH-1:0];
    assign second = operands[2*WIDTH-1:WIDTH];
  end else begin : level
    logic [NEXT*WIDTH-1:0] reduced;

    // full adders on each group of three
    for (genvar group = 0; group < GROUPS; group++) begin : adders
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      // the top carry leaves the width, as the sum is taken modulo 2^WIDTH
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDTH-1:0] carry;
      /* verilator lint_on UNUSEDSIGNAL */

      assign a = operands[(3*group)*WIDTH +: WIDTH];
      assign b = operands[(3*group+1)*WIDTH +: WIDTH];
      assign c = operands[(3*group+2)*WIDTH +: WIDTH];
      assign carry = (a & b) | (a & c) | (b & c);
      assign reduced[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign reduced[(2*group+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
    end

    if (REST != 0) begin : remainder
      assign reduced[NEXT*WIDTH-1:2*GROUPS*WIDTH] = operands[COUNT*WIDTH-1:3*GROUPS*WIDTH];
    end

    carry_save_tree #(
      .COUNT (NEXT),
      .WIDTH (WIDTH)
    ) next_level (
      .operands (reduced),
      .first    (first),
      .second   (second)
    );
  end

endmodule
