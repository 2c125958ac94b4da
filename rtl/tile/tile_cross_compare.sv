// Exact compare of two depths T/det as the sign of 2(T_l*det_r - T_r*det_l) - (l < r)
//
// Both products use radix-4 Booth digits of a det (22 digits each) and add into
// one carry-save array, so no product needs a carry-propagate adder of its own.
// The first stage selects the 44 digit rows and compresses them by five levels of
// 3:2 counters into seven rows, which are registered where they have bits. The
// second stage adds those rows with the constant of the sign offsets and takes
// the sign. The right det's digits take T_l and the left det's digits, negated,
// take T_r. Both stages lie in the closest-hit loop. The right operand is
// normalised (det > 0). The left one may be a back face in its raw orientation,
// with T and det of the wrong sign: then T_l comes complemented, with det_r as
// the extra row that completes its negation, and the left det's digits keep
// their sign. The left operand comes ready from a register, its det as Booth
// digits (one, two, negative) with the negation already applied.
module tile_cross_compare (
    input  logic        clk,
    input  logic [63:0] left_t,
    input  logic [21:0][2:0] left_digits,
    input  logic        left_negate,
    input  logic [63:0] right_t,
    input  logic [42:0] right_det,
    input  logic        left_index_lower,
    output logic        left_wins
);

    localparam int WIDTH = 112;
    localparam int DIGITS = 22;
    localparam int ROWS = 2 * DIGITS + 2;
    localparam int LEVELS = 5;
    localparam int KEPT = 7;

    // Bit spans of the rows. Row 0 holds the negation bits, row 1 the extra row,
    // rows 2i+2 and 2i+3 the digit rows of the two products at weight 2^(2i+1).
    typedef int spans_t [ROWS];

    function automatic spans_t row_spans(input bit high);
        spans_t spans;
        spans[0] = high ? 2 * DIGITS : 1;
        spans[1] = high ? 43 : 1;
        for (int i = 0; i < DIGITS; i++) begin
            spans[2 * i + 2] = high ? 2 * i + 65 : 2 * i + 1;
            spans[2 * i + 3] = high ? 2 * i + 65 : 2 * i + 1;
        end
        return spans;
    endfunction

    localparam spans_t ROW_LO = row_spans(1'b0);
    localparam spans_t ROW_HI = row_spans(1'b1);

    // Each digit row is offset by 2^64 to make it unsigned. The constant takes
    // the offsets back and subtracts 1, so that the index bit can sit at bit 0.
    function automatic logic [WIDTH-1:0] offset_constant();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total + (WIDTH'(2) << (64 + 2 * i + 1));
        end
        return ~total;
    endfunction

    localparam logic [WIDTH-1:0] OFFSET = offset_constant();

    // Booth digits of the right det
    logic [DIGITS-1:0] right_one;
    logic [DIGITS-1:0] right_two;
    logic [DIGITS-1:0] right_negative;
    logic [DIGITS-1:0] left_one;
    logic [DIGITS-1:0] left_two;
    logic [DIGITS-1:0] left_negative;
    logic [44:0]       right_bits;

    assign right_bits = {1'b0, right_det, 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        assign right_one[i] = right_bits[2 * i + 1] ^ right_bits[2 * i];
        assign right_two[i] = (right_bits[2 * i + 2] & ~right_bits[2 * i + 1] & ~right_bits[2 * i])
                            | (~right_bits[2 * i + 2] & right_bits[2 * i + 1] & right_bits[2 * i]);
        assign right_negative[i] = right_bits[2 * i + 2] & ~(right_bits[2 * i + 1] & right_bits[2 * i]);
        assign left_one[i] = left_digits[i][0];
        assign left_two[i] = left_digits[i][1];
        assign left_negative[i] = left_digits[i][2];
    end

    // digit row, d*M - negative as 65 bits, offset to unsigned
    function automatic logic [64:0] digit_row(input logic [63:0] m, input logic one, input logic two, input logic negative);
        logic [64:0] magnitude;
        logic [64:0] value;
        magnitude = ({65{one}} & {m[63], m}) | ({65{two}} & {m, 1'b0});
        value = magnitude ^ {65{negative}};
        return {~value[64], value[63:0]};
    endfunction

    // level 0, the negation bits of both products added pairwise into one row
    logic [ROWS-1:0][WIDTH-1:0] digit_rows;

    always_comb begin
        digit_rows[0] = '0;
        digit_rows[1] = WIDTH'({43{left_negate}} & right_det) << 1;
        for (int i = 0; i < DIGITS; i++) begin
            digit_rows[0][2 * i + 1] = right_negative[i] ^ left_negative[i];
            digit_rows[0][2 * i + 2] = right_negative[i] & left_negative[i];
            digit_rows[2 * i + 2] = WIDTH'(digit_row(left_t, right_one[i], right_two[i], right_negative[i])) << (2 * i + 1);
            digit_rows[2 * i + 3] = WIDTH'(digit_row(right_t, left_one[i], left_two[i], left_negative[i])) << (2 * i + 1);
        end
    end

    // carry-save rows of the first stage
    logic [KEPT-1:0][WIDTH-1:0] cross_rows;

    tile_carry_save #(
        .ROWS    (ROWS),
        .WIDTH   (WIDTH),
        .LEVELS  (LEVELS),
        .OUTPUTS (KEPT),
        .LO      (ROW_LO),
        .HI      (ROW_HI)
    ) u_rows (
        .clk    (clk),
        .rows   (digit_rows),
        .rows_q (cross_rows)
    );

    // sign of the sum
    logic [WIDTH-1:0] total;

    always_comb begin
        total = OFFSET + {{(WIDTH - 1){1'b0}}, ~left_index_lower};
        for (int r = 0; r < KEPT; r++) begin
            total = total + cross_rows[r];
        end
    end

    assign left_wins = total[WIDTH-1];

endmodule
