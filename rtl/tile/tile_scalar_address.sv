// Displacement buffer address of the scalar of micro-vertex (i, j)
module tile_scalar_address (
    input  logic [4:0] i,
    input  logic [4:0] j,
    input  logic [1:0] base,
    output logic [1:0] slot,
    output logic [4:0] position
);

    // scalar number of the first vertex of row j, 17j - j(j-1)/2
    logic [7:0] row_start;

    always_comb begin
        case (j)
            5'd0: row_start = 8'd0;
            5'd1: row_start = 8'd17;
            5'd2: row_start = 8'd33;
            5'd3: row_start = 8'd48;
            5'd4: row_start = 8'd62;
            5'd5: row_start = 8'd75;
            5'd6: row_start = 8'd87;
            5'd7: row_start = 8'd98;
            5'd8: row_start = 8'd108;
            5'd9: row_start = 8'd117;
            5'd10: row_start = 8'd125;
            5'd11: row_start = 8'd132;
            5'd12: row_start = 8'd138;
            5'd13: row_start = 8'd143;
            5'd14: row_start = 8'd147;
            5'd15: row_start = 8'd150;
            default: row_start = 8'd152;
        endcase
    end

    // 23 scalars a word
    logic [7:0] number;
    logic [2:0] word;
    logic [7:0] word_start;

    assign number = row_start + {3'd0, i};

    always_comb begin
        if (number >= 8'd138) begin
            word = 3'd6;
        end else if (number >= 8'd115) begin
            word = 3'd5;
        end else if (number >= 8'd92) begin
            word = 3'd4;
        end else if (number >= 8'd69) begin
            word = 3'd3;
        end else if (number >= 8'd46) begin
            word = 3'd2;
        end else if (number >= 8'd23) begin
            word = 3'd1;
        end else begin
            word = 3'd0;
        end
    end

    assign word_start = {5'd0, word} * 8'd23;
    assign position = 5'(number - word_start);
    assign slot = base + word[1:0];

endmodule
