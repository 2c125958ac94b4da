// Determinant, normalisation, tie rule, depth T and the range-test products
//
// det is summed from the edge units' partial products, so it is ready with U, V
// and W. The depth T = U*Az + V*Bz + W*Cz is formed from the raw edge functions,
// cut into four pieces of 11 bits so that each multiply fits its stage. For a back
// face the z values are complemented as they are registered next to det, and the
// depth sum adds the correction -det_n, which gives -T without a wide negation.
// The range products tminq*det and tmaxq*det are formed the same way. tminq and tmaxq are taken into this unit's own register when
// the first triangle of a pair arrives, so the walk constants can already hold
// the next pair.
module tile_depth_range (
    input  logic        clk,
    input  logic        rst_n,

    // triangle register
    input  logic        triangle_valid,
    input  logic [7:0]  triangle_index,
    input  logic        triangle_tag,
    input  logic        triangle_last,
    input  logic [20:0] vertex_a_z,
    input  logic [20:0] vertex_b_z,
    input  logic [20:0] vertex_c_z,

    // edge units, products one cycle after the triangle and edges two cycles after
    input  logic [30:0] u_left_high,
    input  logic [32:0] u_left_low,
    input  logic [30:0] u_right_high,
    input  logic [32:0] u_right_low,
    input  logic [30:0] v_left_high,
    input  logic [32:0] v_left_low,
    input  logic [30:0] v_right_high,
    input  logic [32:0] v_right_low,
    input  logic [30:0] w_left_high,
    input  logic [32:0] w_left_low,
    input  logic [30:0] w_right_high,
    input  logic [32:0] w_right_low,
    input  logic [41:0] edge_u,
    input  logic [41:0] edge_v,
    input  logic [41:0] edge_w,
    input  logic [2:0]  tie_forward,
    input  logic [2:0]  tie_reverse,

    input  logic [25:0] walk_tmin,
    input  logic [25:0] walk_tmax,

    // compare operands of the closest-hit unit, or a partial best for the merge
    input  logic        merge_load,
    input  logic [63:0] best_t,
    input  logic [42:0] best_det,

    output logic        candidate_valid_q,
    output logic        candidate_inside_q,
    output logic [7:0]  candidate_index_q,
    output logic        candidate_tag_q,
    output logic        candidate_last_q,
    output logic        candidate_back_q,
    output logic [63:0] candidate_t_q,
    output logic [42:0] candidate_det_q,
    output logic [41:0] candidate_v_q,
    output logic [41:0] candidate_w_q,
    output logic [5:0]  candidate_det_msb_q,
    output logic [37:0] range_low_q [4],
    output logic [37:0] range_high_q [4],
    output logic [63:0] compare_t_q,
    output logic [42:0] compare_det_q
);

    // determinant from the edge products
    logic [43:0] determinant_q;
    logic [43:0] determinant;

    function automatic logic [43:0] product(input logic [30:0] high, input logic [32:0] low);
        return {{2{high[30]}}, high, 11'd0} + {{11{low[32]}}, low};
    endfunction

    assign determinant = product(u_left_high, u_left_low) - product(u_right_high, u_right_low)
                       + product(v_left_high, v_left_low) - product(v_right_high, v_right_low)
                       + product(w_left_high, w_left_low) - product(w_right_high, w_right_low);

    always_ff @(posedge clk) begin
        determinant_q <= determinant;
    end

    // triangle information along the stages
    logic [2:0] valid_q;
    logic [7:0] index_q [3];
    logic [2:0] tag_q;
    logic [2:0] last_q;
    logic [20:0] vertex_a_z_q [2];
    logic [20:0] vertex_b_z_q [2];
    logic [20:0] vertex_c_z_q [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 3'b000;
            candidate_valid_q <= 1'b0;
        end else begin
            valid_q <= {valid_q[1:0], triangle_valid};
            candidate_valid_q <= valid_q[2];
        end
    end

    always_ff @(posedge clk) begin
        index_q[0] <= triangle_index;
        index_q[1] <= index_q[0];
        index_q[2] <= index_q[1];
        tag_q <= {tag_q[1:0], triangle_tag};
        last_q <= {last_q[1:0], triangle_last};
        vertex_a_z_q[0] <= vertex_a_z;
        vertex_b_z_q[0] <= vertex_b_z;
        vertex_c_z_q[0] <= vertex_c_z;
        vertex_a_z_q[1] <= vertex_a_z_q[0] ^ {21{determinant[43]}};
        vertex_b_z_q[1] <= vertex_b_z_q[0] ^ {21{determinant[43]}};
        vertex_c_z_q[1] <= vertex_c_z_q[0] ^ {21{determinant[43]}};
        candidate_index_q <= index_q[2];
        candidate_tag_q <= tag_q[2];
        candidate_last_q <= last_q[2];
    end

    // normalisation and tie rule
    logic       back;
    logic [2:0] edge_positive;
    logic [2:0] edge_negative;
    logic [2:0] edge_zero;
    logic [2:0] accept;
    logic [42:0] determinant_normal;

    assign back = determinant_q[43];
    assign edge_negative = {edge_w[41], edge_v[41], edge_u[41]};
    assign edge_zero = {edge_w == 42'd0, edge_v == 42'd0, edge_u == 42'd0};
    assign edge_positive = ~edge_negative & ~edge_zero;
    assign accept = back ? (edge_negative | (edge_zero & tie_reverse)) : (edge_positive | (edge_zero & tie_forward));
    assign determinant_normal = 43'((determinant_q ^ {44{back}}) + {43'd0, back});

    // depth products, each edge function cut into three unsigned pieces and a signed top
    logic [32:0] depth_u_q [4];
    logic [32:0] depth_v_q [4];
    logic [32:0] depth_w_q [4];
    logic        depth_back_q;
    logic        depth_inside_q;
    logic [42:0] depth_det_q;
    logic [41:0] depth_edge_v_q;
    logic [41:0] depth_edge_w_q;

    function automatic logic [32:0] piece_product(input logic [41:0] edge_value, input int k, input logic [20:0] z);
        if (k == 3) begin
            return 33'($signed(edge_value[41:33]) * $signed(z));
        end
        return $signed({1'b0, edge_value[11 * k +: 11]}) * $signed(z);
    endfunction

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            depth_u_q[k] <= piece_product(edge_u, k, vertex_a_z_q[1]);
            depth_v_q[k] <= piece_product(edge_v, k, vertex_b_z_q[1]);
            depth_w_q[k] <= piece_product(edge_w, k, vertex_c_z_q[1]);
        end
        depth_back_q <= back;
        depth_inside_q <= (&accept) && (determinant_q != 44'd0);
        depth_det_q <= determinant_normal;
        depth_edge_v_q <= edge_v;
        depth_edge_w_q <= edge_w;
    end

    // pair range, taken when the first triangle of a pair enters the depth stage
    logic [25:0] range_tmin_q;
    logic [25:0] range_tmax_q;
    logic        range_tag_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            range_tag_q <= 1'b0;
        end else if (valid_q[1] && tag_q[1] != range_tag_q) begin
            range_tag_q <= tag_q[1];
        end
    end

    always_ff @(posedge clk) begin
        if (valid_q[1] && tag_q[1] != range_tag_q) begin
            range_tmin_q <= walk_tmin;
            range_tmax_q <= walk_tmax;
        end
    end

    // Depth sum. With complemented z the products give -T - det_raw, and det_raw is
    // -det_n for a back face, so adding -det_n = ~det_n + 1 leaves -T.
    logic [63:0] depth_normal;

    always_comb begin
        depth_normal = ({64{depth_back_q}} & ~{21'd0, depth_det_q}) + {63'd0, depth_back_q};
        for (int k = 0; k < 4; k++) begin
            depth_normal = depth_normal + ({{31{depth_u_q[k][32]}}, depth_u_q[k]} << (11 * k));
            depth_normal = depth_normal + ({{31{depth_v_q[k][32]}}, depth_v_q[k]} << (11 * k));
            depth_normal = depth_normal + ({{31{depth_w_q[k][32]}}, depth_w_q[k]} << (11 * k));
        end
    end

    // leading one of det
    logic [5:0] det_msb;

    always_comb begin
        det_msb = 6'd0;
        for (int b = 0; b < 43; b++) begin
            if (depth_det_q[b]) begin
                det_msb = 6'(b);
            end
        end
    end

    logic [43:0] det_pieces;

    assign det_pieces = {1'b0, depth_det_q};

    always_ff @(posedge clk) begin
        candidate_inside_q <= depth_inside_q;
        candidate_back_q <= depth_back_q;
        candidate_t_q <= depth_normal;
        candidate_det_q <= depth_det_q;
        candidate_v_q <= 42'((depth_edge_v_q ^ {42{depth_back_q}}) + {41'd0, depth_back_q});
        candidate_w_q <= 42'((depth_edge_w_q ^ {42{depth_back_q}}) + {41'd0, depth_back_q});
        candidate_det_msb_q <= det_msb;
        for (int k = 0; k < 4; k++) begin
            range_low_q[k] <= 38'($signed(range_tmin_q) * $signed({1'b0, det_pieces[11 * k +: 11]}));
            range_high_q[k] <= 38'($signed(range_tmax_q) * $signed({1'b0, det_pieces[11 * k +: 11]}));
        end
    end

    // operands of the compare products
    always_ff @(posedge clk) begin
        if (merge_load) begin
            compare_t_q <= best_t;
            compare_det_q <= best_det;
        end else begin
            compare_t_q <= depth_normal;
            compare_det_q <= depth_det_q;
        end
    end

endmodule
