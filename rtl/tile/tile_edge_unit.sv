// Edge function e = Px*Qy - Py*Qx of one triangle edge, and its tie-rule direction
//
// The edge runs from Q to P. For e == 0 the tie rule accepts the edge when
// (P - Q) points up, or right when horizontal; for a back face the direction is
// reversed, so both answers are registered and the depth unit picks one.
module tile_edge_unit (
    input  logic        clk,
    input  logic [20:0] p_x,
    input  logic [20:0] p_y,
    input  logic [20:0] q_x,
    input  logic [20:0] q_y,

    output logic [41:0] edge_product_left_q,
    output logic [41:0] edge_product_right_q,
    output logic [41:0] edge_q,
    output logic        tie_forward_q,
    output logic        tie_reverse_q
);

    // products
    logic tie_forward_early_q;
    logic tie_reverse_early_q;

    always_ff @(posedge clk) begin
        edge_product_left_q <= $signed(p_x) * $signed(q_y);
        edge_product_right_q <= $signed(p_y) * $signed(q_x);
        tie_forward_early_q <= ($signed(p_y) > $signed(q_y)) || (p_y == q_y && $signed(p_x) > $signed(q_x));
        tie_reverse_early_q <= ($signed(p_y) < $signed(q_y)) || (p_y == q_y && $signed(p_x) < $signed(q_x));
    end

    // edge function
    always_ff @(posedge clk) begin
        edge_q <= edge_product_left_q - edge_product_right_q;
        tie_forward_q <= tie_forward_early_q;
        tie_reverse_q <= tie_reverse_early_q;
    end

endmodule
