// Closest-hit compare with two interleaved partial bests, and their merge
//
// A candidate is compared with the partial best that it meets in the first
// compare stage. The cross products T_c*det_b and T_b*det_c are formed there in
// carry-save rows, and the second stage adds them up and writes the winner back,
// so the loop is two cycles deep and the two partial bests take turns in it. A
// partial best of another pair counts as empty. Two cycles after the last
// candidate of a pair both partial bests are final. The compare stage is then
// free, because the candidate there (if any) opens the next pair, and it compares
// the two partial bests into the merge register. Only T, det and the index take
// part in the loop. The link fields are scaled in the cycle after the decision
// and follow in a second ring one cycle behind, steered by the registered
// outcome, so the loop's select stays narrow.
module tile_closest_hit (
    input  logic        clk,
    input  logic        datapath_clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        candidate_valid,
    input  logic        candidate_inside,
    input  logic [7:0]  candidate_index,
    input  logic        candidate_tag,
    input  logic        candidate_last,
    input  logic        candidate_back,
    input  logic [63:0] candidate_t,
    input  logic [42:0] candidate_det,
    input  logic [41:0] candidate_v,
    input  logic [41:0] candidate_w,
    input  logic [5:0]  candidate_det_msb,
    input  logic        candidate_in_range,
    input  logic [63:0] compare_t,
    input  logic [21:0][2:0] compare_digits,
    input  logic        compare_back,

    output logic        merge_load,
    output logic [63:0] best_t,
    output logic [42:0] best_det,

    output logic        result_ready_q,
    input  logic        result_taken,
    output logic        result_full_q,
    output logic        result_hit,
    output logic [7:0]  result_index,
    output logic        result_back,
    output logic        result_t_negative,
    output logic        result_t_zero,
    output logic [27:0] result_t28,
    output logic [7:0]  result_exponent_difference,
    output logic [27:0] result_d28,
    output logic [17:0] result_v18,
    output logic [17:0] result_w18
);

    typedef struct packed {
        logic [7:0]  index;
        logic [63:0] t;
        logic [42:0] det;
    } record_t;

    typedef struct packed {
        logic        back;
        logic [63:0] t_magnitude;
        logic [41:0] v;
        logic [41:0] w;
        logic [5:0]  det_msb;
        logic [5:0]  t_msb;
    } side_t;

    // link fields, T and det scaled by 2^(27 - n) and 2^(27 - m), V and W by 2^(17 - m)
    typedef struct packed {
        logic        back;
        logic        t_negative;
        logic        t_zero;
        logic [27:0] t28;
        logic [7:0]  exponent_difference;
        logic [27:0] d28;
        logic [17:0] v18;
        logic [17:0] w18;
    } link_t;

    // partial bests, best 0 meets the candidate in the compare stage and best 1 in the decision stage
    record_t best_0_q;
    record_t best_1_q;
    logic    best_0_valid_q;
    logic    best_0_tag_q;
    logic    best_1_valid_q;
    logic    best_1_tag_q;

    // link fields of the partial bests, one cycle behind
    link_t   side_0_q;
    link_t   side_1_q;

    // merge registers with the two final partial bests of a pair and their outcome
    logic [7:0] result_left_index_q;
    logic [7:0] result_right_index_q;
    link_t   result_left_side_q;
    link_t   result_right_side_q;
    logic    result_left_valid_q;
    logic    result_right_valid_q;
    logic    result_right_wins_q;

    assign best_t = best_0_q.t;
    assign best_det = best_0_q.det;

    // T normalised for a back face, and the leading one of |T|
    logic [63:0] t_negated;
    logic [63:0] t_normal;
    logic [63:0] t_magnitude;
    logic [5:0]  t_msb;

    assign t_negated = ~candidate_t + 64'd1;
    assign t_normal = candidate_back ? t_negated : candidate_t;
    assign t_magnitude = candidate_t[63] ? t_negated : candidate_t;

    always_comb begin
        t_msb = 6'd0;
        for (int b = 0; b < 64; b++) begin
            if (t_magnitude[b]) begin
                t_msb = 6'(b);
            end
        end
    end

    // compare of the candidate or merge operand with partial best 0, over two stages
    logic left_index_lower;
    logic left_wins_compare;

    tile_cross_compare u_cross (
        .clk              (datapath_clk),
        .left_t           (compare_t),
        .left_digits      (compare_digits),
        .left_negate      (compare_back),
        .right_t          (best_0_q.t),
        .right_det        (best_0_q.det),
        .left_index_lower (left_index_lower),
        .left_wins        (left_wins_compare)
    );

    // candidate in the decision stage
    record_t decision_q;
    side_t   decision_side_q;
    link_t   side_candidate_q;
    logic    decision_valid_q;
    logic    decision_hit_q;
    logic    decision_tag_q;
    logic    merge_load_q;
    logic    merge_compare_q;
    logic    merge_decide_q;

    always_ff @(posedge datapath_clk) begin
        if (!rst_n) begin
            decision_valid_q <= 1'b0;
            merge_load_q <= 1'b0;
            merge_compare_q <= 1'b0;
            merge_decide_q <= 1'b0;
        end else begin
            decision_valid_q <= candidate_valid;
            merge_load_q <= candidate_valid && candidate_last;
            merge_compare_q <= merge_load_q;
            merge_decide_q <= merge_compare_q;
        end
    end

    always_ff @(posedge datapath_clk) begin
        decision_q.index <= candidate_index;
        decision_q.t <= t_normal;
        decision_q.det <= candidate_det;
        decision_side_q.back <= candidate_back;
        decision_side_q.t_magnitude <= t_magnitude;
        decision_side_q.v <= candidate_v;
        decision_side_q.w <= candidate_w;
        decision_side_q.det_msb <= candidate_det_msb;
        decision_side_q.t_msb <= t_msb;
        decision_hit_q <= candidate_inside && candidate_in_range;
        decision_tag_q <= candidate_tag;
    end

    assign merge_load = merge_load_q;

    // Left side wins when D = T_l*det_r - T_r*det_l < 0, or D == 0 and its index is lower.
    logic [7:0] left_index;

    assign left_index = merge_decide_q ? result_left_index_q : decision_q.index;
    assign left_index_lower = left_index < best_1_q.index;

    // candidate against partial best
    logic first;
    logic best_live;
    logic candidate_wins;

    assign first = decision_tag_q != best_1_tag_q;
    assign best_live = best_1_valid_q && !first;
    assign candidate_wins = decision_valid_q && decision_hit_q && (!best_live || left_wins_compare);

    always_ff @(posedge datapath_clk) begin
        if (!rst_n) begin
            best_0_valid_q <= 1'b0;
            best_0_tag_q <= 1'b0;
            best_1_valid_q <= 1'b0;
            best_1_tag_q <= 1'b0;
        end else begin
            best_1_valid_q <= best_0_valid_q;
            best_1_tag_q <= best_0_tag_q;
            if (candidate_wins) begin
                best_0_valid_q <= 1'b1;
            end else if (decision_valid_q && first) begin
                best_0_valid_q <= 1'b0;
            end else begin
                best_0_valid_q <= best_1_valid_q;
            end
            if (decision_valid_q) begin
                best_0_tag_q <= decision_tag_q;
            end else begin
                best_0_tag_q <= best_1_tag_q;
            end
        end
    end

    always_ff @(posedge datapath_clk) begin
        best_1_q <= best_0_q;
        if (candidate_wins) begin
            best_0_q <= decision_q;
        end else begin
            best_0_q <= best_1_q;
        end
    end

    // Link fields of the candidate, scaled in the cycle after its decision. T is
    // normalised in the decision register, so its sign is that of the result.
    link_t link_fields;

    always_comb begin
        link_fields.back = decision_side_q.back;
        link_fields.t_negative = decision_q.t[63];
        link_fields.t_zero = decision_side_q.t_magnitude == 64'd0;
        link_fields.t28 = 28'((decision_side_q.t_msb >= 6'd27) ? (decision_side_q.t_magnitude >> (decision_side_q.t_msb - 6'd27))
                                                                : (decision_side_q.t_magnitude << (6'd27 - decision_side_q.t_msb)));
        link_fields.exponent_difference = link_fields.t_zero ? 8'd0 : ({2'b00, decision_side_q.t_msb} - {2'b00, decision_side_q.det_msb});
        link_fields.d28 = 28'((decision_side_q.det_msb >= 6'd27) ? (decision_q.det >> (decision_side_q.det_msb - 6'd27))
                                                                  : (decision_q.det << (6'd27 - decision_side_q.det_msb)));
        link_fields.v18 = 18'((decision_side_q.det_msb >= 6'd17) ? (decision_side_q.v >> (decision_side_q.det_msb - 6'd17))
                                                                  : (decision_side_q.v << (6'd17 - decision_side_q.det_msb)));
        link_fields.w18 = 18'((decision_side_q.det_msb >= 6'd17) ? (decision_side_q.w >> (decision_side_q.det_msb - 6'd17))
                                                                  : (decision_side_q.w << (6'd17 - decision_side_q.det_msb)));
    end

    // second ring, side 0 holds the link fields of what best 0 held a cycle ago
    logic candidate_won_q;

    always_ff @(posedge datapath_clk) begin
        candidate_won_q <= candidate_wins;
        side_candidate_q <= link_fields;
        side_1_q <= side_0_q;
        if (candidate_won_q) begin
            side_0_q <= side_candidate_q;
        end else begin
            side_0_q <= side_1_q;
        end
    end

    // Merge of the two final partial bests. The merge registers keep both of them
    // and the outcome of their compare, and the result is picked on the way to the
    // link, so the compare does not also drive a wide select in its own cycle.
    logic    right_wins;
    logic    left_clk;
    logic    right_clk;

    assign right_wins = best_1_valid_q && (!result_left_valid_q || !left_wins_compare);

    clock_gate u_left_gate (
        .clk     (clk),
        .enable  (merge_load_q),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (left_clk)
    );

    clock_gate u_right_gate (
        .clk     (clk),
        .enable  (merge_decide_q),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (right_clk)
    );

    // The link fields of the left operand come one cycle after its loop fields.
    logic left_side_clk;

    clock_gate u_left_side_gate (
        .clk     (clk),
        .enable  (merge_compare_q),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (left_side_clk)
    );

    always_ff @(posedge left_clk) begin
        result_left_index_q <= best_0_q.index;
    end

    always_ff @(posedge left_side_clk) begin
        result_left_side_q <= side_0_q;
    end

    always_ff @(posedge right_clk) begin
        result_right_index_q <= best_1_q.index;
        result_right_side_q <= side_0_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_left_valid_q <= 1'b0;
            result_right_valid_q <= 1'b0;
            result_right_wins_q <= 1'b0;
            result_full_q <= 1'b0;
            result_ready_q <= 1'b0;
        end else begin
            if (merge_load_q) begin
                result_left_valid_q <= best_0_valid_q;
                result_full_q <= 1'b1;
            end
            if (merge_decide_q) begin
                result_right_valid_q <= best_1_valid_q;
                result_right_wins_q <= right_wins;
                result_ready_q <= 1'b1;
            end
            if (result_taken) begin
                result_full_q <= 1'b0;
                result_ready_q <= 1'b0;
            end
        end
    end

    link_t result_side;

    assign result_side = result_right_wins_q ? result_right_side_q : result_left_side_q;
    assign result_hit = result_right_wins_q ? result_right_valid_q : result_left_valid_q;
    assign result_index = result_right_wins_q ? result_right_index_q : result_left_index_q;
    assign result_back = result_side.back;
    assign result_t_negative = result_side.t_negative;
    assign result_t_zero = result_side.t_zero;
    assign result_t28 = result_side.t28;
    assign result_exponent_difference = result_side.exponent_difference;
    assign result_d28 = result_side.d28;
    assign result_v18 = result_side.v18;
    assign result_w18 = result_side.w18;

endmodule
