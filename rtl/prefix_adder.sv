module prefix_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [0:LEVELS];
  logic [WIDTH-1:0] propagate_level [0:LEVELS];

  assign generate_level[0] = a & b;
  assign propagate_level[0] = a ^ b;

  // sklansky carry tree
  for (genvar level = 0; level < LEVELS; level++) begin : levels
    for (genvar position = 0; position < WIDTH; position++) begin : positions
      localparam int SPAN = 1 << level;
      if ((position / SPAN) % 2 == 1) begin : combine
        localparam int SOURCE = (position / SPAN) * SPAN - 1;
        assign generate_level[level+1][position] = generate_level[level][position]
                                                 | (propagate_level[level][position] & generate_level[level][SOURCE]);
        assign propagate_level[level+1][position] = propagate_level[level][position] & propagate_level[level][SOURCE];
      end else begin : pass
        assign generate_level[level+1][position] = generate_level[level][position];
        assign propagate_level[level+1][position] = propagate_level[level][position];
      end
    end
  end

  assign sum = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
