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
    input  logic [7:0]  control,
    input  logic [10:0] scalar,

    // pair constants
    input  logic [20:0] base_step_i_x,
    input  logic [20:0] base_step_i_y,
    input  logic [20:0] base_step_i_z,
    input  logic [20:0] base_step_j_x,
    input  logic [20:0] base_step_j_y,
    input  logic [20:0] base_step_j_z,
    input  logic [20:0] direction_step_i_x,
    input  logic [20:0] direction_step_i_y,
    input  logic [20:0] direction_step_i_z,
    input  logic [20:0] direction_step_j_x,
    input  logic [20:0] direction_step_j_y,
    input  logic [20:0] direction_step_j_z,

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
        .control       (control),
        .step_i        (base_step_i_x),
        .step_j        (base_step_j_x),
        .load_value    (load_base_x),
        .other         (other_base_x),
        .accumulator_q (base_x)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_base_y (
        .clk           (clk),
        .control       (control),
        .step_i        (base_step_i_y),
        .step_j        (base_step_j_y),
        .load_value    (load_base_y),
        .other         (other_base_y),
        .accumulator_q (base_y)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_base_z (
        .clk           (clk),
        .control       (control),
        .step_i        (base_step_i_z),
        .step_j        (base_step_j_z),
        .load_value    (load_base_z),
        .other         (other_base_z),
        .accumulator_q (base_z)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_direction_x (
        .clk           (clk),
        .control       (control),
        .step_i        (direction_step_i_x),
        .step_j        (direction_step_j_x),
        .load_value    (load_direction_x),
        .other         (other_direction_x),
        .accumulator_q (direction_x)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_direction_y (
        .clk           (clk),
        .control       (control),
        .step_i        (direction_step_i_y),
        .step_j        (direction_step_j_y),
        .load_value    (load_direction_y),
        .other         (other_direction_y),
        .accumulator_q (direction_y)
    );

    tile_lane_accumulator #(.ODD(ODD)) u_direction_z (
        .clk           (clk),
        .control       (control),
        .step_i        (direction_step_i_z),
        .step_j        (direction_step_j_z),
        .load_value    (load_direction_z),
        .other         (other_direction_z),
        .accumulator_q (direction_z)
    );

    // scalar of the accumulated vertex
    logic [10:0] vertex_scalar_q;
    logic        vertex_new_q;

    always_ff @(posedge clk) begin
        vertex_scalar_q <= scalar;
        vertex_new_q <= control[0] || control[1];
    end

    // displaced vertex
    logic signed [31:0] displaced_x;
    logic signed [31:0] displaced_y;
    logic signed [31:0] displaced_z;
    logic signed [11:0] scalar_signed;

    assign scalar_signed = {1'b0, vertex_scalar_q};
    assign displaced_x = $signed({base_x[23], base_x[23:4], 11'd1024}) + scalar_signed * $signed(direction_x[23:4]);
    assign displaced_y = $signed({base_y[23], base_y[23:4], 11'd1024}) + scalar_signed * $signed(direction_y[23:4]);
    assign displaced_z = $signed({base_z[23], base_z[23:4], 11'd1024}) + scalar_signed * $signed(direction_z[23:4]);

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
