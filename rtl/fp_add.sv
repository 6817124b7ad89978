// FP32 add and subtract pipe

module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] result
);

  // Stage 1: classify, order by magnitude, exponent difference

  logic        a_zero, b_zero, a_inf, b_inf, a_nan, b_nan;
  logic        b_sign, swap, exponent_swap;
  logic [22:0] a_fraction, b_fraction;
  logic [7:0]  big_exponent, a_minus_b, b_minus_a;
  logic [3:0]  a_over_b_steps, b_over_a_steps;
  logic [23:0] big_mantissa;

  assign b_sign      = b[31] ^ subtract;
  assign a_zero      = a[30:23] == 8'd0;
  assign b_zero      = b[30:23] == 8'd0;
  assign a_inf       = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf       = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan       = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan       = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_fraction  = a_zero ? 23'd0 : a[22:0];
  assign b_fraction  = b_zero ? 23'd0 : b[22:0];

  // Compare the raw magnitudes beside the zero tests
  // A flushed operand sorts below every other, whatever its fraction bits.
  assign swap = a_zero ? !b_zero : !b_zero && b[30:0] > a[30:0];

  // Order the exponents alone for the shift
  // Where the exponents are equal the shift is zero either way, so the shift and the larger exponent
  // need no mantissa compare. A flushed operand has exponent zero.
  assign exponent_swap  = b[30:23] > a[30:23];
  assign a_minus_b      = a[30:23] - b[30:23];
  assign b_minus_a      = b[30:23] - a[30:23];
  assign a_over_b_steps = a_minus_b > 8'd31 ? 4'd15 : a_minus_b[4:1];
  assign b_over_a_steps = b_minus_a > 8'd31 ? 4'd15 : b_minus_a[4:1];

  assign big_exponent   = exponent_swap ? b[30:23] : a[30:23];
  assign big_mantissa   = swap ? {!b_zero, b_fraction} : {!a_zero, a_fraction};

  // Align the smaller operand by the low bit of the difference
  // The second stage shifts by whole steps of two. A difference above 31 takes fifteen steps there,
  // which clear the operand whatever the first step.
  logic [23:0] small_mantissa;
  logic        small_step;
  logic [24:0] small_stepped;

  assign small_mantissa = swap ? {!a_zero, a_fraction} : {!b_zero, b_fraction};
  assign small_step     = exponent_swap ? b_minus_a[0] : a_minus_b[0];
  assign small_stepped  = small_step ? {1'b0, small_mantissa} : {small_mantissa, 1'b0};

  logic        s1_sign, s1_subtract, s1_nan, s1_inf, s1_inf_sign, s1_zero_sign;
  logic [7:0]  s1_exponent;
  logic [3:0]  s1_steps;
  logic [23:0] s1_big;
  logic [24:0] s1_small;

  always_ff @(posedge clk) begin
    s1_sign        <= swap ? b_sign : a[31];
    s1_subtract    <= a[31] ^ b_sign;
    s1_nan         <= a_nan || b_nan || (a_inf && b_inf && (a[31] ^ b_sign));
    s1_inf         <= a_inf || b_inf;
    s1_inf_sign    <= a_inf ? a[31] : b_sign;
    s1_zero_sign   <= a[31] && b_sign;
    s1_exponent    <= big_exponent;
    s1_steps       <= exponent_swap ? b_over_a_steps : a_over_b_steps;
    s1_big         <= big_mantissa;
    s1_small       <= small_stepped;
  end

  // Stage 2: align the smaller operand, keep guard, round and sticky, add
  // The sticky bit takes the bits that the whole steps move below the round bit, beside the shifter.
  // The register leaves out the lowest bit, which the first step always leaves zero.

  logic [25:0] stepped, aligned, below_aligned;
  logic        sticky;
  logic [26:0] small_extended;
  logic [27:0] sum;

  assign stepped        = {s1_small, 1'b0};
  assign aligned        = stepped >> {s1_steps, 1'b0};
  assign below_aligned  = 26'((32'd1 << {s1_steps, 1'b0}) - 32'd1);
  assign sticky         = (stepped & below_aligned) != 26'd0;
  assign small_extended = {aligned, sticky};
  assign sum            = s1_subtract ? {1'b0, s1_big, 3'd0} - {1'b0, small_extended}
                                      : {1'b0, s1_big, 3'd0} + {1'b0, small_extended};

  logic        s2_sign, s2_nan, s2_inf, s2_inf_sign, s2_zero_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;

  always_ff @(posedge clk) begin
    s2_sign      <= s1_sign;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_exponent  <= s1_exponent;
    s2_sum       <= sum;
  end

  // Stage 3: count leading zeros, normalize

  logic [4:0]  leading;
  logic [26:0] normal;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 28; i++)
      if (s2_sum[i])
        leading = 5'(27 - i);
  end

  assign normal = s2_sum[26:0] << leading;

  logic        s3_sign, s3_nan, s3_inf, s3_inf_sign, s3_zero, s3_zero_sign, s3_guard, s3_sticky;
  logic        s3_fraction_full;
  logic [9:0]  s3_exponent;
  logic [22:0] s3_fraction;

  // Mark the fraction that carries out when rounded up
  always_ff @(posedge clk) begin
    s3_sign          <= s2_sign;
    s3_nan           <= s2_nan;
    s3_inf           <= s2_inf;
    s3_inf_sign      <= s2_inf_sign;
    s3_zero          <= s2_sum == 28'd0;
    s3_zero_sign     <= s2_zero_sign;
    s3_exponent      <= {2'b00, s2_exponent} + 10'd1 - {5'd0, leading};
    s3_fraction      <= normal[26:4];
    s3_fraction_full <= normal[26:4] == 23'h7fffff;
    s3_guard         <= normal[3];
    s3_sticky        <= normal[2:0] != 3'd0;
  end

  // Stage 4: round to nearest even, flush, overflow and special operands
  // Round the fraction alone. The leading one is always set, and a carry out of the fraction leaves it
  // zero. The range checks for both exponents are read off the unrounded one beside the rounding,
  // and the carry picks one.

  logic        round_up, carry;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        underflow_stay, overflow_stay, underflow_up, overflow_up;
  logic        underflow, overflow;

  assign round_up       = s3_guard && (s3_sticky || s3_fraction[0]);
  assign carry          = round_up && s3_fraction_full;
  assign fraction       = s3_fraction + {22'd0, round_up};
  assign underflow_stay = s3_exponent[9] || s3_exponent == 10'd0;
  assign overflow_stay  = !s3_exponent[9] && s3_exponent[8:0] > 9'd254;
  assign underflow_up   = s3_exponent[9] || s3_exponent == 10'h1ff;
  assign overflow_up    = !s3_exponent[9] && s3_exponent[8:0] >= 9'd254 && s3_exponent[8:0] != 9'h1ff;
  assign exponent       = carry ? s3_exponent[7:0] + 8'd1 : s3_exponent[7:0];
  assign underflow      = carry ? underflow_up : underflow_stay;
  assign overflow       = carry ? overflow_up : overflow_stay;

  always_ff @(posedge clk) begin
    if (s3_nan)
      result <= 32'h7fc00000;
    else if (s3_inf)
      result <= {s3_inf_sign, 8'hff, 23'd0};
    else if (s3_zero)
      result <= {s3_zero_sign, 31'd0};
    else if (underflow)
      result <= {s3_sign, 31'd0};
    else if (overflow)
      result <= {s3_sign, 8'hff, 23'd0};
    else
      result <= {s3_sign, exponent, fraction};
  end

endmodule
