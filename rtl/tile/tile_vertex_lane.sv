// Vertex lane: accumulators, displacement and the newest micro-vertices of one row
//
// Each cycle the lane may step its six accumulators (B16 and D16 in x, y, z) to the
// next lattice point and register that point's scalar. One cycle later it forms
// P = B + floor((s * D + 1024) / 2048) per component. A newly formed vertex moves
// the current one into the previous place, so the lane always offers its two
// newest vertices to the triangle. The odd lane keeps a third one, because it
// loads vertex (0,0) of the next pair while the last triangle of a pair still
// needs its two vertices of row 15.
module tile_vertex_lane #(
    parameter bit ODD = 1'b0
) (
    input  logic        clk,
    input  logic [7:0]  control [6],
    input  logic [10:0] scalar,

    // pair constants
    input  logic [20:0] base_step_i_x,
    input  logic [20:0] base_step_i_y,
    input  logic [20:0] base_step_i_z,
    input  logic [20:0] base_step_j_x,
    input  logic [20:0] base_step_j_y,
    input  logic [20:0] base_step_j_z,
    input  logic [20:0] base_step_jump_x,
    input  logic [20:0] base_step_jump_y,
    input  logic [20:0] base_step_jump_z,
    input  logic [20:0] direction_step_i_x,
    input  logic [20:0] direction_step_i_y,
    input  logic [20:0] direction_step_i_z,
    input  logic [20:0] direction_step_j_x,
    input  logic [20:0] direction_step_j_y,
    input  logic [20:0] direction_step_j_z,
    input  logic [20:0] direction_step_jump_x,
    input  logic [20:0] direction_step_jump_y,
    input  logic [20:0] direction_step_jump_z,

    // vertex (0,0) of the next pair, odd lane only
    input  logic [19:0] load_base_x,
    input  logic [19:0] load_base_y,
    input  logic [19:0] load_base_z,
    input  logic [19:0] load_direction_x,
    input  logic [19:0] load_direction_y,
    input  logic [19:0] load_direction_z,

    // the other lane's accumulators, even lane only
    input  logic [23:0] other_base_x,
    input  logic [23:0] other_base_y,
    input  logic [23:0] other_base_z,
    input  logic [23:0] other_direction_x,
    input  logic [23:0] other_direction_y,
    input  logic [23:0] other_direction_z,

    output logic [23:0] base_x,
    output logic [23:0] base_y,
    output logic [23:0] base_z,
    output logic [23:0] direction_x,
    output logic [23:0] direction_y,
    output logic [23:0] direction_z,

    output logic [20:0] vertex_x_q,
    output logic [20:0] vertex_y_q,
    output logic [20:0] vertex_z_q,
    output logic [20:0] vertex_previous_x_q,
    output logic [20:0] vertex_previous_y_q,
    output logic [20:0] vertex_previous_z_q,
    output logic [20:0] vertex_oldest_x_q,
    output logic [20:0] vertex_oldest_y_q,
    output logic [20:0] vertex_oldest_z_q
);

    // accumulators
    tile_lane_accumulator #(.ODD(ODD)) u_base_x (
        .clk           (clk),
        .control       (control[0]),
        .step_i        (base_step_i_x),
        .step_j        (base_step_j_x),
        .step_jump     (base_step_jump_x),
        .load_value    (load_base_x),
        .other         (other_base_x),
        .accumulator_q (base_x)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_base_y (
        .clk           (clk),
        .control       (control[1]),
        .step_i        (base_step_i_y),
        .step_j        (base_step_j_y),
        .step_jump     (base_step_jump_y),
        .load_value    (load_base_y),
        .other         (other_base_y),
        .accumulator_q (base_y)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_base_z (
        .clk           (clk),
        .control       (control[2]),
        .step_i        (base_step_i_z),
        .step_j        (base_step_j_z),
        .step_jump     (base_step_jump_z),
        .load_value    (load_base_z),
        .other         (other_base_z),
        .accumulator_q (base_z)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_direction_x (
        .clk           (clk),
        .control       (control[3]),
        .step_i        (direction_step_i_x),
        .step_j        (direction_step_j_x),
        .step_jump     (direction_step_jump_x),
        .load_value    (load_direction_x),
        .other         (other_direction_x),
        .accumulator_q (direction_x)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_direction_y (
        .clk           (clk),
        .control       (control[4]),
        .step_i        (direction_step_i_y),
        .step_j        (direction_step_j_y),
        .step_jump     (direction_step_jump_y),
        .load_value    (load_direction_y),
        .other         (other_direction_y),
        .accumulator_q (direction_y)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_direction_z (
        .clk           (clk),
        .control       (control[5]),
        .step_i        (direction_step_i_z),
        .step_j        (direction_step_j_z),
        .step_jump     (direction_step_jump_z),
        .load_value    (load_direction_z),
        .other         (other_direction_z),
        .accumulator_q (direction_z)
    );

    // Booth digits of the scalar of the accumulated vertex, one copy for each
    // component, so that the multiply starts from its digit selects
    logic [12:0]     scalar_bits;
    logic [5:0][2:0] scalar_digit_q [3];
    logic            vertex_new_q;

    assign scalar_bits = {1'b0, scalar, 1'b0};

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            for (int i = 0; i < 6; i++) begin
                scalar_digit_q[k][i][0] <= scalar_bits[2 * i + 1] ^ scalar_bits[2 * i];
                scalar_digit_q[k][i][1] <= (scalar_bits[2 * i + 2] & ~scalar_bits[2 * i + 1] & ~scalar_bits[2 * i])
                                         | (~scalar_bits[2 * i + 2] & scalar_bits[2 * i + 1] & scalar_bits[2 * i]);
                scalar_digit_q[k][i][2] <= scalar_bits[2 * i + 2] & ~(scalar_bits[2 * i + 1] & scalar_bits[2 * i]);
            end
        end
        vertex_new_q <= control[0][0] || control[0][1];
    end

    // Displaced vertex B * 2^11 + 1024 + s * D. Each digit row of s * D is
    // d*D - negative as 21 bits, offset by 2^20 to unsigned, and the constant
    // takes the offsets back.
    function automatic logic [31:0] digit_offset();
        logic [31:0] total;
        total = 32'd0;
        for (int i = 0; i < 6; i++) begin
            total = total + (32'd1 << (20 + 2 * i));
        end
        return -total;
    endfunction

    localparam logic [31:0] DIGIT_OFFSET = digit_offset();

    function automatic logic [31:0] displaced(input logic [19:0] base, input logic [19:0] direction, input logic [5:0][2:0] digit);
        logic [31:0] total;
        logic [20:0] magnitude;
        logic [20:0] value;
        total = {base[19], base, 11'd1024} + DIGIT_OFFSET;
        for (int i = 0; i < 6; i++) begin
            magnitude = ({21{digit[i][0]}} & {direction[19], direction}) | ({21{digit[i][1]}} & {direction, 1'b0});
            value = magnitude ^ {21{digit[i][2]}};
            total = total + (32'({~value[20], value[19:0]}) << (2 * i)) + (32'(digit[i][2]) << (2 * i));
        end
        return total;
    endfunction

    logic [31:0] displaced_x;
    logic [31:0] displaced_y;
    logic [31:0] displaced_z;

    assign displaced_x = displaced(base_x[23:4], direction_x[23:4], scalar_digit_q[0]);
    assign displaced_y = displaced(base_y[23:4], direction_y[23:4], scalar_digit_q[1]);
    assign displaced_z = displaced(base_z[23:4], direction_z[23:4], scalar_digit_q[2]);

    always_ff @(posedge clk) begin
        if (vertex_new_q) begin
            vertex_previous_x_q <= vertex_x_q;
            vertex_previous_y_q <= vertex_y_q;
            vertex_previous_z_q <= vertex_z_q;
            vertex_x_q <= displaced_x[31:11];
            vertex_y_q <= displaced_y[31:11];
            vertex_z_q <= displaced_z[31:11];
        end
    end

    if (ODD) begin : g_oldest
        always_ff @(posedge clk) begin
            if (vertex_new_q) begin
                vertex_oldest_x_q <= vertex_previous_x_q;
                vertex_oldest_y_q <= vertex_previous_y_q;
                vertex_oldest_z_q <= vertex_previous_z_q;
            end
        end
    end else begin : g_no_oldest
        assign vertex_oldest_x_q = 21'd0;
        assign vertex_oldest_y_q = 21'd0;
        assign vertex_oldest_z_q = 21'd0;
    end

endmodule
