// FP32 multiply pipe

module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Stage 1: classify, add exponents, form two 24x12 partial products

  logic        a_zero, b_zero, a_inf, b_inf, a_nan, b_nan;
  logic [23:0] a_mantissa, b_mantissa;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf  = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan  = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan  = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  logic        s1_sign, s1_nan, s1_inf, s1_zero;
  logic [9:0]  s1_exponent;
  logic [35:0] s1_low, s1_high;

  always_ff @(posedge clk) begin
    s1_sign     <= a[31] ^ b[31];
    s1_nan      <= a_nan || b_nan || (a_zero && b_inf) || (a_inf && b_zero);
    s1_inf      <= a_inf || b_inf;
    s1_zero     <= a_zero || b_zero;
    s1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_low      <= a_mantissa * b_mantissa[11:0];
    s1_high     <= a_mantissa * b_mantissa[23:12];
  end

  // Stage 2: sum the partial products, normalize by one bit, decide rounding

  // The bits below the guard are tested for zero on the partial products instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] normal_fraction;
  logic        guard, sticky;

  assign product = {s1_high, 12'd0} + {12'd0, s1_low};

  // Test the bits below the guard for zero beside the sum
  // The low sum s1_high + s1_low[35:12] is zero modulo 2^n exactly when each bit of the two
  // addends' XOR equals the OR of the bits below it, so the sticky bits need no carry chain.
  logic [10:0] low_xor;
  logic [9:0]  low_or;
  logic        low_zero, sticky_low22, sticky_low23;

  assign low_xor      = s1_high[10:0] ^ s1_low[22:12];
  assign low_or       = s1_high[9:0] | s1_low[21:12];
  assign low_zero     = s1_low[11:0] == 12'd0;
  assign sticky_low22 = !low_zero || low_xor[9:0] != {low_or[8:0], 1'b0};
  assign sticky_low23 = !low_zero || low_xor != {low_or[9:0], 1'b0};

  always_comb begin
    if (product[47]) begin
      normal_fraction = product[46:24];
      guard           = product[23];
      sticky          = sticky_low23;
    end else begin
      normal_fraction = product[45:23];
      guard           = product[22];
      sticky          = sticky_low22;
    end
  end

  logic        s2_sign, s2_nan, s2_inf, s2_zero, s2_round_up;
  logic [9:0]  s2_exponent;
  logic [22:0] s2_fraction;

  always_ff @(posedge clk) begin
    s2_sign     <= s1_sign;
    s2_nan      <= s1_nan;
    s2_inf      <= s1_inf;
    s2_zero     <= s1_zero;
    s2_exponent <= s1_exponent + {9'd0, product[47]};
    s2_fraction <= normal_fraction;
    s2_round_up <= guard && (sticky || normal_fraction[0]);
  end

  // Stage 3: round to nearest even
  // Round the fraction alone. The leading one is always set, and a carry out of the fraction leaves it
  // zero.

  logic [23:0] rounded;

  assign rounded = {1'b0, s2_fraction} + {23'd0, s2_round_up};

  logic        s3_sign, s3_nan, s3_inf, s3_zero;
  logic [9:0]  s3_exponent;
  logic [22:0] s3_fraction;

  always_ff @(posedge clk) begin
    s3_sign     <= s2_sign;
    s3_nan      <= s2_nan;
    s3_inf      <= s2_inf;
    s3_zero     <= s2_zero;
    s3_exponent <= s2_exponent + {9'd0, rounded[23]};
    s3_fraction <= rounded[22:0];
  end

  // Stage 4: flush, overflow and special operands

  logic underflow, overflow;

  assign underflow = s3_exponent[9] || s3_exponent == 10'd0;
  assign overflow  = !s3_exponent[9] && s3_exponent[8:0] > 9'd254;

  always_ff @(posedge clk) begin
    if (s3_nan)
      result <= 32'h7fc00000;
    else if (s3_inf)
      result <= {s3_sign, 8'hff, 23'd0};
    else if (s3_zero || underflow)
      result <= {s3_sign, 31'd0};
    else if (overflow)
      result <= {s3_sign, 8'hff, 23'd0};
    else
      result <= {s3_sign, s3_exponent[7:0], s3_fraction};
  end

endmodule
