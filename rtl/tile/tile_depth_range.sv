// Determinant, tie rule, depth T and the rows of the range test
//
// We work with the raw edge functions, so nothing here waits for the sign of
// det. In the first stage det = U + V + W is summed, and T = U*Az + V*Bz + W*Cz
// is formed from Booth digits of the z values in carry-save rows. The second
// stage adds the rows into T, applies the tie rule with the back-face flag, and
// compresses the range differences 16T - tminq*det and 16T - tmaxq*det into
// carry-save rows. T, det and both differences are those of the raw orientation,
// and a back face flips every compare on them: the range test in the next stage
// takes the flag, as does the closest-hit unit, which also normalises T for its
// partial bests. tminq and tmaxq are taken into this unit's own register as
// Booth digits when the first triangle of a pair arrives, so the walk constants
// can already hold the next pair.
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

    // edge units, two cycles after the triangle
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
    output logic        candidate_in_range,
    output logic [63:0] compare_t_q,
    output logic [21:0][2:0] compare_digit_q,
    output logic        compare_back_q
);

    localparam int DEPTH_WIDTH = 68;
    localparam int DEPTH_DIGITS = 11;
    localparam int DEPTH_ROWS = 3 * DEPTH_DIGITS + 1;
    localparam int RANGE_WIDTH = 72;
    localparam int RANGE_DIGITS = 13;
    localparam int RANGE_ROWS = RANGE_DIGITS + 5;
    localparam int DEPTH_KEPT = 4;
    localparam int RANGE_KEPT = 3;

    typedef int depth_spans_t [DEPTH_ROWS];
    typedef int range_spans_t [RANGE_ROWS];

    // radix-4 Booth digit of bits (2i+1, 2i, 2i-1): one, two, negative
    function automatic logic [2:0] booth(input logic [2:0] bits);
        logic one;
        logic two;
        logic negative;
        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        negative = bits[2] & ~(bits[1] & bits[0]);
        return {negative, two, one};
    endfunction

    // triangle information along the stages
    logic [2:0]  valid_q;
    logic [7:0]  index_q [3];
    logic [2:0]  tag_q;
    logic [2:0]  last_q;
    logic [20:0] vertex_z_q [3];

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
        vertex_z_q[0] <= vertex_a_z;
        vertex_z_q[1] <= vertex_b_z;
        vertex_z_q[2] <= vertex_c_z;
        candidate_index_q <= index_q[2];
        candidate_tag_q <= tag_q[2];
        candidate_last_q <= last_q[2];
    end

    // Booth digits of Az, Bz and Cz, registered next to the edge functions
    logic [2:0]  z_digit_q [3][DEPTH_DIGITS];
    logic [22:0] z_bits [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            z_bits[k] = {vertex_z_q[k][20], vertex_z_q[k], 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            for (int i = 0; i < DEPTH_DIGITS; i++) begin
                z_digit_q[k][i] <= booth(z_bits[k][2 * i +: 3]);
            end
        end
    end

    // determinant, edge signs and tie directions
    logic [43:0] determinant;
    logic [43:0] determinant_q;
    logic [3:0]  back_q;
    logic [2:0]  edge_negative_q;
    logic [2:0]  edge_zero_q;
    logic [2:0]  tie_forward_q;
    logic [2:0]  tie_reverse_q;
    logic [41:0] depth_edge_v_q;
    logic [41:0] depth_edge_w_q;

    // The back-face flag drives wide selects in the next stage, so it has four
    // copies of the sign of det.
    assign determinant = {{2{edge_u[41]}}, edge_u} + {{2{edge_v[41]}}, edge_v} + {{2{edge_w[41]}}, edge_w};

    always_ff @(posedge clk) begin
        determinant_q <= determinant;
        back_q <= {4{determinant[43]}};
        edge_negative_q <= {edge_w[41], edge_v[41], edge_u[41]};
        edge_zero_q <= {edge_w == 42'd0, edge_v == 42'd0, edge_u == 42'd0};
        tie_forward_q <= tie_forward;
        tie_reverse_q <= tie_reverse;
        depth_edge_v_q <= edge_v;
        depth_edge_w_q <= edge_w;
    end

    // Depth rows. Row 0 holds the negation bits of the three products added up,
    // rows 3i+1 to 3i+3 the digit rows of U*Az, V*Bz and W*Cz at weight 4^i, each
    // d*E - negative as 43 bits offset by 2^42 to unsigned. The rows are wide
    // enough that no carry is lost, so 16 times their sum is exact for the range.
    function automatic logic [42:0] depth_row(input logic [41:0] m, input logic [2:0] digit);
        logic [42:0] magnitude;
        logic [42:0] value;
        magnitude = ({43{digit[0]}} & {m[41], m}) | ({43{digit[1]}} & {m, 1'b0});
        value = magnitude ^ {43{digit[2]}};
        return {~value[42], value[41:0]};
    endfunction

    function automatic depth_spans_t depth_spans(input bit high);
        depth_spans_t spans;
        spans[0] = high ? 2 * DEPTH_DIGITS - 1 : 0;
        for (int i = 0; i < DEPTH_DIGITS; i++) begin
            for (int k = 1; k <= 3; k++) begin
                spans[3 * i + k] = high ? 2 * i + 42 : 2 * i;
            end
        end
        return spans;
    endfunction

    function automatic logic [DEPTH_WIDTH-1:0] depth_offset();
        logic [DEPTH_WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DEPTH_DIGITS; i++) begin
            total = total + (DEPTH_WIDTH'(3) << (42 + 2 * i));
        end
        return total;
    endfunction

    localparam depth_spans_t DEPTH_LO = depth_spans(1'b0);
    localparam depth_spans_t DEPTH_HI = depth_spans(1'b1);
    localparam logic [DEPTH_WIDTH-1:0] DEPTH_OFFSET = depth_offset();

    logic [DEPTH_ROWS-1:0][DEPTH_WIDTH-1:0] depth_digit_rows;

    always_comb begin
        depth_digit_rows[0] = '0;
        for (int i = 0; i < DEPTH_DIGITS; i++) begin
            depth_digit_rows[0][2 * i] = z_digit_q[0][i][2] ^ z_digit_q[1][i][2] ^ z_digit_q[2][i][2];
            depth_digit_rows[0][2 * i + 1] = (z_digit_q[0][i][2] & z_digit_q[1][i][2])
                                           | (z_digit_q[0][i][2] & z_digit_q[2][i][2])
                                           | (z_digit_q[1][i][2] & z_digit_q[2][i][2]);
            depth_digit_rows[3 * i + 1] = DEPTH_WIDTH'(depth_row(edge_u, z_digit_q[0][i])) << (2 * i);
            depth_digit_rows[3 * i + 2] = DEPTH_WIDTH'(depth_row(edge_v, z_digit_q[1][i])) << (2 * i);
            depth_digit_rows[3 * i + 3] = DEPTH_WIDTH'(depth_row(edge_w, z_digit_q[2][i])) << (2 * i);
        end
    end

    logic [DEPTH_KEPT-1:0][DEPTH_WIDTH-1:0] depth_rows;

    tile_carry_save #(
        .ROWS    (DEPTH_ROWS),
        .WIDTH   (DEPTH_WIDTH),
        .LEVELS  (6),
        .OUTPUTS (DEPTH_KEPT),
        .LO      (DEPTH_LO),
        .HI      (DEPTH_HI)
    ) u_depth_rows (
        .clk    (clk),
        .rows   (depth_digit_rows),
        .rows_q (depth_rows)
    );

    // normalisation and tie rule
    logic       back;
    logic [2:0] edge_positive;
    logic [2:0] accept;
    logic [42:0] determinant_normal;

    assign back = back_q[0];
    assign edge_positive = ~edge_negative_q & ~edge_zero_q;
    assign accept = back ? (edge_negative_q | (edge_zero_q & tie_reverse_q))
                         : (edge_positive | (edge_zero_q & tie_forward_q));
    assign determinant_normal = 43'((determinant_q ^ {44{back}}) + {43'd0, back});

    // depth sum
    logic [63:0] depth;

    always_comb begin
        depth = 64'(-DEPTH_OFFSET);
        for (int r = 0; r < DEPTH_KEPT; r++) begin
            depth = depth + depth_rows[r][63:0];
        end
    end

    // leading one of det
    logic [5:0] det_msb;

    always_comb begin
        det_msb = 6'd0;
        for (int b = 0; b < 43; b++) begin
            if (determinant_normal[b]) begin
                det_msb = 6'(b);
            end
        end
    end

    always_ff @(posedge clk) begin
        candidate_inside_q <= (&accept) && (determinant_q != 44'd0);
        candidate_back_q <= back;
        candidate_t_q <= depth;
        candidate_det_q <= determinant_normal;
        candidate_v_q <= 42'((depth_edge_v_q ^ {42{back_q[1]}}) + {41'd0, back_q[1]});
        candidate_w_q <= 42'((depth_edge_w_q ^ {42{back_q[2]}}) + {41'd0, back_q[2]});
        candidate_det_msb_q <= det_msb;
    end

    // Operands of the compare, a raw candidate with the back-face flag or a
    // normalised partial best. T comes complemented for a back face, and det as
    // Booth digits negated unless it is a back face, as the compare takes them.
    logic [44:0]       compare_det_bits;
    logic              compare_negate;
    logic [21:0][2:0]  compare_digit;

    assign compare_det_bits = merge_load ? {1'b0, best_det, 1'b0} : {determinant_q, 1'b0};
    assign compare_negate = !merge_load && back_q[3];

    always_comb begin
        for (int i = 0; i < 22; i++) begin
            compare_digit[i] = booth(compare_det_bits[2 * i +: 3]);
            if (!compare_negate) begin
                compare_digit[i] = negated(compare_digit[i]);
            end
        end
    end

    always_ff @(posedge clk) begin
        compare_digit_q <= compare_digit;
        if (merge_load) begin
            compare_t_q <= best_t;
            compare_back_q <= 1'b0;
        end else begin
            compare_t_q <= depth ^ {64{back_q[3]}};
            compare_back_q <= back;
        end
    end

    // pair range as negated Booth digits, taken when the first triangle of a pair
    // enters the depth stage
    logic       range_tag_q;
    logic [2:0] tmin_digit_q [RANGE_DIGITS];
    logic [2:0] tmax_digit_q [RANGE_DIGITS];

    function automatic logic [2:0] negated(input logic [2:0] digit);
        return {(digit[1] | digit[0]) & ~digit[2], digit[1:0]};
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            range_tag_q <= 1'b0;
        end else if (valid_q[1] && tag_q[1] != range_tag_q) begin
            range_tag_q <= tag_q[1];
        end
    end

    logic [26:0] tmin_bits;
    logic [26:0] tmax_bits;

    assign tmin_bits = {walk_tmin, 1'b0};
    assign tmax_bits = {walk_tmax, 1'b0};

    always_ff @(posedge clk) begin
        if (valid_q[1] && tag_q[1] != range_tag_q) begin
            for (int i = 0; i < RANGE_DIGITS; i++) begin
                tmin_digit_q[i] <= negated(booth(tmin_bits[2 * i +: 3]));
                tmax_digit_q[i] <= negated(booth(tmax_bits[2 * i +: 3]));
            end
        end
    end

    // Range rows of 16T - t*det. Row 0 holds the negation bits, rows 1 to 13 the
    // digit rows of -t*det at weight 4^i, each offset by 2^44, and rows 14 to 17
    // the depth rows times 16.
    function automatic logic [44:0] range_row(input logic [43:0] m, input logic [2:0] digit);
        logic [44:0] magnitude;
        logic [44:0] value;
        magnitude = ({45{digit[0]}} & {m[43], m}) | ({45{digit[1]}} & {m, 1'b0});
        value = magnitude ^ {45{digit[2]}};
        return {~value[44], value[43:0]};
    endfunction

    function automatic range_spans_t range_spans(input bit high);
        range_spans_t spans;
        spans[0] = high ? 2 * RANGE_DIGITS - 2 : 0;
        for (int i = 0; i < RANGE_DIGITS; i++) begin
            spans[i + 1] = high ? 2 * i + 44 : 2 * i;
        end
        for (int k = RANGE_DIGITS + 1; k < RANGE_ROWS; k++) begin
            spans[k] = high ? RANGE_WIDTH - 1 : 4;
        end
        return spans;
    endfunction

    localparam range_spans_t RANGE_LO = range_spans(1'b0);
    localparam range_spans_t RANGE_HI = range_spans(1'b1);

    logic [RANGE_ROWS-1:0][RANGE_WIDTH-1:0] range_low_digit_rows;
    logic [RANGE_ROWS-1:0][RANGE_WIDTH-1:0] range_high_digit_rows;

    always_comb begin
        range_low_digit_rows[0] = '0;
        range_high_digit_rows[0] = '0;
        for (int i = 0; i < RANGE_DIGITS; i++) begin
            range_low_digit_rows[0][2 * i] = tmin_digit_q[i][2];
            range_high_digit_rows[0][2 * i] = tmax_digit_q[i][2];
            range_low_digit_rows[i + 1] = RANGE_WIDTH'(range_row(determinant_q, tmin_digit_q[i])) << (2 * i);
            range_high_digit_rows[i + 1] = RANGE_WIDTH'(range_row(determinant_q, tmax_digit_q[i])) << (2 * i);
        end
        for (int k = 0; k < 4; k++) begin
            range_low_digit_rows[RANGE_DIGITS + 1 + k] = {depth_rows[k], 4'd0};
            range_high_digit_rows[RANGE_DIGITS + 1 + k] = {depth_rows[k], 4'd0};
        end
    end

    logic [RANGE_KEPT-1:0][RANGE_WIDTH-1:0] range_low_rows;
    logic [RANGE_KEPT-1:0][RANGE_WIDTH-1:0] range_high_rows;

    tile_carry_save #(
        .ROWS    (RANGE_ROWS),
        .WIDTH   (RANGE_WIDTH),
        .LEVELS  (5),
        .OUTPUTS (RANGE_KEPT),
        .LO      (RANGE_LO),
        .HI      (RANGE_HI)
    ) u_range_low_rows (
        .clk    (clk),
        .rows   (range_low_digit_rows),
        .rows_q (range_low_rows)
    );

    tile_carry_save #(
        .ROWS    (RANGE_ROWS),
        .WIDTH   (RANGE_WIDTH),
        .LEVELS  (5),
        .OUTPUTS (RANGE_KEPT),
        .LO      (RANGE_LO),
        .HI      (RANGE_HI)
    ) u_range_high_rows (
        .clk    (clk),
        .rows   (range_high_digit_rows),
        .rows_q (range_high_rows)
    );

    // Range test in the next stage. The sums are D = 16T - t*det of the raw
    // orientation, and for a back face both sides of each test change sign, so
    // tminq*det <= 16T holds for D >= 0, or D <= 0 on a back face, and
    // 16T <= tmaxq*det for D <= 0, or D >= 0 on a back face. D <= 0 is taken as
    // the sign of D - 1.
    function automatic logic [RANGE_WIDTH-1:0] range_offset();
        logic [RANGE_WIDTH-1:0] total;
        total = RANGE_WIDTH'(DEPTH_OFFSET) << 4;
        for (int i = 0; i < RANGE_DIGITS; i++) begin
            total = total + (RANGE_WIDTH'(1) << (44 + 2 * i));
        end
        return -total;
    endfunction

    localparam logic [RANGE_WIDTH-1:0] RANGE_OFFSET = range_offset();

    logic [RANGE_WIDTH-1:0] range_low_sum;
    logic [RANGE_WIDTH-1:0] range_high_sum;

    always_comb begin
        range_low_sum = RANGE_OFFSET - {{(RANGE_WIDTH - 1){1'b0}}, candidate_back_q};
        range_high_sum = RANGE_OFFSET - {{(RANGE_WIDTH - 1){1'b0}}, ~candidate_back_q};
        for (int r = 0; r < RANGE_KEPT; r++) begin
            range_low_sum = range_low_sum + range_low_rows[r];
            range_high_sum = range_high_sum + range_high_rows[r];
        end
    end

    assign candidate_in_range = (range_low_sum[RANGE_WIDTH-1] ^ ~candidate_back_q)
                              && (range_high_sum[RANGE_WIDTH-1] ^ candidate_back_q);

endmodule
