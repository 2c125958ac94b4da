// Two-beat result link
//
// The merged result arrives with its link fields already scaled (D28, T28, V18,
// W18 and the exponent difference n - m) and is packed into the link register,
// which drives link_data directly. Beat 0 goes out once the tile holds the link
// credit, beat 1 in the next cycle, and link_ack returns the credit.
module tile_result_sender (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        result_ready,
    output logic        result_taken,
    input  logic        result_hit,
    input  logic [7:0]  result_index,
    input  logic        result_back,
    input  logic        result_t_negative,
    input  logic        result_t_zero,
    input  logic [27:0] result_t28,
    input  logic [7:0]  result_exponent_difference,
    input  logic [27:0] result_d28,
    input  logic [17:0] result_v18,
    input  logic [17:0] result_w18,

    output logic        sender_free,
    output logic        link_valid,
    output logic [63:0] link_data,
    input  logic        link_ack
);

    // link beats, all zero for a miss
    logic [63:0] beat_0;
    logic [63:0] beat_1;

    always_comb begin
        beat_0 = 64'd0;
        beat_1 = 64'd0;
        if (result_hit) begin
            beat_0[0] = 1'b1;
            beat_0[1] = result_back;
            beat_0[9:2] = result_index;
            beat_0[10] = result_t_negative;
            beat_0[11] = result_t_zero;
            beat_0[39:12] = result_t28;
            beat_0[47:40] = result_exponent_difference;
            beat_1[27:0] = result_d28;
            beat_1[45:28] = result_v18;
            beat_1[63:46] = result_w18;
        end
    end

    // link register
    typedef enum logic [1:0] {
        LINK_IDLE,
        LINK_WAIT,
        LINK_BEAT_0,
        LINK_BEAT_1
    } link_state_t;

    link_state_t state_q;
    logic        credit_q;
    logic        link_valid_q;
    logic [63:0] link_data_q;
    logic [63:0] beat_1_q;

    assign sender_free = (state_q == LINK_IDLE) || (state_q == LINK_BEAT_1);
    assign result_taken = result_ready && sender_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= LINK_IDLE;
            credit_q <= 1'b1;
            link_valid_q <= 1'b0;
        end else begin
            case (state_q)
                LINK_WAIT: begin
                    if (credit_q) begin
                        state_q <= LINK_BEAT_0;
                        link_valid_q <= 1'b1;
                        credit_q <= 1'b0;
                    end
                end
                LINK_BEAT_0: state_q <= LINK_BEAT_1;
                default: begin
                    state_q <= LINK_IDLE;
                    link_valid_q <= 1'b0;
                end
            endcase
            if (result_taken) begin
                if (credit_q) begin
                    state_q <= LINK_BEAT_0;
                    link_valid_q <= 1'b1;
                    credit_q <= 1'b0;
                end else begin
                    state_q <= LINK_WAIT;
                    link_valid_q <= 1'b0;
                end
            end
            if (link_ack) begin
                credit_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (result_taken) begin
            link_data_q <= beat_0;
            beat_1_q <= beat_1;
        end else if (state_q == LINK_BEAT_0) begin
            link_data_q <= beat_1_q;
        end
    end

    assign link_valid = link_valid_q;
    assign link_data = link_data_q;

endmodule
