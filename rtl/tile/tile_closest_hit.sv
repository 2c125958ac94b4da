// Range test, closest-hit compare with two interleaved partial bests, and their merge
//
// A candidate is compared with the partial best that it meets in the first
// compare stage. The cross products T_c*det_b and T_b*det_c are formed there in
// eight partial products each (T in halves, det in pieces of 11 bits), and the
// second stage takes their difference and writes the winner back, so the loop is
// two cycles deep and the two partial bests take turns in it. A partial best of another pair counts as empty. Two
// cycles after the last candidate of a pair both partial bests are final. The
// compare stage is then free, because the candidate there (if any) opens the
// next pair, and it compares the two partial bests into the merge register.
// Only T, det and the index take part in the loop. The fields that go to the
// link follow in a second ring one cycle behind, steered by the registered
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
    input  logic [37:0] range_low [4],
    input  logic [37:0] range_high [4],
    input  logic [63:0] compare_t,
    input  logic [42:0] compare_det,

    output logic        merge_load,
    output logic [63:0] best_t,
    output logic [42:0] best_det,

    output logic        result_ready_q,
    input  logic        result_taken,
    output logic        result_full_q,
    output logic        result_hit,
    output logic        result_back,
    output logic [7:0]  result_index,
    output logic [63:0] result_t,
    output logic [42:0] result_det,
    output logic [41:0] result_v,
    output logic [41:0] result_w,
    output logic [5:0]  result_det_msb,
    output logic [5:0]  result_t_msb
);

    typedef struct packed {
        logic [7:0]  index;
        logic [63:0] t;
        logic [42:0] det;
    } record_t;

    typedef struct packed {
        logic        back;
        logic [41:0] v;
        logic [41:0] w;
        logic [5:0]  det_msb;
        logic [5:0]  t_msb;
    } side_t;

    // partial bests, best 0 meets the candidate in the compare stage and best 1 in the decision stage
    record_t best_0_q;
    record_t best_1_q;
    logic    best_0_valid_q;
    logic    best_0_tag_q;
    logic    best_1_valid_q;
    logic    best_1_tag_q;

    // link fields of the partial bests, one cycle behind
    side_t   side_0_q;
    side_t   side_1_q;

    // merge registers with the two final partial bests of a pair and their outcome
    record_t result_left_q;
    record_t result_right_q;
    side_t   result_left_side_q;
    side_t   result_right_side_q;
    logic    result_left_valid_q;
    logic    result_right_valid_q;
    logic    result_right_wins_q;

    assign best_t = best_0_q.t;
    assign best_det = best_0_q.det;

    // range test, 16T >= tminq*det and 16T <= tmaxq*det
    logic signed [71:0] depth16;
    logic signed [71:0] range_low_sum;
    logic signed [71:0] range_high_sum;
    logic               in_range;

    assign depth16 = {{4{candidate_t[63]}}, candidate_t, 4'd0};

    always_comb begin
        range_low_sum = 72'd0;
        range_high_sum = 72'd0;
        for (int k = 0; k < 4; k++) begin
            range_low_sum = range_low_sum + ({{34{range_low[k][37]}}, range_low[k]} << (11 * k));
            range_high_sum = range_high_sum + ({{34{range_high[k][37]}}, range_high[k]} << (11 * k));
        end
    end

    assign in_range = (depth16 >= range_low_sum) && (depth16 <= range_high_sum);

    // leading one of |T|
    logic [63:0] t_magnitude;
    logic [5:0]  t_msb;

    assign t_magnitude = candidate_t[63] ? (~candidate_t + 64'd1) : candidate_t;

    always_comb begin
        t_msb = 6'd0;
        for (int b = 0; b < 64; b++) begin
            if (t_magnitude[b]) begin
                t_msb = 6'(b);
            end
        end
    end

    // compare products, T in a signed high and an unsigned low half, det in four pieces
    logic [44:0] cross_left_q [8];
    logic [44:0] cross_right_q [8];
    logic [43:0] best_det_pieces;
    logic [43:0] compare_det_pieces;

    assign best_det_pieces = {1'b0, best_0_q.det};
    assign compare_det_pieces = {1'b0, compare_det};

    function automatic logic [44:0] half_product(input logic [63:0] t, input int half, input logic [43:0] det, input int k);
        if (half == 1) begin
            return 45'($signed(t[63:32]) * $signed({1'b0, det[11 * k +: 11]}));
        end
        return $signed({1'b0, t[31:0]}) * $signed({1'b0, det[11 * k +: 11]});
    endfunction

    always_ff @(posedge datapath_clk) begin
        for (int half = 0; half < 2; half++) begin
            for (int k = 0; k < 4; k++) begin
                cross_left_q[4 * half + k] <= half_product(compare_t, half, best_det_pieces, k);
                cross_right_q[4 * half + k] <= half_product(best_0_q.t, half, compare_det_pieces, k);
            end
        end
    end

    // candidate in the decision stage
    record_t decision_q;
    side_t   decision_side_q;
    side_t   side_candidate_q;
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
        decision_q.t <= candidate_t;
        decision_q.det <= candidate_det;
        decision_side_q.back <= candidate_back;
        decision_side_q.v <= candidate_v;
        decision_side_q.w <= candidate_w;
        decision_side_q.det_msb <= candidate_det_msb;
        decision_side_q.t_msb <= t_msb;
        decision_hit_q <= candidate_inside && in_range;
        decision_tag_q <= candidate_tag;
    end

    assign merge_load = merge_load_q;

    // Left side wins when D = T_l*det_r - T_r*det_l < 0, or D == 0 and its index is
    // lower. With the index compare as a borrow this is the sign of 2D - (l < r),
    // which needs no zero test after the sum.
    logic [7:0]          left_index;
    logic                left_index_lower;
    logic signed [110:0] cross_difference;
    logic                left_wins_compare;

    assign left_index = merge_decide_q ? result_left_q.index : decision_q.index;
    assign left_index_lower = left_index < best_1_q.index;

    always_comb begin
        cross_difference = {111{left_index_lower}};
        for (int half = 0; half < 2; half++) begin
            for (int k = 0; k < 4; k++) begin
                cross_difference = cross_difference + ({{65{cross_left_q[4 * half + k][44]}}, cross_left_q[4 * half + k], 1'b0} << (32 * half + 11 * k));
                cross_difference = cross_difference - ({{65{cross_right_q[4 * half + k][44]}}, cross_right_q[4 * half + k], 1'b0} << (32 * half + 11 * k));
            end
        end
    end

    assign left_wins_compare = cross_difference[110];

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

    // second ring, side 0 holds the link fields of what best 0 held a cycle ago
    logic candidate_won_q;

    always_ff @(posedge datapath_clk) begin
        candidate_won_q <= candidate_wins;
        side_candidate_q <= decision_side_q;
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
        result_left_q <= best_0_q;
    end

    always_ff @(posedge left_side_clk) begin
        result_left_side_q <= side_0_q;
    end

    always_ff @(posedge right_clk) begin
        result_right_q <= best_1_q;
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

    record_t result;
    side_t   result_side;

    assign result = result_right_wins_q ? result_right_q : result_left_q;
    assign result_side = result_right_wins_q ? result_right_side_q : result_left_side_q;
    assign result_hit = result_right_wins_q ? result_right_valid_q : result_left_valid_q;
    assign result_back = result_side.back;
    assign result_index = result.index;
    assign result_t = result.t;
    assign result_det = result.det;
    assign result_v = result_side.v;
    assign result_w = result_side.w;
    assign result_det_msb = result_side.det_msb;
    assign result_t_msb = result_side.t_msb;

endmodule
