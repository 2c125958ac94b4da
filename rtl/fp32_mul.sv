// FP32 multiplier with round to nearest even, three stages behind its own operand registers. Denormal
// operands are read as zero, a result whose rounded magnitude is below the normal range becomes a zero
// of the same sign, and an overflow becomes an infinity. Infinities and NaNs are not handled. The
// operands are registered from a_next and b_next, the significands in three copies so that each bit
// drives only a third of the partial products. The first stage reduces the 24 partial products to four
// rows in carry-save form, the second adds them, and the third normalizes and rounds. The product
// leaves the third stage combinationally, two cycles after the operand registers, so the user
// registers it.
module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a_next,
  input  logic [31:0] b_next,
  output logic [31:0] product
);

  localparam int Copies = 3;

  // 3:2 compression of three rows into a sum row and a carry row
  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Operand registers: sign and exponent, and the fractions in copies
  logic [8:0]  top_a;
  logic [8:0]  top_b;
  logic [22:0] fraction_a [Copies];
  logic [22:0] fraction_b [Copies];

  always_ff @(posedge clk) begin
    top_a <= a_next[31:23];
    top_b <= b_next[31:23];
    for (int c = 0; c < Copies; c++) begin
      fraction_a[c] <= a_next[22:0];
      fraction_b[c] <= b_next[22:0];
    end
  end

  // Partial products: row j is the significand of a times bit j of the significand of b. Row j reads
  // copy j % 3 of a, and the bit of b comes from copy i / 8 for column i.
  logic [47:0] level0 [24];
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      level0[j] = '0;
      for (int i = 0; i < 24; i++) begin
        logic bit_a;
        logic bit_b;
        bit_a = (i == 23) ? 1'b1 : fraction_a[j % Copies][i];
        bit_b = (j == 23) ? 1'b1 : fraction_b[i / 8][j];
        level0[j][i + j] = bit_a & bit_b;
      end
    end

    // 24 rows to 16, 11, 8, 6 and 4
    for (int g = 0; g < 8; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(level0[3*g], level0[3*g+1], level0[3*g+2]);
    end
    for (int g = 0; g < 5; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[10] = level1[15];
    for (int g = 0; g < 3; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int g = 0; g < 2; g++) begin
      {level5[2*g+1], level5[2*g]} = compress(level4[3*g], level4[3*g+1], level4[3*g+2]);
    end
  end

  // First stage register with the four rows
  logic [47:0] s1_row [4];
  logic [8:0]  s1_exp_sum;
  logic        s1_sign;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_row <= level5;
    s1_exp_sum <= {1'b0, top_a[7:0]} + {1'b0, top_b[7:0]};
    s1_sign <= top_a[8] ^ top_b[8];
    s1_zero <= (top_a[7:0] == 8'd0) | (top_b[7:0] == 8'd0);
  end

  // Second stage register with the full product, and copies of its top bit for the normalization
  logic [46:0] s2_full;
  logic [1:0]  s2_top;
  logic [8:0]  s2_exp_sum;
  logic        s2_sign;
  logic        s2_zero;
  logic [47:0] full;

  assign full = s1_row[0] + s1_row[1] + s1_row[2] + s1_row[3];

  always_ff @(posedge clk) begin
    s2_full <= full[46:0];
    s2_top <= {2{full[47]}};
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
    if (s2_top[0]) begin
      fraction = s2_full[46:24];
      guard = s2_full[23];
      sticky = |s2_full[22:0];
    end else begin
      fraction = s2_full[45:23];
      guard = s2_full[22];
      sticky = |s2_full[21:0];
    end
    if (s2_top[1]) begin
      exp_normal = {1'b0, s2_exp_sum} - 10'd126;
    end else begin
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
