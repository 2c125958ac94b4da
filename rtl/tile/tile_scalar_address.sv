// Displacement buffer address of the scalar of micro-vertex (i, j)
//
// A table gives the word and position of the first scalar of row j, 17j - j(j-1)/2,
// and i is added to the position with one wrap into the next word.
module tile_scalar_address (
    input  logic [4:0] i,
    input  logic [4:0] j,
    input  logic [1:0] base,
    output logic [1:0] slot,
    output logic [4:0] position
);

    // word and position of the first scalar of row j, 23 scalars a word, the word
    // counted modulo the four buffer slots
    logic [6:0] row;

    always_comb begin
        case (j)
            5'd0: row = {2'd0, 5'd0};
            5'd1: row = {2'd0, 5'd17};
            5'd2: row = {2'd1, 5'd10};
            5'd3: row = {2'd2, 5'd2};
            5'd4: row = {2'd2, 5'd16};
            5'd5: row = {2'd3, 5'd6};
            5'd6: row = {2'd3, 5'd18};
            5'd7: row = {2'd0, 5'd6};
            5'd8: row = {2'd0, 5'd16};
            5'd9: row = {2'd1, 5'd2};
            5'd10: row = {2'd1, 5'd10};
            5'd11: row = {2'd1, 5'd17};
            5'd12: row = {2'd2, 5'd0};
            5'd13: row = {2'd2, 5'd5};
            5'd14: row = {2'd2, 5'd9};
            5'd15: row = {2'd2, 5'd12};
            default: row = {2'd2, 5'd14};
        endcase
    end

    logic [5:0] sum;
    logic       wrap;

    assign sum = {1'b0, row[4:0]} + {1'b0, i};
    assign wrap = sum >= 6'd23;
    assign position = wrap ? 5'(sum - 6'd23) : sum[4:0];
    assign slot = base + row[6:5] + {1'b0, wrap};

endmodule
