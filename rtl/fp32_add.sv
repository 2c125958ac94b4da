// Three-stage FP32 adder with round to nearest even. Denormal operands are read as zero, a result
// below the normal range becomes a zero of the same sign, and an overflow becomes an infinity.
// Infinities and NaNs are not handled. The first stage only orders the operands by exponent, so
// that an operand multiplexer can sit in front of it. The second stage aligns and adds on the far
// path (effective addition, or exponents at least two apart) and subtracts exactly on the near
// path. The third stage normalizes and rounds the far path and normalizes the near path. The sum
// leaves the third stage combinationally, two cycles after the operands, so the user registers it.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Leading zeros of a 32-bit word, built as a tree of zero flags and counts
  function automatic logic [4:0] leading_zeros(input logic [31:0] x);
    logic [15:0] zero2;
    logic [15:0] count2;
    logic [7:0]  zero4;
    logic [15:0] count4;
    logic [3:1]  zero8;
    logic [11:0] count8;
    logic [3:0]  count_high;
    logic [3:0]  count_low;
    for (int i = 0; i < 16; i++) begin
      zero2[i] = ~x[2*i+1] & ~x[2*i];
      count2[i] = ~x[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      zero4[i] = zero2[2*i+1] & zero2[2*i];
      count4[2*i +: 2] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      count8[3*i +: 3] = zero4[2*i+1] ? {1'b1, count4[4*i +: 2]} : {1'b0, count4[4*i+2 +: 2]};
    end
    for (int i = 1; i < 4; i++) begin
      zero8[i] = zero4[2*i+1] & zero4[2*i];
    end
    count_high = zero8[3] ? {1'b1, count8[8:6]} : {1'b0, count8[11:9]};
    count_low = zero8[1] ? {1'b1, count8[2:0]} : {1'b0, count8[5:3]};
    leading_zeros = (zero8[3] & zero8[2]) ? {1'b1, count_low} : {1'b0, count_high};
  endfunction

  // Operands
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign sig_a = (exp_a == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  assign sig_b = (exp_b == 8'd0) ? 24'd0 : {1'b1, b[22:0]};

  // Order by exponent
  logic [8:0] diff_ab;
  logic [4:0] diff_ba;
  logic       a_exp_larger;
  logic [4:0] shift;

  // The order is taken from nibble compares rather than from the borrow of the difference, which
  // keeps the select of the 48 significand bits off a carry chain.
  assign diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign diff_ba = exp_b[4:0] - exp_a[4:0];
  assign a_exp_larger = (exp_a[7:4] > exp_b[7:4]) | ((exp_a[7:4] == exp_b[7:4]) & (exp_a[3:0] >= exp_b[3:0]));
  assign shift = a_exp_larger ? diff_ab[4:0] : diff_ba;

  // The near and shift-out flags are read from the signed difference, so they do not wait for the
  // order of the operands.
  logic near;
  logic shift_out;

  assign near = (sign_a ^ sign_b) & ((diff_ab[8:1] == 8'd0) | (diff_ab == 9'h1ff));
  assign shift_out = diff_ab[8] ? (diff_ab[7:0] <= 8'd230) : (diff_ab[7:0] >= 8'd26);

  // First stage register, with copies of the shift and its flags for the wide selects behind them
  logic        s1_sub;
  logic        s1_near;
  logic        s1_odd;
  logic        s1_odd_copy;
  logic        s1_shift_out;
  logic        s1_shift_out_copy;
  logic [4:0]  s1_shift;
  logic [4:0]  s1_shift_copy;
  logic [23:0] s1_big_sig;
  logic [23:0] s1_small_sig;
  logic [7:0]  s1_big_exp;
  logic        s1_big_sign;
  logic        s1_both_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sub <= sign_a ^ sign_b;
    s1_near <= near;
    s1_odd <= diff_ab[0];
    s1_odd_copy <= diff_ab[0];
    s1_shift_out <= shift_out;
    s1_shift_out_copy <= shift_out;
    s1_shift <= shift;
    s1_shift_copy <= shift;
    s1_big_sig <= a_exp_larger ? sig_a : sig_b;
    s1_small_sig <= a_exp_larger ? sig_b : sig_a;
    s1_big_exp <= a_exp_larger ? exp_a : exp_b;
    s1_big_sign <= a_exp_larger ? sign_a : sign_b;
    s1_both_zero <= (exp_a == 8'd0) & (exp_b == 8'd0);
    s1_zero_sign <= sign_a & sign_b;
  end

  // Far path alignment
  logic [25:0] small_ext;
  logic [25:0] aligned;
  logic [25:0] lost_mask;
  logic        aligned_sticky;

  assign small_ext = {s1_small_sig, 2'b00};
  assign aligned = s1_shift_out ? 26'd0 : (small_ext >> s1_shift);
  assign lost_mask = s1_shift_out_copy ? {26{1'b1}} : ~({26{1'b1}} << s1_shift_copy);
  assign aligned_sticky = |(small_ext & lost_mask);

  // Far path sum, normalized in the third stage
  logic [27:0] far_sum;

  assign far_sum = {1'b0, s1_big_sig, 3'b000} + ({1'b0, aligned, aligned_sticky} ^ {28{s1_sub}}) + {27'd0, s1_sub};

  // Near path: exponents equal or one apart, the difference is exact
  logic [25:0] near_forward;
  logic [24:0] near_backward;
  logic        near_swap;
  logic [24:0] near_diff;

  assign near_forward = {1'b0, s1_big_sig, 1'b0} - (s1_odd_copy ? {2'b00, s1_small_sig} : {1'b0, s1_small_sig, 1'b0});
  assign near_backward = {s1_small_sig, 1'b0} - {s1_big_sig, 1'b0};
  assign near_swap = ~s1_odd & near_forward[25];
  assign near_diff = near_swap ? near_backward : near_forward[24:0];

  // Second stage register
  logic        s2_near;
  logic        s2_sign;
  logic [7:0]  s2_big_exp;
  logic [24:0] s2_near_diff;
  logic [27:0] s2_far_sum;
  logic [1:0]  s2_far_high;
  logic        s2_both_zero;

  always_ff @(posedge clk) begin
    s2_near <= s1_near;
    if (s1_both_zero) begin
      s2_sign <= s1_zero_sign;
    end else begin
      s2_sign <= s1_big_sign ^ (s1_near & near_swap);
    end
    s2_big_exp <= s1_big_exp;
    s2_near_diff <= near_diff;
    s2_far_sum <= far_sum;
    s2_far_high <= far_sum[27:26];
    s2_both_zero <= s1_both_zero;
  end

  // Far path normalization, with a copy of the top two sum bits for the exponent
  logic [22:0] far_fraction;
  logic        far_guard;
  logic        far_sticky;
  logic [9:0]  far_exp;

  always_comb begin
    if (s2_far_sum[27]) begin
      far_fraction = s2_far_sum[26:4];
      far_guard = s2_far_sum[3];
      far_sticky = |s2_far_sum[2:0];
    end else if (s2_far_sum[26]) begin
      far_fraction = s2_far_sum[25:3];
      far_guard = s2_far_sum[2];
      far_sticky = |s2_far_sum[1:0];
    end else begin
      far_fraction = s2_far_sum[24:2];
      far_guard = s2_far_sum[1];
      far_sticky = s2_far_sum[0];
    end
    if (s2_far_high[1]) begin
      far_exp = {2'b00, s2_big_exp} + 10'd1;
    end else if (s2_far_high[0]) begin
      far_exp = {2'b00, s2_big_exp};
    end else begin
      far_exp = {2'b00, s2_big_exp} - 10'd1;
    end
  end

  // Far path rounding
  logic        far_increment;
  logic        far_carry;
  logic [22:0] far_rounded;
  logic [9:0]  far_exp_rounded;

  assign far_increment = far_guard & (far_sticky | far_fraction[0]);
  assign {far_carry, far_rounded} = {1'b0, far_fraction} + {23'd0, far_increment};
  assign far_exp_rounded = far_exp + {9'd0, far_carry};

  // Near path without cancellation: one guard bit to round
  logic        near_top;
  logic        near_increment;
  logic        near_carry;
  logic [22:0] near_rounded;
  logic [9:0]  near_top_exp;

  assign near_top = s2_near_diff[24];
  assign near_increment = s2_near_diff[0] & s2_near_diff[1];
  assign {near_carry, near_rounded} = {1'b0, s2_near_diff[23:1]} + {23'd0, near_increment};
  assign near_top_exp = {2'b00, s2_big_exp} + {9'd0, near_carry};

  // Near path with cancellation: exact left shift (bit 24 of the difference is clear here)
  logic [4:0]  near_zeros;
  logic [23:0] near_shifted;
  logic [9:0]  near_shift_exp;
  logic        near_zero;

  assign near_zeros = leading_zeros({s2_near_diff[23:0], 8'hff});
  assign near_shifted = s2_near_diff[23:0] << near_zeros;
  assign near_shift_exp = {2'b00, s2_big_exp} - {5'd0, near_zeros} - 10'd1;
  assign near_zero = ~near_top & ~near_shifted[23];

  // Result selection
  logic        result_sign;
  logic [9:0]  result_exp;
  logic [22:0] result_fraction;
  logic        result_zero;

  always_comb begin
    if (s2_near & near_top) begin
      result_sign = s2_sign;
      result_exp = near_top_exp;
      result_fraction = near_rounded;
      result_zero = 1'b0;
    end else if (s2_near) begin
      result_sign = s2_sign & ~near_zero;
      result_exp = near_shift_exp;
      result_fraction = near_shifted[22:0];
      result_zero = near_zero;
    end else begin
      result_sign = s2_sign;
      result_exp = far_exp_rounded;
      result_fraction = far_rounded;
      result_zero = s2_both_zero;
    end
  end

  // Flush, overflow and packing
  always_comb begin
    if (s2_both_zero) begin
      sum = {s2_sign, 31'd0};
    end else if (result_zero | result_exp[9] | (result_exp == 10'd0)) begin
      sum = {result_sign, 31'd0};
    end else if (result_exp >= 10'd255) begin
      sum = {result_sign, 8'hff, 23'd0};
    end else begin
      sum = {result_sign, result_exp[7:0], result_fraction};
    end
  end

endmodule
