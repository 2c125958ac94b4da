// Four-word displacement buffer with two scalar read ports
//
// Words arrive in order, words 0 to 6 of the walking pair and then those of the
// next pair, and go to the slots in turn. The buffer counts the words it holds
// for each of the two pairs and remembers the slot of each pair's word 0, so the
// walk finds word w of its pair in slot base + w. A word of the next pair that
// arrives in this cycle is reported apart (next_arriving), since it comes late.
module tile_displacement_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         write,
    input  logic [252:0] data,
    input  logic         start,

    output logic [2:0]   walk_words,
    output logic [1:0]   walk_base,
    output logic [2:0]   next_words,
    output logic         next_arriving,
    output logic [1:0]   next_base,

    input  logic [1:0]   even_slot,
    input  logic [4:0]   even_position,
    output logic [10:0]  even_scalar,
    input  logic [1:0]   odd_slot,
    input  logic [4:0]   odd_position,
    output logic [10:0]  odd_scalar
);

    logic [1:0] write_slot_q;
    logic [2:0] walk_words_q;
    logic [1:0] walk_base_q;
    logic [2:0] next_words_q;
    logic [1:0] next_base_q;

    // A word belongs to the walking pair until that pair has all seven.
    logic       write_next;
    logic [2:0] next_words_total;

    assign write_next = write && (walk_words_q == 3'd7);
    assign next_words_total = next_words_q + {2'd0, write_next};
    assign next_words = next_words_q;
    assign next_arriving = write_next;
    assign next_base = (next_words_q == 3'd0) ? write_slot_q : next_base_q;
    assign walk_words = walk_words_q;
    assign walk_base = walk_base_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot_q <= 2'd0;
            walk_words_q <= 3'd7;
            walk_base_q <= 2'd0;
            next_words_q <= 3'd0;
            next_base_q <= 2'd0;
        end else begin
            if (write) begin
                write_slot_q <= write_slot_q + 2'd1;
            end
            if (write && !write_next) begin
                walk_words_q <= walk_words_q + 3'd1;
            end
            if (write_next) begin
                next_words_q <= next_words_total;
                next_base_q <= next_base;
            end
            if (start) begin
                walk_words_q <= next_words_total;
                walk_base_q <= next_base;
                next_words_q <= 3'd0;
            end
        end
    end

    // slots
    logic [252:0] slot_word [4];

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic         slot_clk;
        logic [252:0] slot_q;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (write && (write_slot_q == 2'(s))),
            .scan_en (scan_en),
            .rst_n   (rst_n),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_q <= data;
        end

        assign slot_word[s] = slot_q;
    end

    // read ports
    logic [252:0] even_word;
    logic [252:0] odd_word;

    assign even_word = slot_word[even_slot];
    assign odd_word = slot_word[odd_slot];
    assign even_scalar = even_word[11 * even_position +: 11];
    assign odd_scalar = odd_word[11 * odd_position +: 11];

endmodule
