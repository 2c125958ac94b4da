// Edge function e = Px*Qy - Py*Qx of one triangle edge, and its tie-rule direction
//
// The edge runs from Q to P. Each product is formed as two partial products, Q's
// coordinate split at bit 11, so the multiplies fit their stage. The next stage
// sums the four terms. For e == 0 the tie rule accepts the edge when (P - Q)
// points up, or right when horizontal. For a back face the direction is reversed,
// so both answers are registered and the depth unit picks one.
module tile_edge_unit (
    input  logic        clk,
    input  logic [20:0] p_x,
    input  logic [20:0] p_y,
    input  logic [20:0] q_x,
    input  logic [20:0] q_y,

    output logic [30:0] edge_left_high_q,
    output logic [32:0] edge_left_low_q,
    output logic [30:0] edge_right_high_q,
    output logic [32:0] edge_right_low_q,
    output logic [41:0] edge_q,
    output logic        tie_forward_q,
    output logic        tie_reverse_q
);

    // partial products
    logic tie_forward_early_q;
    logic tie_reverse_early_q;

    always_ff @(posedge clk) begin
        edge_left_high_q <= $signed(p_x) * $signed(q_y[20:11]);
        edge_left_low_q <= $signed(p_x) * $signed({1'b0, q_y[10:0]});
        edge_right_high_q <= $signed(p_y) * $signed(q_x[20:11]);
        edge_right_low_q <= $signed(p_y) * $signed({1'b0, q_x[10:0]});
        tie_forward_early_q <= ($signed(p_y) > $signed(q_y)) || (p_y == q_y && $signed(p_x) > $signed(q_x));
        tie_reverse_early_q <= ($signed(p_y) < $signed(q_y)) || (p_y == q_y && $signed(p_x) < $signed(q_x));
    end

    // edge function
    logic [41:0] left;
    logic [41:0] right;

    assign left = {edge_left_high_q, 11'd0} + {{9{edge_left_low_q[32]}}, edge_left_low_q};
    assign right = {edge_right_high_q, 11'd0} + {{9{edge_right_low_q[32]}}, edge_right_low_q};

    always_ff @(posedge clk) begin
        edge_q <= left - right;
        tie_forward_q <= tie_forward_early_q;
        tie_reverse_q <= tie_reverse_early_q;
    end

endmodule
