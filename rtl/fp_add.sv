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
  logic        b_sign, swap;
  logic [30:0] a_magnitude, b_magnitude;
  logic [7:0]  big_exponent, small_exponent, difference;
  logic [23:0] big_mantissa, small_mantissa;

  assign b_sign      = b[31] ^ subtract;
  assign a_zero      = a[30:23] == 8'd0;
  assign b_zero      = b[30:23] == 8'd0;
  assign a_inf       = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf       = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan       = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan       = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap        = b_magnitude > a_magnitude;

  assign big_exponent   = swap ? b[30:23] : a[30:23];
  assign small_exponent = swap ? a[30:23] : b[30:23];
  assign big_mantissa   = swap ? {!b_zero, b_magnitude[22:0]} : {!a_zero, a_magnitude[22:0]};
  assign small_mantissa = swap ? {!a_zero, a_magnitude[22:0]} : {!b_zero, b_magnitude[22:0]};
  assign difference     = big_exponent - small_exponent;

  logic        s1_sign, s1_subtract, s1_nan, s1_inf, s1_inf_sign, s1_zero_sign;
  logic [7:0]  s1_exponent;
  logic [4:0]  s1_shift;
  logic [23:0] s1_big, s1_small;

  always_ff @(posedge clk) begin
    s1_sign      <= swap ? b_sign : a[31];
    s1_subtract  <= a[31] ^ b_sign;
    s1_nan       <= a_nan || b_nan || (a_inf && b_inf && (a[31] ^ b_sign));
    s1_inf       <= a_inf || b_inf;
    s1_inf_sign  <= a_inf ? a[31] : b_sign;
    s1_zero_sign <= a[31] && b_sign;
    s1_exponent  <= big_exponent;
    s1_shift     <= difference > 8'd31 ? 5'd31 : difference[4:0];
    s1_big       <= big_mantissa;
    s1_small     <= small_mantissa;
  end

  // Stage 2: align the smaller operand, keep guard, round and sticky, add

  logic [58:0] aligned;
  logic [26:0] small_extended;
  logic [27:0] sum;

  assign aligned        = {s1_small, 35'd0} >> s1_shift;
  assign small_extended = {aligned[58:33], aligned[32] || aligned[31:0] != 32'd0};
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
  logic [9:0]  s3_exponent;
  logic [22:0] s3_fraction;

  always_ff @(posedge clk) begin
    s3_sign      <= s2_sign;
    s3_nan       <= s2_nan;
    s3_inf       <= s2_inf;
    s3_inf_sign  <= s2_inf_sign;
    s3_zero      <= s2_sum == 28'd0;
    s3_zero_sign <= s2_zero_sign;
    s3_exponent  <= {2'b00, s2_exponent} + 10'd1 - {5'd0, leading};
    s3_fraction  <= normal[26:4];
    s3_guard     <= normal[3];
    s3_sticky    <= normal[2:0] != 3'd0;
  end

  // Stage 4: round to nearest even, flush, overflow and special operands
  // Round the fraction alone. The leading one is always set, and a carry out of the fraction leaves it
  // zero.

  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        underflow, overflow;

  assign rounded   = {1'b0, s3_fraction} + {23'd0, s3_guard && (s3_sticky || s3_fraction[0])};
  assign exponent  = s3_exponent + {9'd0, rounded[23]};
  assign underflow = exponent[9] || exponent == 10'd0;
  assign overflow  = !exponent[9] && exponent[8:0] > 9'd254;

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
      result <= {s3_sign, exponent[7:0], rounded[22:0]};
  end

endmodule
