// Leading-zero count as a binary tree, with a flag for an all-zero value
module gup_fma_lzc #(
  parameter int WIDTH = 74,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   zero
);

  localparam int SPAN = 1 << COUNT_WIDTH;

  // Value padded at the bottom to a power of two
  // Node j of level k covers bits [2^k (j+1) - 1 : 2^k j] and holds their all-zero flag and count.
  logic [SPAN-1:0]                             padded;
  logic [COUNT_WIDTH:0][SPAN-1:0]              node_zero;
  logic [COUNT_WIDTH:0][SPAN-1:0][COUNT_WIDTH-1:0] node_count;

  assign padded = SPAN'(value) << (SPAN - WIDTH);
  assign node_zero[0] = ~padded;
  assign node_count[0] = '0;

  for (genvar k = 1; k <= COUNT_WIDTH; k++) begin : level
    for (genvar j = 0; j < (SPAN >> k); j++) begin : node
      logic upper_zero;

      assign upper_zero = node_zero[k - 1][2 * j + 1];
      assign node_zero[k][j] = upper_zero & node_zero[k - 1][2 * j];
      assign node_count[k][j] = upper_zero ? (node_count[k - 1][2 * j] | COUNT_WIDTH'(1 << (k - 1))) : node_count[k - 1][2 * j + 1];
    end

    for (genvar j = SPAN >> k; j < SPAN; j++) begin : unused
      assign node_zero[k][j] = 1'b0;
      assign node_count[k][j] = '0;
    end
  end

  assign count = node_count[COUNT_WIDTH][0];
  assign zero = node_zero[COUNT_WIDTH][0];

endmodule
