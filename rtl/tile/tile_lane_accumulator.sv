// One B16 or D16 component of a vertex lane, stepped once a cycle
//
// The accumulator holds 16 times the interpolated corner value plus 8, so that
// the rounded value floor((X16 + 8) / 16) is its top 20 bits. A step moves the
// lane by whole lattice steps: i by +1, -1 or -2 and j by +1 or +2. The even lane
// can also start from the odd lane's vertex (0,0) plus one step in i, and the odd
// lane loads vertex (0,0) of the next pair.
module tile_lane_accumulator #(
    parameter bit ODD = 1'b0
) (
    input  logic        clk,
    input  logic [2:0]  kind,
    input  logic [20:0] step_i,
    input  logic [20:0] step_j,
    input  logic [19:0] load_value,
    input  logic [23:0] other,
    output logic [23:0] accumulator_q
);

    localparam logic [2:0] LANE_HOLD  = 3'd0;
    localparam logic [2:0] LANE_INC   = 3'd1;
    localparam logic [2:0] LANE_DEC   = 3'd2;
    localparam logic [2:0] LANE_JUMP  = 3'd3;
    localparam logic [2:0] LANE_ROW   = 3'd4;
    localparam logic [2:0] LANE_LOAD  = 3'd5;
    localparam logic [2:0] LANE_CROSS = 3'd6;

    logic [23:0] step_i_wide;
    logic [23:0] step_j_wide;

    assign step_i_wide = {{3{step_i[20]}}, step_i};
    assign step_j_wide = {{3{step_j[20]}}, step_j};

    // operands of the one adder
    logic [23:0] start;
    logic [23:0] term_i;
    logic [23:0] term_j;
    logic        carry;

    always_comb begin
        start = accumulator_q;
        term_i = 24'd0;
        term_j = 24'd0;
        carry = 1'b0;
        case (kind)
            LANE_INC: term_i = step_i_wide;
            LANE_DEC: begin
                term_i = ~step_i_wide;
                carry = 1'b1;
            end
            LANE_JUMP: begin
                term_j = {step_j_wide[22:0], 1'b0};
                if (!ODD) begin
                    term_i = ~{step_i_wide[22:0], 1'b0};
                    carry = 1'b1;
                end
            end
            LANE_ROW: begin
                if (ODD) begin
                    term_j = step_j_wide;
                end
            end
            LANE_CROSS: begin
                if (!ODD) begin
                    start = other;
                    term_i = step_i_wide;
                end
            end
            default: ;
        endcase
    end

    logic [23:0] sum;

    assign sum = start + term_i + term_j + {23'd0, carry};

    always_ff @(posedge clk) begin
        if (ODD && kind == LANE_LOAD) begin
            accumulator_q <= {load_value, 4'b1000};
        end else if (kind != LANE_HOLD) begin
            accumulator_q <= sum;
        end
    end

endmodule
