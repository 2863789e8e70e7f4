// Significand multiplier: radix-4 Booth partial products reduced by a Wallace tree to a carry-save pair
// Both after Analysis of Double Precision Floating Point Multiplier on FPGA, sections II.B and II.C.
module gup_fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [46:0] carry
);

  // Booth recoding
  // Digit i looks at multiplier bits 2i+1, 2i and 2i-1. A negative digit gives the ones'
  // complement of the multiple here, and its +1 is added in the next row. The top digit is
  // 0 or +1, never negative.
  logic [26:0]       extended;
  logic [12:0][24:0] partial;
  logic [12:0]       negative;
  logic [11:0]       inverted_sign;

  assign extended = {2'b00, multiplier, 1'b0};

  for (genvar digit = 0; digit < 13; digit++) begin : recode
    logic [2:0]  triple;
    logic        select_one;
    logic        select_two;
    logic [24:0] multiple;

    assign triple = extended[2 * digit + 2 -: 3];
    assign select_one = triple[1] ^ triple[0];
    assign select_two = (triple == 3'b100) | (triple == 3'b011);
    assign negative[digit] = triple[2];
    assign multiple = ({25{select_one}} & {1'b0, multiplicand}) | ({25{select_two}} & {multiplicand, 1'b0});
    assign partial[digit] = multiple ^ {25{negative[digit]}};

    if (digit < 12) begin : sign
      assign inverted_sign[digit] = ~negative[digit];
    end
  end

  // Partial product rows, modulo 2^48
  // Row i carries its sign as ~s at 2i+25 with a one above it, and row 0 uses s, s, ~s instead.
  // These constants add up to 2^49, which the modulus drops together with the one of row 11 at bit 48.
  logic [12:0][47:0] row;

  assign row[0] = 48'(partial[0]) | (48'(negative[0]) << 25) | (48'(negative[0]) << 26) | (48'(inverted_sign[0]) << 27);

  for (genvar i = 1; i < 12; i++) begin : signed_row
    assign row[i] = (48'(negative[i - 1]) << (2 * i - 2)) | (48'(partial[i]) << (2 * i)) | (48'(inverted_sign[i]) << (2 * i + 25)) | (48'(1) << (2 * i + 26));
  end

  assign row[12] = (48'(negative[11]) << 22) | (48'(partial[12][23:0]) << 24);

  // Wallace tree, 13 rows to 2 in five levels of 3:2 counters
  // Rows left over from a group of three pass to the next level unchanged. With both top bits set,
  // as gup_fma always drives them, sum + 2 * carry stays below 2^48 and so equals the product, not
  // only its residue. A SAT proof over all such operand pairs (yosys sat -prove on the carry out of
  // sum + 2 * carry) shows this for this grouping, and a changed grouping must be proved again.
  localparam int LEVELS = 5;

  // Rows at level k: 13, 9, 6, 4, 3, 2
  function automatic int rows_at(input int k);
    int count;
    count = 13;
    for (int i = 0; i < k; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [LEVELS:0][12:0][47:0] level;

  assign level[0] = row;

  for (genvar k = 0; k < LEVELS; k++) begin : reduce
    localparam int ROWS = rows_at(k);
    localparam int GROUPS = ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : counter
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      logic [46:0] majority;

      assign x = level[k][3 * g];
      assign y = level[k][3 * g + 1];
      assign z = level[k][3 * g + 2];
      assign majority = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
      assign level[k + 1][2 * g] = x ^ y ^ z;
      assign level[k + 1][2 * g + 1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : pass
      assign level[k + 1][r - GROUPS] = level[k][r];
    end

    for (genvar r = rows_at(k + 1); r < 13; r++) begin : unused
      assign level[k + 1][r] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = level[LEVELS][1][47:1];

endmodule
