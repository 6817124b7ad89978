// Reciprocal and hit distance

module recip_unit #(
  parameter int LANES = 2,
  parameter int TAG_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       hit_valid,
  input  logic [LANES-1:0][31:0] hit_t,
  // Only the magnitude of det' is used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0][31:0] hit_det,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][31:0] hit_index,
  input  logic [LANES-1:0][7:0]  hit_id,
  input  logic [LANES-1:0][TAG_BITS-1:0] hit_tag,
  output logic                   upd_valid,
  output logic [31:0]            upd_distance,
  output logic [31:0]            upd_index,
  output logic [7:0]             upd_id,
  output logic [TAG_BITS-1:0]    upd_tag,
  output logic                   active
);

  // A hit stays in its hold register until its result leaves. With three
  // lanes that is the cycle in which the lane can exit again, and the new
  // capture lands at the same edge. The segment and exponent of det', T' and
  // the meta fields are therefore read from the hold register late in the
  // pipeline instead of being carried along.
  localparam int META = 40 + TAG_BITS;
  localparam int STAGES = 7;

  // Hold registers, one per lane
  logic [LANES-1:0]           hold_valid;
  logic [LANES-1:0][31:0]     hold_t;
  logic [LANES-1:0][30:0]     hold_det;
  logic [LANES-1:0][META-1:0] hold_meta;
  logic [LANES-1:0]           grant;
  logic [LANES-1:0]           last_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= (hold_valid & ~grant) | hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (hit_valid[l]) begin
        hold_t[l] <= hit_t[l];
        hold_det[l] <= hit_det[l][30:0];
        hold_meta[l] <= {hit_index[l], hit_id[l], hit_tag[l]};
      end
    end
  end

  // Grant round robin, the lowest waiting lane above the last one first
  logic [LANES-1:0] above_last;
  logic [LANES-1:0] upper;

  always_comb begin
    above_last = '0;
    for (int l = 1; l < LANES; l++) begin
      above_last[l] = above_last[l-1] | last_grant[l-1];
    end
  end

  assign upper = hold_valid & above_last;
  assign grant = upper != '0 ? upper & (~upper + 1'b1) : hold_valid & (~hold_valid + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= '0;
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  // Valid and lane pipelines
  logic [STAGES-1:0]            valid_pipe;
  logic [STAGES-1:0][LANES-1:0] lane_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], grant != '0};
    end
  end

  always_ff @(posedge clk) begin
    lane_pipe <= {lane_pipe[STAGES-2:0], grant};
  end

  // Select held fields by lane
  logic [22:0]     pick_fraction;
  logic [6:0]      seg_late;
  logic [30:0]     det_late;
  logic [31:0]     t_late;
  logic [META-1:0] meta_late;

  always_comb begin
    pick_fraction = '0;
    seg_late = '0;
    det_late = '0;
    t_late = '0;
    meta_late = '0;
    for (int l = 0; l < LANES; l++) begin
      pick_fraction |= hold_det[l][22:0] & {23{grant[l]}};
      seg_late |= hold_det[l][22:16] & {7{lane_pipe[2][l]}};
      det_late |= hold_det[l] & {31{lane_pipe[3][l]}};
      t_late |= hold_t[l] & {32{lane_pipe[3][l]}};
      meta_late |= hold_meta[l] & {META{lane_pipe[STAGES-1][l]}};
    end
  end

  // Stage 1: slope and curvature of the segment
  logic [19:0] table_c1;
  logic [12:0] table_c2;

  // Each table instance supplies the coefficients used in its stage
  // verilator lint_off PINCONNECTEMPTY
  recip_table u_table_slope (
    .seg (pick_fraction[22:16]),
    .c0  (),
    .c1  (table_c1),
    .c2  (table_c2)
  );
  // verilator lint_on PINCONNECTEMPTY

  logic [15:0] s1_x;
  logic [19:0] s1_c1;
  logic [12:0] s1_c2;

  always_ff @(posedge clk) begin
    s1_x <= pick_fraction[15:0];
    s1_c1 <= table_c1;
    s1_c2 <= table_c2;
  end

  // Stage 2: halves of x * c2
  // The low 8 bits of the lower half cannot carry into the upper half.
  logic [12:0] c2_low;

  assign c2_low = 13'((21'(s1_x[7:0]) * 21'(s1_c2)) >> 8);

  logic [15:0] s2_x;
  logic [19:0] s2_c1;
  logic [20:0] s2_high;
  logic [12:0] s2_low;

  always_ff @(posedge clk) begin
    s2_x <= s1_x;
    s2_c1 <= s1_c1;
    s2_high <= 21'(s1_x[15:8]) * 21'(s1_c2);
    s2_low <= c2_low;
  end

  // Stage 3: t2 = c1 - ((x * c2) >> 16)
  // The floor of the shift is taken as (c1 * 2^16 + 2^16 - 1 - x * c2) >> 16,
  // which is exact and lets synthesis build one adder tree.
  logic [19:0] t2;

  assign t2 = 20'(({s2_c1, 8'hff} - 28'(s2_high) - 28'(s2_low)) >> 8);

  logic [15:0] s3_x;
  logic [19:0] s3_t2;

  always_ff @(posedge clk) begin
    s3_x <= s2_x;
    s3_t2 <= t2;
  end

  // Stage 4: halves of x * t2, and the value of the segment
  logic [26:0] table_c0;
  logic [19:0] t2_low;

  // verilator lint_off PINCONNECTEMPTY
  recip_table u_table_base (
    .seg (seg_late),
    .c0  (table_c0),
    .c1  (),
    .c2  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign t2_low = 20'((28'(s3_x[7:0]) * 28'(s3_t2)) >> 8);

  logic [26:0] s4_c0;
  logic [27:0] s4_high;
  logic [19:0] s4_low;

  always_ff @(posedge clk) begin
    s4_c0 <= table_c0;
    s4_high <= 28'(s3_x[15:8]) * 28'(s3_t2);
    s4_low <= t2_low;
  end

  // Stage 5: r = (c0 - ((x * t2) >> 16) + 4) >> 3, limited to 24 bits
  // The same rewrite of the floor gives ((c0 + 4) * 2^16 + 2^16 - 1 - x * t2) >> 19.
  logic [24:0] r_wide;
  logic [23:0] r_mant;
  logic [7:0]  det_exp;
  logic        det_power;

  assign r_wide = 25'(({s4_c0, 8'h00} + 36'h4ff - 36'(s4_high) - 36'(s4_low)) >> 11);
  assign r_mant = r_wide[24] ? 24'hffffff : r_wide[23:0];
  assign det_exp = det_late[30:23];
  assign det_power = det_late[22:0] == '0;

  logic [31:0] s5_t;
  logic [23:0] s5_mant;
  logic [7:0]  s5_exp;
  logic        s5_zero;

  // An exact power of two has its own exponent and is zero from e = 254
  always_ff @(posedge clk) begin
    s5_t <= t_late;
    s5_mant <= det_power ? 24'h800000 : r_mant;
    s5_exp <= (det_power ? 8'd254 : 8'd253) - det_exp;
    s5_zero <= det_exp == 8'd255 || det_exp >= (det_power ? 8'd254 : 8'd253);
  end

  // Stage 6: thirds of the product with T', and its special operands
  logic [7:0]  t_exp;
  logic        t_max;
  logic        t_fraction_zero;
  logic [23:0] t_mant;
  logic [31:0] product_low;

  assign t_exp = s5_t[30:23];
  assign t_max = t_exp == 8'd255;
  assign t_fraction_zero = s5_t[22:0] == '0;
  assign t_mant = {1'b1, s5_t[22:0]};
  assign product_low = 32'(t_mant) * 32'(s5_mant[7:0]);

  logic [31:0]       s6_high;
  logic [31:0]       s6_middle;
  logic [23:0]       s6_low;
  logic              s6_low_sticky;
  logic signed [9:0] s6_exp;
  logic              s6_sign;
  logic              s6_nan;
  logic              s6_inf;
  logic              s6_zero;

  // Denormal T' counts as zero, and the reciprocal is never denormal
  always_ff @(posedge clk) begin
    s6_high <= 32'(t_mant) * 32'(s5_mant[23:16]);
    s6_middle <= 32'(t_mant) * 32'(s5_mant[15:8]);
    s6_low <= product_low[31:8];
    s6_low_sticky <= product_low[7:0] != '0;
    s6_exp <= 10'(t_exp) + 10'(s5_exp) - 10'sd127;
    s6_sign <= s5_t[31];
    s6_nan <= t_max && (!t_fraction_zero || s5_zero);
    s6_inf <= t_max && t_fraction_zero && !s5_zero;
    s6_zero <= t_exp == '0 || s5_zero;
  end

  // Stage 7: full product, kept from bit 22 up with a sticky bit below
  logic [39:0] product_sum;

  assign product_sum = {s6_high, 8'h00} + 40'(s6_middle) + 40'(s6_low);

  logic [25:0]       s7_product;
  logic              s7_sticky;
  logic signed [9:0] s7_exp;
  logic              s7_sign;
  logic              s7_nan;
  logic              s7_inf;
  logic              s7_zero;

  always_ff @(posedge clk) begin
    s7_product <= product_sum[39:14];
    s7_sticky <= product_sum[13:0] != '0 || s6_low_sticky;
    s7_exp <= s6_exp;
    s7_sign <= s6_sign;
    s7_nan <= s6_nan;
    s7_inf <= s6_inf;
    s7_zero <= s6_zero;
  end

  // Normalize and round to nearest even
  logic [23:0]       mant;
  logic              guard;
  logic              sticky;
  logic signed [9:0] norm_exp;
  // The hidden bit of the rounded mantissa is implied by the exponent
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0]       rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [9:0] round_exp;
  logic [31:0]       distance;

  always_comb begin
    if (s7_product[25]) begin
      mant = s7_product[25:2];
      guard = s7_product[1];
      sticky = s7_product[0] || s7_sticky;
      norm_exp = s7_exp + 10'sd1;
    end else begin
      mant = s7_product[24:1];
      guard = s7_product[0];
      sticky = s7_sticky;
      norm_exp = s7_exp;
    end
  end

  assign rounded = {1'b0, mant} + 25'(guard && (sticky || mant[0]));
  assign round_exp = norm_exp + 10'(rounded[24]);

  // Pack, flushing below the normal range and saturating above it
  always_comb begin
    if (s7_nan) begin
      distance = 32'h7fc00000;
    end else if (s7_inf) begin
      distance = {s7_sign, 8'hff, 23'h000000};
    end else if (s7_zero || round_exp < 10'sd1) begin
      distance = {s7_sign, 31'h00000000};
    end else if (round_exp > 10'sd254) begin
      distance = {s7_sign, 8'hff, 23'h000000};
    end else begin
      distance = {s7_sign, round_exp[7:0], rounded[22:0]};
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= valid_pipe[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    upd_distance <= distance;
    {upd_index, upd_id, upd_tag} <= meta_late;
  end

  // Show hits held or in the pipeline
  assign active = |hold_valid | |valid_pipe | upd_valid;

endmodule
