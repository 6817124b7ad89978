// Watertight ray-triangle test lane

module test_lane #(
  parameter int TAG_BITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   cull_mode,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [229:0] op_ray,
  input  logic [319:0] op_tri,
  input  logic [7:0]   op_id,
  input  logic [TAG_BITS-1:0] op_tag,
  output logic         exit_valid,
  output logic         exit_hit,
  output logic [31:0]  exit_t,
  output logic [31:0]  exit_det,
  output logic [31:0]  exit_index,
  output logic [7:0]   exit_id,
  output logic [TAG_BITS-1:0] exit_tag,
  output logic         gate_enable
);

  localparam int LANE_LATENCY = 39;

  // A test starts at phase 0 and runs cycle n at phase n mod 10. An operation issued in cycle n
  // reads its operands in that cycle and its result register in cycle n + 4. Issue cycles:
  //
  //   phase  0      1      2      3      4      5      6      7      8      9
  //   mul0   q3@30  zC@11  -      zB@13  q2@24  q1@25  pAy@6  u1@17  pCy@8  pBy@9
  //   mul1   w1@20  w2@21  zA@12  bd@33  v2@14  pCx@5  v1@16  u2@17  pAx@8  pBx@9
  //   add0   Ay@10  sCz@1  Cy@12  By@13  -      sBz@5  sCx@6  sCy@7  sBy@8  D@29
  //   add1   V@20   U@21   sAz@2  -      T@34   D1@25  sAy@6  sAx@7  sBx@8  T1@29
  //   add2   Cx@10  -      Ax@12  Bx@13  -      W@25   -      -      -      -
  //
  //   sVc = V[kc] - O[kc]   pVx = Sx * sVz   pVy = Sy * sVz   Vx = sVx - pVx   Vy = sVy - pVy
  //   zV = Sz * sVz         u1 = Cx * By     u2 = Cy * Bx     v1 = Ax * Cy     v2 = Ay * Cx
  //   w1 = Bx * Ay          w2 = By * Ax     U = u1 - u2      V = v1 - v2      W = w1 - w2
  //   D1 = U + V            D = D1 + W       q1 = U * zA      q2 = V * zB      q3 = W * zC
  //   T1 = q1 + q2          T = T1 + q3      bd = tmax * |D|
  //
  // Values that are not read straight from a result register live in the hold registers. Values
  // whose lifetimes (cycles of the test) do not overlap modulo 10 share a register:
  //
  //   hold 0   A.x 1-7, T' 39             hold 14  C.y 1-7, Bx 18-20
  //   hold 1   Sx 1-9                     hold 15  Ax 17-21
  //   hold 2   zA 17-25                   hold 16  tmax 21-30
  //   hold 3   C.x 1-7, W 30              hold 17  Ay 15-20, tmax 31-33
  //   hold 4   Sz 11-13, zC 26-30         hold 18  zC 16-25
  //   hold 5   Sz 1-10                    hold 19  sAx 12, sBx 13, Cy 17, By 18-21, w1 25
  //   hold 6   tmax 11-20                 hold 20  sCz 6-11, sCy 12, sBy 13
  //   hold 7   O.x 1-8, q2 29             hold 21  B.y 1-8
  //   hold 8   A.z 1-7, pCx 10, bd 38     hold 22  Cx 15-17, zB 18-24
  //   hold 9   Sy 1-9                     hold 23  tmax 1-10
  //   hold 10  sAz 7-12, V 25, T1 34      hold 24  sBz 10-13, |D| 34-39
  //   hold 11  O.z 1-8                    hold 25  B.z 1-8
  //   hold 12  B.x 1-8                    hold 26  O.y 1-8, v2 19-20
  //   hold 13  A.y 1-7                    hold 27  C.z 1-7

  // Frame counter and start

  // Keep the phase one-hot, so that operand selects decode in one gate.
  logic [9:0] phase, next_phase;
  logic       start;

  assign next_phase = rst ? 10'd1 : {phase[8:0], phase[9]};

  always_ff @(posedge clk) begin
    phase <= next_phase;
  end

  // Give each adder its own copy of the phase
  // The adders' operand selects decode from these copies, which keeps their
  // load off the phase register. Every copy takes the same next state.
  logic [9:0] phase_add [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++)
      phase_add[i] <= next_phase;
  end

  assign op_ready = phase[0] && !rst;
  assign start    = op_valid && op_ready;

  // Tests in flight, one bit per start slot

  logic [3:0] busy;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 4'd0;
    else if (phase[0])
      busy <= {busy[2:0], start};
  end

  always_ff @(posedge clk) begin
    if (rst)
      exit_valid <= 1'b0;
    else
      exit_valid <= phase[(LANE_LATENCY - 1) % 10] && busy[3];
  end

  // Gate the datapath clock while no test is in flight

  logic gated_clock;

  assign gate_enable = start || busy != 4'd0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clock)
  );

  // Operand fields

  logic [31:0] vertex_a [3];
  logic [31:0] vertex_b [3];
  logic [31:0] vertex_c [3];
  logic [31:0] origin [3];

  for (genvar i = 0; i < 3; i++) begin : g_fields
    assign origin[i]   = op_ray[32*i +: 32];
    assign vertex_a[i] = op_tri[32*i +: 32];
    assign vertex_b[i] = op_tri[96 + 32*i +: 32];
    assign vertex_c[i] = op_tri[192 + 32*i +: 32];
  end

  // Pipes

  logic [31:0] mul_a [2];
  logic [31:0] mul_b [2];
  logic [31:0] mul_result [2];
  logic [31:0] add_a [3];
  logic [31:0] add_b [3];
  logic        add_subtract [3];
  logic [31:0] add_result [3];

  for (genvar i = 0; i < 2; i++) begin : g_mul
    fp_mul u_mul (
      .clk    (gated_clock),
      .a      (mul_a[i]),
      .b      (mul_b[i]),
      .result (mul_result[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_add
    fp_add u_add (
      .clk      (gated_clock),
      .a        (add_a[i]),
      .b        (add_b[i]),
      .subtract (add_subtract[i]),
      .result   (add_result[i])
    );
  end

  // Storage

  logic [31:0] hold [28];
  logic [1:0]  axis_x, axis_y, axis_z;

  function automatic logic [31:0] pick(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                       input logic [1:0] axis);
    case (axis)
      2'd0:    pick = x;
      2'd1:    pick = y;
      default: pick = z;
    endcase
  endfunction

  // Select vertex and origin components by axis

  logic [31:0] a_at_x, a_at_y, a_at_z, b_at_x, b_at_y, b_at_z, c_at_x, c_at_y, c_at_z;
  logic [31:0] o_at_x, o_at_y, o_at_z;

  assign a_at_x = pick(hold[0], hold[13], hold[8], axis_x);
  assign a_at_y = pick(hold[0], hold[13], hold[8], axis_y);
  assign a_at_z = pick(hold[0], hold[13], hold[8], axis_z);
  assign b_at_x = pick(hold[12], hold[21], hold[25], axis_x);
  assign b_at_y = pick(hold[12], hold[21], hold[25], axis_y);
  assign b_at_z = pick(hold[12], hold[21], hold[25], axis_z);
  assign c_at_x = pick(hold[3], hold[14], hold[27], axis_x);
  assign c_at_y = pick(hold[3], hold[14], hold[27], axis_y);
  assign c_at_z = pick(hold[3], hold[14], hold[27], axis_z);
  assign o_at_x = pick(hold[7], hold[26], hold[11], axis_x);
  assign o_at_y = pick(hold[7], hold[26], hold[11], axis_y);
  assign o_at_z = pick(hold[7], hold[26], hold[11], axis_z);

  // Select multiply operands
  // Decode the selects a cycle early into one-hot registers, because the first multiplier stage leaves
  // no time for the decode. Each select has a copy for each half of its operand, with the same next
  // state, so that no register drives all 32 bits. Phase 3 reads |D| for the bound.

  logic [4:0] mul_a0_select [2];
  logic [3:0] mul_b0_select [2];
  logic [3:0] mul_a1_select [2];
  logic [4:0] mul_b1_select [2];
  logic       mul_a1_absolute;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      mul_a0_select[h] <= {next_phase[7] || next_phase[9],
                           next_phase[4] || next_phase[5] || next_phase[6],
                           next_phase[3],
                           next_phase[1] || next_phase[2] || next_phase[8],
                           next_phase[0]};
      mul_b0_select[h] <= {next_phase[6] || next_phase[8] || next_phase[9],
                           next_phase[5],
                           next_phase[4] || next_phase[7],
                           next_phase[0] || next_phase[1] || next_phase[2] || next_phase[3]};
      mul_a1_select[h] <= {next_phase[3] || next_phase[4] || next_phase[5] || next_phase[6] || next_phase[9],
                           next_phase[2] || next_phase[8],
                           next_phase[1] || next_phase[7],
                           next_phase[0]};
      mul_b1_select[h] <= {next_phase[5] || next_phase[8] || next_phase[9],
                           next_phase[4] || next_phase[6] || next_phase[7],
                           next_phase[2],
                           next_phase[1],
                           next_phase[0] || next_phase[3]};
    end
    mul_a1_absolute <= next_phase[3];
  end

  logic [31:0] absolute_mask;

  assign absolute_mask = {!mul_a1_absolute, 31'h7fffffff};

  for (genvar h = 0; h < 2; h++) begin : g_mul_half
    assign mul_a[0][16*h +: 16] = {16{mul_a0_select[h][0]}} & hold[3][16*h +: 16] |
                                  {16{mul_a0_select[h][1]}} & hold[20][16*h +: 16] |
                                  {16{mul_a0_select[h][2]}} & hold[24][16*h +: 16] |
                                  {16{mul_a0_select[h][3]}} & add_result[1][16*h +: 16] |
                                  {16{mul_a0_select[h][4]}} & add_result[0][16*h +: 16];
    assign mul_b[0][16*h +: 16] = {16{mul_b0_select[h][0]}} & hold[4][16*h +: 16] |
                                  {16{mul_b0_select[h][1]}} & hold[22][16*h +: 16] |
                                  {16{mul_b0_select[h][2]}} & hold[2][16*h +: 16] |
                                  {16{mul_b0_select[h][3]}} & hold[9][16*h +: 16];
    assign mul_a[1][16*h +: 16] = {16{mul_a1_select[h][0]}} & hold[14][16*h +: 16] |
                                  {16{mul_a1_select[h][1]}} & hold[19][16*h +: 16] |
                                  {16{mul_a1_select[h][2]}} & hold[10][16*h +: 16] |
                                  {16{mul_a1_select[h][3]}} & absolute_mask[16*h +: 16] & add_result[0][16*h +: 16];
    assign mul_b[1][16*h +: 16] = {16{mul_b1_select[h][0]}} & hold[17][16*h +: 16] |
                                  {16{mul_b1_select[h][1]}} & hold[15][16*h +: 16] |
                                  {16{mul_b1_select[h][2]}} & hold[4][16*h +: 16] |
                                  {16{mul_b1_select[h][3]}} & add_result[2][16*h +: 16] |
                                  {16{mul_b1_select[h][4]}} & hold[1][16*h +: 16];
  end

  // Select add operands
  // Idle phases repeat a selection that the port already has.

  always_comb begin
    case (1'b1)
      phase_add[0][0]: add_a[0] = add_result[1];
      phase_add[0][1]: add_a[0] = c_at_z;
      phase_add[0][2]: add_a[0] = hold[20];
      phase_add[0][3]: add_a[0] = hold[20];
      phase_add[0][5]: add_a[0] = b_at_z;
      phase_add[0][6]: add_a[0] = c_at_x;
      phase_add[0][7]: add_a[0] = c_at_y;
      phase_add[0][8]: add_a[0] = b_at_y;
      default:         add_a[0] = add_result[1];
    endcase
  end

  always_comb begin
    case (1'b1)
      phase_add[0][0]: add_b[0] = mul_result[0];
      phase_add[0][1]: add_b[0] = o_at_z;
      phase_add[0][2]: add_b[0] = mul_result[0];
      phase_add[0][3]: add_b[0] = mul_result[0];
      phase_add[0][5]: add_b[0] = o_at_z;
      phase_add[0][6]: add_b[0] = o_at_x;
      phase_add[0][7]: add_b[0] = o_at_y;
      phase_add[0][8]: add_b[0] = o_at_y;
      phase_add[0][9]: add_b[0] = add_result[2];
      default:         add_b[0] = mul_result[0];
    endcase
  end

  always_comb begin
    case (1'b1)
      phase_add[1][0]: add_a[1] = mul_result[1];
      phase_add[1][1]: add_a[1] = mul_result[0];
      phase_add[1][2]: add_a[1] = a_at_z;
      phase_add[1][4]: add_a[1] = mul_result[0];
      phase_add[1][5]: add_a[1] = add_result[1];
      phase_add[1][6]: add_a[1] = a_at_y;
      phase_add[1][7]: add_a[1] = a_at_x;
      phase_add[1][8]: add_a[1] = b_at_x;
      phase_add[1][9]: add_a[1] = mul_result[0];
      default:         add_a[1] = mul_result[0];
    endcase
  end

  always_comb begin
    case (1'b1)
      phase_add[1][0]: add_b[1] = hold[26];
      phase_add[1][1]: add_b[1] = mul_result[1];
      phase_add[1][2]: add_b[1] = o_at_z;
      phase_add[1][4]: add_b[1] = hold[10];
      phase_add[1][5]: add_b[1] = hold[10];
      phase_add[1][6]: add_b[1] = o_at_y;
      phase_add[1][7]: add_b[1] = o_at_x;
      phase_add[1][8]: add_b[1] = o_at_x;
      phase_add[1][9]: add_b[1] = hold[7];
      default:         add_b[1] = hold[10];
    endcase
  end

  assign add_a[2] = phase_add[2][0] ? add_result[0] : hold[19];
  assign add_b[2] = phase_add[2][0] ? hold[8] : mul_result[1];

  assign add_subtract[0] = !phase_add[0][9];
  assign add_subtract[1] = !phase_add[1][4] && !phase_add[1][5] && !phase_add[1][9];
  assign add_subtract[2] = 1'b1;

  // Sign tests and comparisons
  // The helpers take whole FP32 words and read only some of their fields.

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_nan(input logic [31:0] x);
    is_nan = x[30:23] == 8'hff && x[22:0] != 23'd0;
  endfunction

  function automatic logic is_zero(input logic [31:0] x);
    is_zero = x[30:23] == 8'd0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic below_zero(input logic [31:0] x);
    below_zero = x[31] && !is_zero(x) && !is_nan(x);
  endfunction

  function automatic logic above_zero(input logic [31:0] x);
    above_zero = !x[31] && !is_zero(x) && !is_nan(x);
  endfunction

  // Return x <= y as an IEEE ordered comparison
  function automatic logic less_equal(input logic [31:0] x, input logic [31:0] y);
    logic both_zero;
    both_zero  = is_zero(x) && is_zero(y);
    less_equal = !is_nan(x) && !is_nan(y) &&
                 (both_zero ||
                  (x[31] && !y[31]) ||
                  (!x[31] && !y[31] && x[30:0] <= y[30:0]) ||
                  (x[31] && y[31] && x[30:0] >= y[30:0]));
  endfunction

  logic        any_below, any_above, culled, det_sign, det_positive;
  logic        w_below, w_above;
  logic [31:0] t_prime;

  assign w_below = any_below || below_zero(add_result[2]);
  assign w_above = any_above || above_zero(add_result[2]);
  assign t_prime = {add_result[1][31] ^ det_sign, add_result[1][30:0]};

  // Load storage by phase
  // Phase 0 captures a starting test and moves tmax and Sz along for the older tests.

  logic [31:0] index [4];
  logic [7:0]  id [4];
  logic [TAG_BITS-1:0] tag [4];

  always_ff @(posedge gated_clock) begin
    case (1'b1)
      phase[0]: begin
        if (start) begin
          hold[0]  <= vertex_a[0];
          hold[13] <= vertex_a[1];
          hold[8]  <= vertex_a[2];
          hold[12] <= vertex_b[0];
          hold[21] <= vertex_b[1];
          hold[25] <= vertex_b[2];
          hold[3]  <= vertex_c[0];
          hold[14] <= vertex_c[1];
          hold[27] <= vertex_c[2];
          hold[7]  <= origin[0];
          hold[26] <= origin[1];
          hold[11] <= origin[2];
          hold[1]  <= op_ray[127:96];
          hold[9]  <= op_ray[159:128];
          hold[5]  <= op_ray[191:160];
          hold[23] <= op_ray[223:192];
          axis_x   <= op_ray[225:224];
          axis_y   <= op_ray[227:226];
          axis_z   <= op_ray[229:228];
          index[0] <= op_tri[319:288];
          id[0]    <= op_id;
          tag[0]   <= op_tag;
        end
        hold[4]  <= hold[5];
        hold[6]  <= hold[23];
        hold[16] <= hold[6];
        hold[17] <= hold[16];
        for (int i = 1; i < 4; i++) begin
          index[i] <= index[i-1];
          id[i]    <= id[i-1];
          tag[i]   <= tag[i-1];
        end
      end
      phase[1]: begin
        hold[19] <= add_result[1];
        hold[20] <= add_result[0];
      end
      phase[2]: begin
        hold[19] <= add_result[1];
        hold[20] <= add_result[0];
      end
      phase[3]: begin
        hold[10]     <= add_result[1];
        hold[24]     <= {1'b0, add_result[0][30:0]};
        det_sign     <= add_result[0][31];
        det_positive <= !is_nan(add_result[0]) && !is_zero(add_result[0]);
      end
      phase[4]: begin
        hold[10]  <= add_result[1];
        hold[17]  <= add_result[0];
        hold[19]  <= mul_result[1];
        hold[22]  <= add_result[2];
        any_below <= below_zero(add_result[1]);
        any_above <= above_zero(add_result[1]);
      end
      phase[5]: begin
        hold[4]   <= hold[18];
        hold[18]  <= mul_result[0];
        hold[20]  <= add_result[0];
        any_below <= any_below || below_zero(add_result[1]);
        any_above <= any_above || above_zero(add_result[1]);
      end
      phase[6]: begin
        hold[2]  <= mul_result[1];
        hold[10] <= add_result[1];
        hold[15] <= add_result[2];
        hold[19] <= add_result[0];
      end
      phase[7]: begin
        hold[8]  <= mul_result[1];
        hold[14] <= add_result[2];
        hold[19] <= add_result[0];
        hold[22] <= mul_result[0];
      end
      phase[8]: begin
        hold[0]  <= t_prime;
        hold[7]  <= mul_result[0];
        hold[26] <= mul_result[1];
        exit_hit <= !culled && det_positive && less_equal(32'd0, t_prime) && less_equal(t_prime, hold[8]);
      end
      phase[9]: begin
        hold[3]  <= add_result[2];
        hold[8]  <= mul_result[1];
        hold[24] <= add_result[0];
        case (cull_mode)
          2'd1:    culled <= w_below;
          2'd2:    culled <= w_above;
          default: culled <= w_below && w_above;
        endcase
      end
    endcase
  end

  // Exit record

  assign exit_t     = hold[0];
  assign exit_det   = hold[24];
  assign exit_index = index[3];
  assign exit_id    = id[3];
  assign exit_tag   = tag[3];

endmodule
