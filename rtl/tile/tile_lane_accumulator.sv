// One B16 or D16 component of a vertex lane, stepped once a cycle
//
// The accumulator holds 16 times the interpolated corner value plus 8, so that
// the rounded value floor((X16 + 8) / 16) is its top 20 bits. A step moves the
// lane by whole lattice steps, i by +1 or -1, j by +1 or +2, or both i by -2
// and j by +2. The even lane
// can also start from the odd lane's vertex (0,0) plus one step in i, and the odd
// lane loads vertex (0,0) of the next pair.
module tile_lane_accumulator #(
    parameter bit ODD = 1'b0
) (
    input  logic        clk,
    input  logic [7:0]  control,
    input  logic [20:0] step_i,
    input  logic [20:0] step_j,
    input  logic [20:0] step_jump,
    input  logic [19:0] load_value,
    input  logic [23:0] other,
    output logic [23:0] accumulator_q
);

    // control bits, decoded by the walk sequencer
    logic move;
    logic load;
    logic from_other;
    logic i_plus;
    logic i_minus;
    logic jump;
    logic j_one;
    logic j_two;

    assign move = control[0];
    assign load = control[1];
    assign from_other = control[2];
    assign i_plus = control[3];
    assign i_minus = control[4];
    assign jump = control[5];
    assign j_one = control[6];
    assign j_two = control[7];

    logic [23:0] step_i_wide;
    logic [23:0] step_j_wide;
    logic [22:0] step_jump_wide;

    assign step_i_wide = {{3{step_i[20]}}, step_i};
    assign step_j_wide = {{3{step_j[20]}}, step_j};
    assign step_jump_wide = {{2{step_jump[20]}}, step_jump};

    // A step back in i adds the complement and a carry. The even lane's jump by two
    // rows back two places in i adds 2 * (C2 - C1), so every step is one term.
    logic [23:0] start;
    logic [23:0] term;
    logic [23:0] sum;

    assign start = (!ODD && from_other) ? other : accumulator_q;
    assign term = ({24{i_plus}} & step_i_wide)
                | ({24{i_minus}} & ~step_i_wide)
                | ({24{j_one}} & step_j_wide)
                | ({24{j_two}} & {step_j_wide[22:0], 1'b0})
                | ({24{jump}} & {step_jump_wide, 1'b0});
    assign sum = start + term + {23'd0, i_minus};

    always_ff @(posedge clk) begin
        if (ODD && load) begin
            accumulator_q <= {load_value, 4'b1000};
        end else if (move) begin
            accumulator_q <= sum;
        end
    end

endmodule
