// Setup unit: moves the three corners of a pair into ray space in FP32, finds the pair's shared
// exponent and converts every value to 20-bit fixed point for the tile bus. Three adders and three
// multipliers, each three stages deep, are shared by the corners on a fixed schedule over cycles 0
// to 7 of a pair, so a new pair can start every eight cycles. The operands of cycle k + 1 are chosen
// in cycle k into operand registers; only the adders of cycle 0 read the ports. Exponents are folded
// into a running maximum as results arrive, the values are truncated in cycle 11 and the beats are
// valid in cycle 12. The request must be held from the cycle before in_valid rises, as the request
// register in front of this unit does, because the z-axis selects of cycle 0 are registered from it.
module baringo_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [287:0] in_req,
  input  logic [191:0] in_corner0,
  input  logic [191:0] in_corner1,
  input  logic [191:0] in_corner2,
  output logic         out_valid,
  // a copy of out_valid that serves only the SRAM port decision
  output logic         out_valid_copy,
  output logic [255:0] out_beat0,
  output logic [255:0] out_beat1,
  output logic [19:0]  out_ray_id,
  output logic [7:0]   out_exponent,
  output logic [5:0]   out_slot
);

  localparam logic [31:0] SignBit = 32'h8000_0000;

  function automatic logic [31:0] pick_axis(input logic [95:0] vector, input logic [1:0] axis);
    case (axis)
      2'd0:    pick_axis = vector[31:0];
      2'd1:    pick_axis = vector[63:32];
      default: pick_axis = vector[95:64];
    endcase
  endfunction

  // Truncation to the pair scale, sign(v) * (sig >> (5 + E - e)); the five fraction bits below
  // the 20-bit range are never needed, so the value bank leaves them out. Both units flush a zero or
  // denormal result to a zero fraction, so the hidden bit alone zeroes such a value, and a shift of
  // 19 or more clears the significand by itself.
  function automatic logic [19:0] quantize(input logic [26:0] value, input logic [7:0] exponent);
    logic [7:0]  distance;
    logic [18:0] magnitude;
    distance = exponent - value[25:18];
    magnitude = {value[25:18] != 8'd0, value[17:0]} >> distance;
    quantize = value[26] ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // Ray parameter to 26 bits with four fraction bits, trunc(t * 2^(149 - E)) clamped. Everything
  // that does not depend on E is prepared when the parameter is copied in cycle 8: the significand
  // with a zero bit below it (zero for a zero or denormal t), 2 - e, and the flags for saturation.
  // With k = E + 2 - e the magnitude is that significand shifted right by k, which gives the plain
  // case (k = right + 1), the one-bit left shift at right = -1 (k = 0) and zero from k = 25 on,
  // and a negative k saturates.
  function automatic logic [37:0] prepare_t(input logic [31:0] value);
    logic        infinite;
    logic        saturate_low;
    logic [9:0]  offset;
    logic [24:0] wide;
    infinite = (value[30:23] == 8'hff);
    saturate_low = value[31] & (~infinite | (value[22:0] == 23'd0));
    offset = 10'd2 - {2'b00, value[30:23]};
    wide = (value[30:23] == 8'd0) ? 25'd0 : {1'b1, value[22:0], 1'b0};
    prepare_t = {infinite, saturate_low, value[31], offset, wide};
  endfunction

  function automatic logic [25:0] convert_t(input logic [37:0] prepared, input logic [7:0] exponent);
    logic [9:0]  shift;
    logic [24:0] magnitude;
    shift = {2'b00, exponent} + prepared[34:25];
    magnitude = prepared[24:0] >> shift[8:0];
    if (prepared[37] | shift[9]) begin
      convert_t = prepared[36] ? 26'h200_0000 : 26'h1ff_ffff;
    end else begin
      convert_t = prepared[35] ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  endfunction

  // Largest of seven exponents: every pair is compared at once, ties go to the lower index
  function automatic logic [7:0] largest(input logic [55:0] exponents);
    logic [6:0] wins;
    largest = 8'd0;
    for (int i = 0; i < 7; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 7; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (exponents[8*i +: 8] > exponents[8*j +: 8]);
        end else if (j > i) begin
          wins[i] = wins[i] & (exponents[8*i +: 8] >= exponents[8*j +: 8]);
        end
      end
      largest = largest | (exponents[8*i +: 8] & {8{wins[i]}});
    end
  endfunction

  // Pair phase, one bit per cycle of the schedule. in_ready stands for no pair in cycles 1 to 7 and
  // is a register of its own, with copies for the wide selects of cycle 0. The phase is copied for
  // the write enables of the intermediate registers and the value bank, and six times for the
  // output registers, so that no phase bit enables more than about a hundred bits.
  logic        start;
  logic [11:1] phase;
  logic        ready_next;
  logic [2:0]  operand_select_a;
  logic [2:0]  operand_select_b;
  logic [2:0]  ready_hold;
  logic [11:2] bank_phase [3];
  logic [5:0]  out_load;

  assign start = in_valid & in_ready;
  assign ready_next = ~start & ~|phase[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      out_valid <= 1'b0;
      out_valid_copy <= 1'b0;
      in_ready <= 1'b1;
      operand_select_a <= '0;
      operand_select_b <= '0;
      ready_hold <= '1;
      for (int c = 0; c < 3; c++) begin
        bank_phase[c] <= '0;
      end
      out_load <= '0;
    end else begin
      phase <= {phase[10:1], start};
      out_valid <= phase[11];
      out_valid_copy <= phase[11];
      in_ready <= ready_next;
      operand_select_a <= {3{~ready_next}};
      operand_select_b <= {3{~ready_next}};
      ready_hold <= {3{ready_next}};
      for (int c = 0; c < 3; c++) begin
        bank_phase[c] <= phase[10:1];
      end
      out_load <= {6{phase[10]}};
    end
  end

  // one of three words by a one-hot select, the third also taken for axis 3 as in pick_axis
  function automatic logic [31:0] pick_onehot(input logic [95:0] vector, input logic [2:0] select);
    pick_onehot = (vector[31:0] & {32{select[0]}})
                | (vector[63:32] & {32{select[1]}})
                | (vector[95:64] & {32{select[2]}});
  endfunction

  function automatic logic [2:0] axis_onehot(input logic [1:0] axis);
    axis_onehot = {axis[1], axis == 2'd1, axis == 2'd0};
  endfunction

  // Request fields in ray axis order
  logic [1:0]  axis_x;
  logic [1:0]  axis_y;
  logic [1:0]  axis_z;
  logic [31:0] shear_x;
  logic [31:0] shear_y;
  logic [31:0] shear_z;

  assign axis_x = in_req[257:256];
  assign axis_y = in_req[259:258];
  assign axis_z = in_req[261:260];
  assign shear_x = in_req[127:96];
  assign shear_y = in_req[159:128];
  assign shear_z = in_req[191:160];

  // Corner fields in ray axis order
  logic [95:0]  corner_base [3];
  logic [95:0]  corner_dir [3];
  logic [31:0]  base_x [3];
  logic [31:0]  base_y [3];
  logic [31:0]  dir_x [3];
  logic [31:0]  dir_y [3];
  logic [31:0]  dir_z [3];

  assign corner_base[0] = in_corner0[95:0];
  assign corner_base[1] = in_corner1[95:0];
  assign corner_base[2] = in_corner2[95:0];
  assign corner_dir[0] = in_corner0[191:96];
  assign corner_dir[1] = in_corner1[191:96];
  assign corner_dir[2] = in_corner2[191:96];

  // Axis order of cycle 0, registered from the request held before in_valid: the permuted origin,
  // and one-hot copies of kx, ky and kz for each corner's base and direction and for each adder
  logic [31:0] origin_x;
  logic [31:0] origin_y;
  logic [31:0] port_origin_z;
  logic [2:0]  base_axis_x [3];
  logic [2:0]  base_axis_y [3];
  logic [2:0]  dir_axis_x [3];
  logic [2:0]  dir_axis_y [3];
  logic [2:0]  dir_axis_z [3];
  logic [2:0]  port_axis_z [3];
  logic        port_origin_select [3];

  always_ff @(posedge clk) begin
    origin_x <= pick_axis(in_req[95:0], axis_x);
    origin_y <= pick_axis(in_req[95:0], axis_y);
    port_origin_z <= pick_axis(in_req[95:0], axis_z);
    for (int c = 0; c < 3; c++) begin
      base_axis_x[c] <= axis_onehot(axis_x);
      base_axis_y[c] <= axis_onehot(axis_y);
      dir_axis_x[c] <= axis_onehot(axis_x);
      dir_axis_y[c] <= axis_onehot(axis_y);
      dir_axis_z[c] <= axis_onehot(axis_z);
      port_axis_z[c] <= axis_onehot(axis_z) & {3{ready_next}};
      port_origin_select[c] <= ready_next;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_permute
    assign base_x[c] = pick_onehot(corner_base[c], base_axis_x[c]);
    assign base_y[c] = pick_onehot(corner_base[c], base_axis_y[c]);
    assign dir_x[c] = pick_onehot(corner_dir[c], dir_axis_x[c]);
    assign dir_y[c] = pick_onehot(corner_dir[c], dir_axis_y[c]);
    assign dir_z[c] = pick_onehot(corner_dir[c], dir_axis_z[c]);
  end

  // Input registers, read in cycles 1 to 8
  logic [31:0] hold_origin_x;
  logic [31:0] hold_origin_y;
  logic [31:0] hold_shear_x;
  logic [31:0] hold_shear_y;
  logic [31:0] hold_shear_z;
  logic [31:0] hold_base_y1;
  logic [31:0] hold_base_x2;
  logic [31:0] hold_base_y2;
  logic [31:0] hold_dir_x [3];
  logic [31:0] hold_dir_y [3];
  logic [31:0] hold_dir_z [3];
  logic [31:0] hold_tmin;
  logic [31:0] hold_tmax;
  logic [5:0]  hold_slot;
  logic [19:0] hold_ray_id;

  always_ff @(posedge clk) begin
    if (in_valid & ready_hold[0]) begin
      hold_origin_x <= origin_x;
      hold_origin_y <= origin_y;
      hold_shear_x <= shear_x;
      hold_shear_y <= shear_y;
      hold_shear_z <= shear_z;
      hold_tmin <= in_req[223:192];
      hold_tmax <= in_req[255:224];
      hold_slot <= in_req[267:262];
      hold_ray_id <= in_req[287:268];
    end
    if (in_valid & ready_hold[1]) begin
      hold_base_y1 <= base_y[1];
      hold_base_x2 <= base_x[2];
      hold_base_y2 <= base_y[2];
      hold_dir_z <= dir_z;
    end
    if (in_valid & ready_hold[2]) begin
      hold_dir_x <= dir_x;
      hold_dir_y <= dir_y;
    end
  end

  // Arithmetic units, each three stages deep. The multipliers hold their operand registers, which
  // take the operands chosen a cycle ahead.
  logic [31:0] add_a [3];
  logic [31:0] add_b [3];
  logic [31:0] add_sum [3];
  logic [31:0] next_mul_a [3];
  logic [31:0] next_mul_b [3];
  logic [31:0] mul_product [3];

  for (genvar u = 0; u < 3; u++) begin : g_unit
    fp32_add u_add (
      .clk (clk),
      .a   (add_a[u]),
      .b   (add_b[u] ^ SignBit),
      .sum (add_sum[u])
    );

    fp32_mul u_mul (
      .clk     (clk),
      .a_next  (next_mul_a[u]),
      .b_next  (next_mul_b[u]),
      .product (mul_product[u])
    );
  end

  // Intermediate registers: a = p - o in ray axis order
  logic [31:0] rel_x [3];
  logic [31:0] rel_y [3];
  logic [31:0] rel_z [3];

  // Schedule by issue cycle; a result leaves its unit two cycles later. Adder u subtracts the
  // products of multiplier u.
  //   multiplier 0: 1 Sx*ez0, 2 Sy*ez1, 3 Sx*az0, 4 Sy*az1, 5 Sz*az0, 6 Sz*ez0
  //   multiplier 1: 1 Sy*ez0, 2 Sx*ez2, 3 Sy*az0, 4 Sx*az2, 5 Sz*az1, 6 Sz*ez1
  //   multiplier 2: 1 Sx*ez1, 2 Sy*ez2, 3 Sx*az1, 4 Sy*az2, 5 Sz*az2, 6 Sz*ez2
  //   adder 0: 0 az0, 1 ax0, 2 ay1, 4 dx0, 5 dy1, 6 bx0, 7 by1
  //   adder 1: 0 az1, 1 ay0, 2 ax2, 4 dy0, 5 dx2, 6 by0, 7 bx2
  //   adder 2: 0 az2, 1 ax1, 2 ay2, 4 dx1, 5 dy2, 6 bx1, 7 by2
  // The value bank of this pair is read in cycle 11, which is cycle 3 of a pair started eight
  // cycles later, so no result may be written into the bank before the end of cycle 3.
  // While in_ready is high no pair is between cycles 1 and 7, so the adders take the operands of
  // cycle 0 from the ports, whether or not a pair starts.
  logic [31:0] next_add_a [3];
  logic [31:0] next_add_b [3];
  logic [31:0] operand_add_a [3];
  logic [31:0] operand_add_b [3];

  // Operand choices by schedule step: step 0 is a cycle with in_ready high, step k is cycle k of
  // a pair. Each operand of each unit is steered by its own one-hot copy of the step, because the
  // phase bits would otherwise each drive all 384 operand bits.
  logic [31:0] add_a_choice [3][7];
  logic [31:0] add_b_choice [3][7];
  logic [31:0] mul_a_choice [3][7];
  logic [31:0] mul_b_choice [3][7];
  logic [6:0]  add_a_step [3];
  logic [6:0]  add_b_step [3];
  logic [6:0]  mul_a_step [3];
  logic [6:0]  mul_b_step [3];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      if (!rst_n) begin
        add_a_step[u] <= 7'd1;
        add_b_step[u] <= 7'd1;
        mul_a_step[u] <= 7'd1;
        mul_b_step[u] <= 7'd1;
      end else begin
        add_a_step[u] <= {phase[5:1], start, ready_next};
        add_b_step[u] <= {phase[5:1], start, ready_next};
        mul_a_step[u] <= {phase[5:1], start, ready_next};
        mul_b_step[u] <= {phase[5:1], start, ready_next};
      end
    end
  end

  always_comb begin
    add_a_choice[0] = '{base_x[0], hold_base_y1, 32'd0, hold_dir_x[0], hold_dir_y[1], rel_x[0], rel_y[1]};
    add_a_choice[1] = '{base_y[0], hold_base_x2, 32'd0, hold_dir_y[0], hold_dir_x[2], rel_y[0], rel_x[2]};
    add_a_choice[2] = '{base_x[1], hold_base_y2, 32'd0, hold_dir_x[1], hold_dir_y[2], rel_x[1], rel_y[2]};
    add_b_choice[0] = '{origin_x, hold_origin_y, 32'd0, mul_product[0], mul_product[0], mul_product[0], mul_product[0]};
    add_b_choice[1] = '{origin_y, hold_origin_x, 32'd0, mul_product[1], mul_product[1], mul_product[1], mul_product[1]};
    add_b_choice[2] = '{origin_x, hold_origin_y, 32'd0, mul_product[2], mul_product[2], mul_product[2], mul_product[2]};
    mul_a_choice[0] = '{shear_x, hold_shear_y, hold_shear_x, hold_shear_y, hold_shear_z, hold_shear_z, 32'd0};
    mul_a_choice[1] = '{shear_y, hold_shear_x, hold_shear_y, hold_shear_x, hold_shear_z, hold_shear_z, 32'd0};
    mul_a_choice[2] = '{shear_x, hold_shear_y, hold_shear_x, hold_shear_y, hold_shear_z, hold_shear_z, 32'd0};
    mul_b_choice[0] = '{dir_z[0], hold_dir_z[1], add_sum[0], rel_z[1], rel_z[0], hold_dir_z[0], 32'd0};
    mul_b_choice[1] = '{dir_z[0], hold_dir_z[2], add_sum[0], rel_z[2], rel_z[1], hold_dir_z[1], 32'd0};
    mul_b_choice[2] = '{dir_z[1], hold_dir_z[2], add_sum[1], rel_z[2], rel_z[2], hold_dir_z[2], 32'd0};
    for (int u = 0; u < 3; u++) begin
      next_add_a[u] = 32'd0;
      next_add_b[u] = 32'd0;
      next_mul_a[u] = 32'd0;
      next_mul_b[u] = 32'd0;
      for (int k = 0; k < 7; k++) begin
        next_add_a[u] = next_add_a[u] | (add_a_choice[u][k] & {32{add_a_step[u][k]}});
        next_add_b[u] = next_add_b[u] | (add_b_choice[u][k] & {32{add_b_step[u][k]}});
        next_mul_a[u] = next_mul_a[u] | (mul_a_choice[u][k] & {32{mul_a_step[u][k]}});
        next_mul_b[u] = next_mul_b[u] | (mul_b_choice[u][k] & {32{mul_b_step[u][k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_add_a <= next_add_a;
    operand_add_b <= next_add_b;
  end

  // The port selects of cycle 0 are registered together with in_ready, so each adder input is one
  // AND-OR of registered selects.
  always_comb begin
    for (int u = 0; u < 3; u++) begin
      add_a[u] = pick_onehot(corner_base[u], port_axis_z[u]) | (operand_add_a[u] & {32{operand_select_a[u]}});
      add_b[u] = (port_origin_z & {32{port_origin_select[u]}}) | (operand_add_b[u] & {32{operand_select_b[u]}});
    end
  end

  // Intermediate results
  always_ff @(posedge clk) begin
    if (bank_phase[0][2]) begin
      rel_z <= add_sum;
    end
    if (bank_phase[0][3]) begin
      rel_x[0] <= add_sum[0];
      rel_y[0] <= add_sum[1];
      rel_x[1] <= add_sum[2];
    end
    if (bank_phase[0][4]) begin
      rel_y[1] <= add_sum[0];
      rel_x[2] <= add_sum[1];
      rel_y[2] <= add_sum[2];
    end
  end

  // Value bank: base and direction of each corner in ray space
  logic [26:0] ray_base_x [3];
  logic [26:0] ray_base_y [3];
  logic [26:0] ray_base_z [3];
  logic [26:0] ray_dir_x [3];
  logic [26:0] ray_dir_y [3];
  logic [26:0] ray_dir_z [3];

  always_ff @(posedge clk) begin
    if (bank_phase[0][6]) begin
      ray_dir_x[0] <= add_sum[0][31:5];
      ray_dir_y[0] <= add_sum[1][31:5];
      ray_dir_x[1] <= add_sum[2][31:5];
    end
    if (bank_phase[0][7]) begin
      ray_dir_y[1] <= add_sum[0][31:5];
      ray_dir_x[2] <= add_sum[1][31:5];
      ray_dir_y[2] <= add_sum[2][31:5];
    end
    if (bank_phase[1][7]) begin
      ray_base_z[0] <= mul_product[0][31:5];
      ray_base_z[1] <= mul_product[1][31:5];
      ray_base_z[2] <= mul_product[2][31:5];
    end
    if (bank_phase[0][8]) begin
      ray_base_x[0] <= add_sum[0][31:5];
      ray_base_y[0] <= add_sum[1][31:5];
      ray_base_x[1] <= add_sum[2][31:5];
    end
    if (bank_phase[1][8]) begin
      ray_dir_z[0] <= mul_product[0][31:5];
      ray_dir_z[1] <= mul_product[1][31:5];
      ray_dir_z[2] <= mul_product[2][31:5];
    end
    if (bank_phase[0][9]) begin
      ray_base_y[1] <= add_sum[0][31:5];
      ray_base_x[2] <= add_sum[1][31:5];
      ray_base_y[2] <= add_sum[2][31:5];
    end
  end

  // Shared exponent: the exponents of the values written in one cycle are folded in the next. Six
  // copies serve the truncations: four the quantized corners and directions, one each the t
  // conversions, whose shift, saturation and negation make the longest paths of cycle 11.
  logic [7:0] written_add [3];
  logic [7:0] written_mul [3];
  logic [2:0] written_add_final;
  logic [2:0] written_mul_final;
  logic       first_fold;
  logic [7:0] shared_exp;
  logic [7:0] exponent_copy [6];
  logic [55:0] fold_inputs;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      written_add[u] <= add_sum[u][30:23];
      written_mul[u] <= mul_product[u][30:23];
    end
    written_add_final <= {3{|phase[9:6]}};
    written_mul_final <= {3{|phase[8:7]}};
    first_fold <= phase[6];
  end

  always_comb begin
    fold_inputs[7:0] = first_fold ? 8'd0 : shared_exp;
    for (int u = 0; u < 3; u++) begin
      fold_inputs[8 + 8*u +: 8] = written_add[u] & {8{written_add_final[u]}};
      fold_inputs[32 + 8*u +: 8] = written_mul[u] & {8{written_mul_final[u]}};
    end
  end

  always_ff @(posedge clk) begin
    if (|bank_phase[2][10:7]) begin
      shared_exp <= largest(fold_inputs);
      for (int i = 0; i < 6; i++) begin
        exponent_copy[i] <= largest(fold_inputs);
      end
    end
  end

  // Late copies for the conversion in cycle 11, because the next pair may start in cycle 8
  logic [37:0] late_tmin;
  logic [37:0] late_tmax;
  logic [5:0]  late_slot;
  logic [19:0] late_ray_id;

  always_ff @(posedge clk) begin
    if (bank_phase[2][8]) begin
      late_tmin <= prepare_t(hold_tmin);
      late_tmax <= prepare_t(hold_tmax);
      late_slot <= hold_slot;
      late_ray_id <= hold_ray_id;
    end
  end

  // Truncation and output registers, six groups of some 70 bits, each enabled by its own copy
  always_ff @(posedge clk) begin
    if (out_load[0]) begin
      out_beat0[19:0] <= quantize(ray_base_x[0], exponent_copy[0]);
      out_beat0[39:20] <= quantize(ray_base_y[0], exponent_copy[0]);
      out_beat0[59:40] <= quantize(ray_base_z[0], exponent_copy[0]);
      out_beat0[79:60] <= quantize(ray_base_x[1], exponent_copy[0]);
    end
    if (out_load[1]) begin
      out_beat0[99:80] <= quantize(ray_base_y[1], exponent_copy[0]);
      out_beat0[119:100] <= quantize(ray_base_z[1], exponent_copy[1]);
      out_beat0[139:120] <= quantize(ray_base_x[2], exponent_copy[1]);
      out_beat0[159:140] <= quantize(ray_base_y[2], exponent_copy[1]);
      out_beat0[179:160] <= quantize(ray_base_z[2], exponent_copy[1]);
    end
    if (out_load[2]) begin
      out_beat0[205:180] <= convert_t(late_tmin, exponent_copy[4]);
      out_beat0[231:206] <= convert_t(late_tmax, exponent_copy[5]);
      out_ray_id <= late_ray_id;
    end
    if (out_load[3]) begin
      out_beat1[19:0] <= quantize(ray_dir_x[0], exponent_copy[2]);
      out_beat1[39:20] <= quantize(ray_dir_y[0], exponent_copy[2]);
      out_beat1[59:40] <= quantize(ray_dir_z[0], exponent_copy[2]);
      out_beat1[79:60] <= quantize(ray_dir_x[1], exponent_copy[2]);
    end
    if (out_load[4]) begin
      out_beat1[99:80] <= quantize(ray_dir_y[1], exponent_copy[2]);
      out_beat1[119:100] <= quantize(ray_dir_z[1], exponent_copy[3]);
      out_beat1[139:120] <= quantize(ray_dir_x[2], exponent_copy[3]);
    end
    if (out_load[5]) begin
      out_beat1[159:140] <= quantize(ray_dir_y[2], exponent_copy[3]);
      out_beat1[179:160] <= quantize(ray_dir_z[2], exponent_copy[3]);
      out_slot <= late_slot;
      out_exponent <= shared_exp;
    end
  end

  assign out_beat0[255:232] = 24'd0;
  assign out_beat1[255:180] = 76'd0;

endmodule
