// Compound adder, x + y and x + y + 1 from one Sklansky prefix tree
module gup_fma_adder #(
  parameter int WIDTH = 75
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bit;

  assign half_sum = x ^ y;
  assign generate_bit = x & y;

  // Top bit of the lower half of the block that holds bit i at level l
  function automatic int below(input int i, input int l);
    return ((i >> (l + 1)) << (l + 1)) + (1 << l) - 1;
  endfunction

  // Group generate and propagate from bit i down to bit 0
  // At level l, a bit with bit l of its index set joins the group below its half block.
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = half_sum;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (((i >> l) & 1) == 1) begin : merge
        localparam int LOWER = below(i, l);

        assign group_generate[l + 1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][LOWER]);
        assign group_propagate[l + 1][i] = group_propagate[l][i] & group_propagate[l][LOWER];
      end else begin : hold
        assign group_generate[l + 1][i] = group_generate[l][i];
        assign group_propagate[l + 1][i] = group_propagate[l][i];
      end
    end
  end

  // Carries with carry-in 0 and 1
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign carry_zero = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};

  assign sum = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;

endmodule
