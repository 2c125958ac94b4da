// Carry-save reduction of ROWS rows by LEVELS levels of 3:2 counters, registered
//
// Rows are taken in threes in their order, so rows of nearby weight should be
// neighbours. Only the bits inside each row's span can be non-zero, and the
// registers keep only those bits of the OUTPUTS rows that are left after the
// last level. OUTPUTS must be that count, which the instance states.
module tile_carry_save #(
    parameter int ROWS = 3,
    parameter int WIDTH = 8,
    parameter int LEVELS = 1,
    parameter int OUTPUTS = 2,
    parameter int LO [ROWS] = '{default: 0},
    parameter int HI [ROWS] = '{default: 0}
) (
    input  logic                        clk,
    input  logic [ROWS-1:0][WIDTH-1:0]  rows,
    output logic [OUTPUTS-1:0][WIDTH-1:0] rows_q
);

    // rows left after a number of levels
    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    // bit span of a row after a number of levels
    function automatic int span(input int level, input int row, input bit high);
        int lo [ROWS];
        int hi [ROWS];
        int next_lo [ROWS];
        int next_hi [ROWS];
        int count;
        int covered;
        int first_one;
        int last_one;
        int first_two;
        int last_two;
        for (int r = 0; r < ROWS; r++) begin
            lo[r] = LO[r];
            hi[r] = HI[r];
        end
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            for (int g = 0; g < count / 3; g++) begin
                first_one = -1;
                last_one = -1;
                first_two = -1;
                last_two = -1;
                for (int c = 0; c < WIDTH; c++) begin
                    covered = 0;
                    for (int k = 0; k < 3; k++) begin
                        if (c >= lo[3 * g + k] && c <= hi[3 * g + k]) begin
                            covered++;
                        end
                    end
                    if (covered >= 1) begin
                        if (first_one < 0) begin
                            first_one = c;
                        end
                        last_one = c;
                    end
                    if (covered >= 2) begin
                        if (first_two < 0) begin
                            first_two = c;
                        end
                        last_two = c;
                    end
                end
                next_lo[2 * g] = first_one;
                next_hi[2 * g] = last_one;
                next_lo[2 * g + 1] = first_two + 1;
                next_hi[2 * g + 1] = (last_two + 1 < WIDTH) ? last_two + 1 : WIDTH - 1;
            end
            for (int k = 0; k < count % 3; k++) begin
                next_lo[2 * (count / 3) + k] = lo[3 * (count / 3) + k];
                next_hi[2 * (count / 3) + k] = hi[3 * (count / 3) + k];
            end
            count = 2 * (count / 3) + count % 3;
            for (int r = 0; r < count; r++) begin
                lo[r] = next_lo[r];
                hi[r] = next_hi[r];
            end
        end
        for (int r = 0; r < count; r++) begin
            if (r == row) begin
                return high ? hi[r] : lo[r];
            end
        end
        return 0;
    endfunction

    // 3:2 levels
    for (genvar l = 1; l <= LEVELS; l++) begin : g_level
        localparam int IN = rows_at(l - 1);
        localparam int OUT = rows_at(l);
        localparam int GROUPS = IN / 3;

        // The last level is registered only where its rows have bits.
        logic [IN-1:0][WIDTH-1:0]  source;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [OUT-1:0][WIDTH-1:0] level_rows;
        /* verilator lint_on UNUSEDSIGNAL */

        if (l == 1) begin : g_from_input
            assign source = rows[IN-1:0];
        end else begin : g_from_level
            assign source = g_level[l - 1].level_rows;
        end

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = source[3 * g];
            assign b = source[3 * g + 1];
            assign c = source[3 * g + 2];
            assign level_rows[2 * g] = a ^ b ^ c;
            assign level_rows[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar k = 0; k < IN % 3; k++) begin : g_pass
            assign level_rows[2 * GROUPS + k] = source[3 * GROUPS + k];
        end
    end

    // registers, only where a row has bits
    for (genvar r = 0; r < OUTPUTS; r++) begin : g_row
        localparam int ROW_LO = span(LEVELS, r, 1'b0);
        localparam int ROW_HI = span(LEVELS, r, 1'b1);

        logic [ROW_HI:ROW_LO] sum_q;

        always_ff @(posedge clk) begin
            sum_q <= g_level[LEVELS].level_rows[r][ROW_HI:ROW_LO];
        end

        assign rows_q[r] = WIDTH'(sum_q) << ROW_LO;
    end

endmodule
