// Three-stage FP32 multiplier with round to nearest even. Denormal operands are read as zero, a
// result whose rounded magnitude is below the normal range becomes a zero of the same sign, and an
// overflow becomes an infinity. Infinities and NaNs are not handled. The first stage forms eight
// 24 x 3 partial products, short enough for an operand multiplexer in front of it, the second adds
// them, and the third normalizes and rounds. The product
// leaves the third stage combinationally, two cycles after the operands, so the user registers it.
module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Operands
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic        zero;

  assign sig_a = {1'b1, a[22:0]};
  assign sig_b = {1'b1, b[22:0]};
  assign zero = (a[30:23] == 8'd0) | (b[30:23] == 8'd0);

  // First stage register with the partial products
  logic [26:0] s1_part [8];
  logic [8:0]  s1_exp_sum;
  logic        s1_sign;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      s1_part[i] <= 27'(sig_a) * 27'(sig_b[3*i +: 3]);
    end
    s1_exp_sum <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    s1_sign <= a[31] ^ b[31];
    s1_zero <= zero;
  end

  // Second stage register with the full product
  logic [47:0] s2_full;
  logic [8:0]  s2_exp_sum;
  logic        s2_sign;
  logic        s2_zero;

  logic [47:0] full;

  always_comb begin
    full = '0;
    for (int i = 0; i < 8; i++) begin
      full = full + (48'(s1_part[i]) << (3 * i));
    end
  end

  always_ff @(posedge clk) begin
    s2_full <= full;
    s2_exp_sum <= s1_exp_sum;
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
  end

  // Normalization
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_normal;

  always_comb begin
    if (s2_full[47]) begin
      fraction = s2_full[46:24];
      guard = s2_full[23];
      sticky = |s2_full[22:0];
      exp_normal = {1'b0, s2_exp_sum} - 10'd126;
    end else begin
      fraction = s2_full[45:23];
      guard = s2_full[22];
      sticky = |s2_full[21:0];
      exp_normal = {1'b0, s2_exp_sum} - 10'd127;
    end
  end

  // Rounding
  logic        increment;
  logic        carry;
  logic [22:0] rounded;
  logic [9:0]  exp_rounded;

  assign increment = guard & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + {23'd0, increment};
  assign exp_rounded = exp_normal + {9'd0, carry};

  // Flush, overflow and packing
  always_comb begin
    if (s2_zero | exp_rounded[9] | (exp_rounded == 10'd0)) begin
      product = {s2_sign, 31'd0};
    end else if (exp_rounded >= 10'd255) begin
      product = {s2_sign, 8'hff, 23'd0};
    end else begin
      product = {s2_sign, exp_rounded[7:0], rounded};
    end
  end

endmodule
