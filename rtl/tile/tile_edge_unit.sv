// Edge function e = Px*Qy - Py*Qx of one triangle edge, and its tie-rule direction
//
// The edge runs from Q to P. Both products take radix-4 Booth digits of Q's
// coordinates, those of Qx negated, and their 22 digit rows are compressed into
// carry-save rows in the first stage. The second stage adds those rows. For
// e == 0 the tie rule accepts the edge when (P - Q) points up, or right when
// horizontal. For a back face the direction is reversed, so both answers are
// registered and the depth unit picks one.
module tile_edge_unit (
    input  logic        clk,
    input  logic [20:0] p_x,
    input  logic [20:0] p_y,
    input  logic [20:0] q_x,
    input  logic [20:0] q_y,

    output logic [41:0] edge_q,
    output logic        tie_forward_q,
    output logic        tie_reverse_q
);

    localparam int WIDTH = 42;
    localparam int DIGITS = 11;
    localparam int ROWS = 2 * DIGITS + 1;
    localparam int KEPT = 6;

    // Booth digits of Qy, and of Qx negated
    logic [DIGITS-1:0] y_one;
    logic [DIGITS-1:0] y_two;
    logic [DIGITS-1:0] y_negative;
    logic [DIGITS-1:0] x_one;
    logic [DIGITS-1:0] x_two;
    logic [DIGITS-1:0] x_negative;
    logic [22:0]       y_bits;
    logic [22:0]       x_bits;

    assign y_bits = {q_y[20], q_y, 1'b0};
    assign x_bits = {q_x[20], q_x, 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        assign y_one[i] = y_bits[2 * i + 1] ^ y_bits[2 * i];
        assign y_two[i] = (y_bits[2 * i + 2] & ~y_bits[2 * i + 1] & ~y_bits[2 * i])
                        | (~y_bits[2 * i + 2] & y_bits[2 * i + 1] & y_bits[2 * i]);
        assign y_negative[i] = y_bits[2 * i + 2] & ~(y_bits[2 * i + 1] & y_bits[2 * i]);
        assign x_one[i] = x_bits[2 * i + 1] ^ x_bits[2 * i];
        assign x_two[i] = (x_bits[2 * i + 2] & ~x_bits[2 * i + 1] & ~x_bits[2 * i])
                        | (~x_bits[2 * i + 2] & x_bits[2 * i + 1] & x_bits[2 * i]);
        assign x_negative[i] = ~x_bits[2 * i + 2] & (x_bits[2 * i + 1] | x_bits[2 * i]);
    end

    // digit row, d*P - negative as 22 bits, offset by 2^21 to unsigned
    function automatic logic [21:0] digit_row(input logic [20:0] m, input logic one, input logic two, input logic negative);
        logic [21:0] magnitude;
        logic [21:0] value;
        magnitude = ({22{one}} & {m[20], m}) | ({22{two}} & {m, 1'b0});
        value = magnitude ^ {22{negative}};
        return {~value[21], value[20:0]};
    endfunction

    // Row 0 holds the negation bits of both products added pairwise, rows 2i+1
    // and 2i+2 the digit rows at weight 4^i.
    typedef int spans_t [ROWS];

    function automatic spans_t row_spans(input bit high);
        spans_t spans;
        spans[0] = high ? 2 * DIGITS - 1 : 0;
        for (int i = 0; i < DIGITS; i++) begin
            spans[2 * i + 1] = high ? 2 * i + 21 : 2 * i;
            spans[2 * i + 2] = high ? 2 * i + 21 : 2 * i;
        end
        return spans;
    endfunction

    // The constant takes back the offsets of the digit rows.
    function automatic logic [WIDTH-1:0] offset_constant();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total + (WIDTH'(2) << (21 + 2 * i));
        end
        return -total;
    endfunction

    localparam spans_t ROW_LO = row_spans(1'b0);
    localparam spans_t ROW_HI = row_spans(1'b1);
    localparam logic [WIDTH-1:0] OFFSET = offset_constant();

    logic [ROWS-1:0][WIDTH-1:0] digit_rows;

    always_comb begin
        digit_rows[0] = '0;
        for (int i = 0; i < DIGITS; i++) begin
            digit_rows[0][2 * i] = y_negative[i] ^ x_negative[i];
            digit_rows[0][2 * i + 1] = y_negative[i] & x_negative[i];
            digit_rows[2 * i + 1] = WIDTH'(digit_row(p_x, y_one[i], y_two[i], y_negative[i])) << (2 * i);
            digit_rows[2 * i + 2] = WIDTH'(digit_row(p_y, x_one[i], x_two[i], x_negative[i])) << (2 * i);
        end
    end

    // carry-save rows
    logic [KEPT-1:0][WIDTH-1:0] edge_rows;

    tile_carry_save #(
        .ROWS    (ROWS),
        .WIDTH   (WIDTH),
        .LEVELS  (4),
        .OUTPUTS (KEPT),
        .LO      (ROW_LO),
        .HI      (ROW_HI)
    ) u_rows (
        .clk    (clk),
        .rows   (digit_rows),
        .rows_q (edge_rows)
    );

    // tie rule
    logic tie_forward_early_q;
    logic tie_reverse_early_q;

    always_ff @(posedge clk) begin
        tie_forward_early_q <= ($signed(p_y) > $signed(q_y)) || (p_y == q_y && $signed(p_x) > $signed(q_x));
        tie_reverse_early_q <= ($signed(p_y) < $signed(q_y)) || (p_y == q_y && $signed(p_x) < $signed(q_x));
    end

    // edge function
    logic [WIDTH-1:0] edge_sum;

    always_comb begin
        edge_sum = OFFSET;
        for (int r = 0; r < KEPT; r++) begin
            edge_sum = edge_sum + edge_rows[r];
        end
    end

    always_ff @(posedge clk) begin
        edge_q <= edge_sum;
        tie_forward_q <= tie_forward_early_q;
        tie_reverse_q <= tie_reverse_early_q;
    end

endmodule
