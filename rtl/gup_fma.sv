// Binary32 fused multiply-add, five register stages
// We keep the 48-bit significand product as a Booth carry-save pair and merge it with the addend, which
// is aligned in a 74-bit window. A compound adder gives both the sum and the sum plus one, so a negative
// difference becomes a magnitude without a second carry chain. The magnitude is then normalized by its
// leading-zero count and rounded once, to nearest even.
module gup_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [5:0]  in_dest,
  input  logic        neg_prod,
  input  logic        neg_add,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [5:0]  out_dest,
  output logic [31:0] result
);

  // Window layout, bit 0 is the product LSB
  // The product occupies bits 47:0 and an addend that leads sits in bits 73:50. The two empty bits
  // between them are enough for rounding, so a product far below a leading addend is placed at
  // bit 0 all the same and only acts as sticky. An addend shifted out below bit 0 becomes sticky.
  localparam int WINDOW = 74;
  localparam logic signed [9:0] FAR_SHIFT = 10'sd74;

  // Valid and destination pipeline
  logic [4:0]      valid_stage;
  logic [4:0][5:0] dest_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      dest_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], in_valid};
      dest_stage <= {dest_stage[3:0], in_dest};
    end
  end

  assign out_valid = valid_stage[4];
  assign out_dest = dest_stage[4];

  // Stage 1, product and alignment

  // Operand fields
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        c_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign c_exponent = c[30:23];

  // Subnormal inputs read as zero
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;

  assign a_infinite = (a_exponent == 8'hFF) & (a[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'hFF) & (b[22:0] == 23'd0);
  assign c_infinite = (c_exponent == 8'hFF) & (c[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (b[22:0] != 23'd0);
  assign c_nan = (c_exponent == 8'hFF) & (c[22:0] != 23'd0);

  // The hidden bits of a and b are always set, and a zero product is cleared after the multiplier,
  // which keeps the zero test off the multiplier's path.
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, c[22:0]};

  // Signs
  logic product_sign;
  logic addend_sign;
  logic subtract;

  assign product_sign = a[31] ^ b[31] ^ neg_prod;
  assign addend_sign = c[31] ^ neg_add;
  assign subtract = product_sign ^ addend_sign;

  // Infinity and NaN results
  logic product_zero;
  logic product_infinite;
  logic make_nan;
  logic make_special;
  logic special_sign;

  assign product_zero = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;
  assign make_nan = a_nan | b_nan | c_nan | (product_infinite & product_zero) | (product_infinite & c_infinite & subtract);
  assign make_special = make_nan | product_infinite | c_infinite;
  assign special_sign = product_infinite ? product_sign : addend_sign;

  // Significand product
  logic [47:0] product_sum;
  logic [46:0] product_carry;

  gup_fma_multiplier significand_multiplier (
    .multiplicand (a_significand),
    .multiplier   (b_significand),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // Exponents
  // The biased exponent of window bit 73 is a_exp + b_exp - 100 when the product leads, and c_exp
  // when the addend leads. At a difference of zero the two placements are the same.
  logic [9:0] product_exponent;
  logic [9:0] exponent_difference;
  logic       addend_leads;
  logic       addend_far;
  logic [9:0] base_exponent;

  assign product_exponent = 10'(a_exponent) + 10'(b_exponent) - 10'd100;
  assign exponent_difference = product_exponent - 10'(c_exponent);
  assign addend_leads = product_zero | (~c_zero & exponent_difference[9]);
  assign addend_far = $signed(exponent_difference) >= FAR_SHIFT;
  assign base_exponent = addend_leads ? 10'(c_exponent) : product_exponent;

  // Addend alignment
  // The shifter takes the low bits of the difference as they come, and the range checks pick the
  // leading or far placement after it, so they stay off the shifter's path. A far addend only
  // sets the sticky bit. With subtraction the window holds the ones' complement of the addend and
  // its sign bit.
  logic [WINDOW+23:0] addend_shifted;
  logic [WINDOW-1:0]  addend_window;
  logic [23:0]        addend_low;
  logic [WINDOW:0]    addend_row;

  assign addend_shifted = {c_significand, WINDOW'(0)} >> exponent_difference[6:0];

  assign addend_window = addend_leads ? {c_significand, (WINDOW - 24)'(0)} : (addend_far ? '0 : addend_shifted[WINDOW+23:24]);
  assign addend_low = addend_leads ? '0 : (addend_far ? c_significand : addend_shifted[23:0]);

  assign addend_row = {1'b0, addend_window} ^ {(WINDOW + 1){subtract}};

  // Addend merge
  logic [WINDOW:0]   product_row;
  logic [WINDOW:0]   carry_row;
  logic [WINDOW:0]   merge_sum;
  logic [WINDOW-1:0] merge_majority;

  assign product_row = product_zero ? '0 : {(WINDOW - 47)'(0), product_sum};
  assign carry_row = product_zero ? '0 : {(WINDOW - 47)'(0), product_carry, 1'b0};
  assign merge_sum = product_row ^ carry_row ^ addend_row;
  assign merge_majority = (product_row[WINDOW-1:0] & carry_row[WINDOW-1:0]) | (product_row[WINDOW-1:0] & addend_row[WINDOW-1:0]) | (carry_row[WINDOW-1:0] & addend_row[WINDOW-1:0]);

  logic [WINDOW:0]   s1_merge_sum;
  logic [WINDOW-1:0] s1_merge_majority;
  logic              s1_sticky;
  logic              s1_subtract;
  logic              s1_product_sign;
  logic              s1_addend_sign;
  logic [9:0]        s1_base_exponent;
  logic              s1_special;
  logic              s1_nan;
  logic              s1_special_sign;

  always_ff @(posedge clk) begin
    s1_merge_sum <= merge_sum;
    s1_merge_majority <= merge_majority;
    s1_sticky <= |addend_low;
    s1_subtract <= subtract;
    s1_product_sign <= product_sign;
    s1_addend_sign <= addend_sign;
    s1_base_exponent <= base_exponent;
    s1_special <= make_special;
    s1_nan <= make_nan;
    s1_special_sign <= special_sign;
  end

  // Stage 2, addition

  // Sum and difference
  // With subtraction the addend row is the ones' complement, so total = P - A - 1. Without sticky
  // bits the difference is total + 1, and a negative difference has magnitude ~total. With sticky
  // bits the true value lies between total and total + 1, so total is its integer part.
  logic [WINDOW:0]   total;
  logic [WINDOW:0]   total_plus_one;
  logic              exact_subtract;
  logic              negative;
  logic [WINDOW-1:0] magnitude;

  gup_fma_adder #(
    .WIDTH (WINDOW + 1)
  ) adder (
    .x            (s1_merge_sum),
    .y            ({s1_merge_majority, 1'b0}),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  assign exact_subtract = s1_subtract & ~s1_sticky;
  assign negative = exact_subtract & total_plus_one[WINDOW];

  assign magnitude = negative ? ~total[WINDOW-1:0] : (exact_subtract ? total_plus_one[WINDOW-1:0] : total[WINDOW-1:0]);

  logic [WINDOW-1:0] s2_magnitude;
  logic              s2_sticky;
  logic              s2_sign;
  logic              s2_zero_sign;
  logic [9:0]        s2_base_exponent;
  logic              s2_special;
  logic              s2_nan;
  logic              s2_special_sign;

  // An exact zero is -0 only when both the product and the addend are negative
  always_ff @(posedge clk) begin
    s2_magnitude <= magnitude;
    s2_sticky <= s1_sticky;
    s2_sign <= negative ? s1_addend_sign : s1_product_sign;
    s2_zero_sign <= s1_product_sign & s1_addend_sign;
    s2_base_exponent <= s1_base_exponent;
    s2_special <= s1_special;
    s2_nan <= s1_nan;
    s2_special_sign <= s1_special_sign;
  end

  // Stage 3, leading zeros and coarse shift
  // The shift by multiples of 16 is done here and the rest in stage 4, which balances the two.
  logic [6:0]        leading_zeros;
  logic              magnitude_zero;
  logic [WINDOW-1:0] coarse_normalized;

  gup_fma_lzc #(
    .WIDTH (WINDOW)
  ) lzc (
    .value (s2_magnitude),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  assign coarse_normalized = s2_magnitude << {leading_zeros[6:4], 4'd0};

  logic [WINDOW-1:0] s3_coarse_normalized;
  logic [6:0]        s3_leading_zeros;
  logic              s3_sticky;
  logic              s3_sign;
  logic              s3_zero;
  logic              s3_zero_sign;
  logic [9:0]        s3_base_exponent;
  logic              s3_special;
  logic              s3_nan;
  logic              s3_special_sign;

  always_ff @(posedge clk) begin
    s3_coarse_normalized <= coarse_normalized;
    s3_leading_zeros <= leading_zeros;
    s3_sticky <= s2_sticky;
    s3_sign <= s2_sign;
    s3_zero <= magnitude_zero;
    s3_zero_sign <= s2_zero_sign;
    s3_base_exponent <= s2_base_exponent;
    s3_special <= s2_special;
    s3_nan <= s2_nan;
    s3_special_sign <= s2_special_sign;
  end

  // Stage 4, fine shift and rounding decision
  logic [WINDOW-1:0] normalized;
  logic [23:0]       mantissa;
  logic              round_bit;
  logic              sticky;
  logic              round_up;
  logic [9:0]        normal_exponent;

  assign normalized = s3_coarse_normalized << s3_leading_zeros[3:0];
  assign mantissa = normalized[WINDOW-1:WINDOW-24];
  assign round_bit = normalized[WINDOW-25];
  assign sticky = (|normalized[WINDOW-26:0]) | s3_sticky;
  assign round_up = round_bit & (sticky | mantissa[0]);
  assign normal_exponent = s3_base_exponent - 10'(s3_leading_zeros);

  logic [22:0] s4_fraction;
  logic        s4_round_up;
  logic        s4_mantissa_carry;
  logic [9:0]  s4_exponent;
  logic        s4_sign;
  logic        s4_zero;
  logic        s4_zero_sign;
  logic        s4_special;
  logic        s4_nan;
  logic        s4_special_sign;

  always_ff @(posedge clk) begin
    s4_fraction <= mantissa[22:0];
    s4_round_up <= round_up;
    s4_mantissa_carry <= round_up & (&mantissa);
    s4_exponent <= normal_exponent;
    s4_sign <= s3_sign;
    s4_zero <= s3_zero;
    s4_zero_sign <= s3_zero_sign;
    s4_special <= s3_special;
    s4_nan <= s3_nan;
    s4_special_sign <= s3_special_sign;
  end

  // Stage 5, rounding and packing

  // A carry out of the fraction leaves it zero and raises the exponent
  logic [22:0] fraction;
  logic [9:0]  rounded_exponent;
  logic [7:0]  exponent_field;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign fraction = s4_fraction + 23'(s4_round_up);
  assign rounded_exponent = s4_exponent + 10'(s4_mantissa_carry);
  assign exponent_field = rounded_exponent[7:0];

  // A rounded exponent of 0 or less is flushed to zero, which is tininess after rounding
  assign overflow = $signed(rounded_exponent) >= 10'sd255;
  assign underflow = $signed(rounded_exponent) <= 10'sd0;

  always_comb begin
    if (s4_special) begin
      packed_result = s4_nan ? 32'h7FC0_0000 : {s4_special_sign, 8'hFF, 23'd0};
    end else if (s4_zero) begin
      packed_result = {s4_zero_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {s4_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {s4_sign, 31'd0};
    end else begin
      packed_result = {s4_sign, exponent_field, fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
