// Serpentine walk over the 256 micro-triangles of a pair
//
// The sequencer decides one walk step a cycle and registers its operation for the
// vertex lanes: what each lane accumulator does, which scalar it reads, and which
// lane outputs form the triangle. Lane E holds the even rows and lane O the odd
// rows. Lane O loads vertex (0,0) of the next pair in a step of its own (step -1),
// which falls into the last step of the previous pair, so walks run back to back.
module tile_walk_sequencer (
    input  logic       clk,
    input  logic       rst_n,

    // start conditions
    input  logic       pair_full,
    input  logic [2:0] next_words,
    input  logic       next_arriving,
    input  logic [1:0] next_base,
    input  logic [2:0] walk_words,
    input  logic [1:0] walk_base,
    input  logic       result_free,
    output logic       start,

    // lane operations, one cycle after the decision
    output logic [7:0] op_even_control [6],
    output logic [1:0] op_even_slot_q,
    output logic [4:0] op_even_position_q,
    output logic [7:0] op_odd_control [6],
    output logic [1:0] op_odd_slot_q,
    output logic [4:0] op_odd_position_q,

    // triangle formed from this step's vertices
    output logic       op_triangle_valid_q,
    output logic [2:0] op_select_a_q,
    output logic [2:0] op_select_b_q,
    output logic [2:0] op_select_c_q,
    output logic [7:0] op_index_q,
    output logic       op_tag_q,
    output logic       op_last_q,

    output logic       word_free_q,
    output logic       busy
);

    // lane operations
    localparam logic [2:0] LANE_HOLD  = 3'd0;
    localparam logic [2:0] LANE_INC   = 3'd1;
    localparam logic [2:0] LANE_DEC   = 3'd2;
    localparam logic [2:0] LANE_JUMP  = 3'd3;
    localparam logic [2:0] LANE_ROW   = 3'd4;
    localparam logic [2:0] LANE_CROSS = 3'd5;

    // triangle vertex sources
    localparam logic [2:0] EVEN_CUR   = 3'd0;
    localparam logic [2:0] EVEN_PREV  = 3'd1;
    localparam logic [2:0] ODD_CUR    = 3'd2;
    localparam logic [2:0] ODD_PREV   = 3'd3;
    localparam logic [2:0] ODD_OLDEST = 3'd4;

    // The datapath clock stays on this many cycles after the last operation, until
    // the partial-best merge has written its result.
    localparam logic [3:0] DRAIN_CYCLES = 4'd13;

    logic       walking_q;
    logic [3:0] strip_q;
    logic [4:0] position_q;
    logic       tag_q;
    logic [4:0] even_i_q;
    logic [4:0] even_j_q;
    logic [4:0] odd_i_q;
    logic [4:0] odd_j_q;
    logic [3:0] drain_q;

    // step shape
    logic       ascending;
    logic       up;
    logic [4:0] strip_end;
    logic       strip_first;
    logic       strip_last;
    logic       pair_first;
    logic       last_step;

    assign ascending = ~strip_q[0];
    assign up = ~position_q[0];
    assign strip_end = 5'd30 - {strip_q, 1'b0};
    assign strip_first = ascending ? (position_q == 5'd0) : (position_q == strip_end);
    assign strip_last = ascending ? (position_q == strip_end) : (position_q == 5'd0);
    assign pair_first = (strip_q == 4'd0) && (position_q == 5'd0);
    assign last_step = strip_q == 4'd15;

    // highest displacement word that the strip reads
    logic [2:0] strip_word_max;

    always_comb begin
        case (strip_q)
            4'd0: strip_word_max = 3'd1;
            4'd1: strip_word_max = 3'd2;
            4'd2: strip_word_max = 3'd2;
            4'd3: strip_word_max = 3'd3;
            4'd4: strip_word_max = 3'd3;
            4'd5: strip_word_max = 3'd4;
            4'd6: strip_word_max = 3'd4;
            4'd7: strip_word_max = 3'd5;
            4'd8: strip_word_max = 3'd5;
            4'd9: strip_word_max = 3'd5;
            4'd10: strip_word_max = 3'd5;
            default: strip_word_max = 3'd6;
        endcase
    end

    // A strip starts only when every word it reads is in the buffer, and words
    // never leave before the walk is past them, so one check per step suffices.
    logic advance;

    assign advance = walking_q && (walk_words > strip_word_max);

    // Start of the next walk. The word that arrives on the bus in this cycle counts,
    // so start is late and only selects the registered operation at the end.
    logic start_ready;
    logic words_ready;

    assign start_ready = pair_full && result_free && (!walking_q || (advance && last_step));
    assign words_ready = (next_words >= 3'd2) || (next_words == 3'd1 && next_arriving);
    assign start = start_ready && words_ready;

    // lane operations and triangle vertices of the step
    logic [2:0] even_kind;
    logic [2:0] odd_kind;
    logic [2:0] select_a;
    logic [2:0] select_b;
    logic [2:0] select_c;

    always_comb begin
        even_kind = LANE_HOLD;
        odd_kind = LANE_HOLD;
        select_a = EVEN_PREV;
        select_b = EVEN_CUR;
        select_c = ODD_CUR;
        if (ascending) begin
            if (up) begin
                if (pair_first) begin
                    even_kind = LANE_CROSS;
                    odd_kind = LANE_ROW;
                    select_a = ODD_PREV;
                end else begin
                    even_kind = LANE_INC;
                    if (strip_first) begin
                        odd_kind = LANE_JUMP;
                    end
                end
            end else begin
                odd_kind = LANE_INC;
                select_a = EVEN_CUR;
                select_b = ODD_CUR;
                select_c = ODD_PREV;
            end
        end else begin
            select_c = EVEN_CUR;
            if (strip_first) begin
                even_kind = LANE_JUMP;
                if (last_step) begin
                    select_a = ODD_PREV;
                    select_b = ODD_CUR;
                end else begin
                    odd_kind = LANE_DEC;
                    select_a = ODD_CUR;
                    select_b = ODD_PREV;
                end
            end else if (up) begin
                odd_kind = LANE_DEC;
                select_a = ODD_CUR;
                select_b = ODD_PREV;
            end else begin
                even_kind = LANE_DEC;
                select_a = ODD_CUR;
                select_b = EVEN_PREV;
            end
        end
        if (!advance) begin
            even_kind = LANE_HOLD;
            odd_kind = LANE_HOLD;
        end
    end

    // Lane coordinates after the step, and their scalar addresses in the
    // displacement buffer. The address of every step kind is formed from the
    // registered coordinates, and the kind picks one at the end.
    logic [4:0] even_i_next;
    logic [4:0] even_j_next;
    logic [4:0] odd_i_next;
    logic [4:0] odd_j_next;
    logic [1:0] even_slot;
    logic [4:0] even_position;
    logic [1:0] odd_slot;
    logic [4:0] odd_position;

    // even lane: i + 1, i - 1, i - 2 with j + 2, and the odd lane's (i + 1, j)
    logic [4:0] even_step_i [4];
    logic [4:0] even_step_j [4];
    logic [1:0] even_step_slot [4];
    logic [4:0] even_step_position [4];

    assign even_step_i[0] = even_i_q + 5'd1;
    assign even_step_j[0] = even_j_q;
    assign even_step_i[1] = even_i_q - 5'd1;
    assign even_step_j[1] = even_j_q;
    assign even_step_i[2] = even_i_q - 5'd2;
    assign even_step_j[2] = even_j_q + 5'd2;
    assign even_step_i[3] = odd_i_q + 5'd1;
    assign even_step_j[3] = odd_j_q;

    // odd lane: i + 1, i - 1, j + 2 and j + 1
    logic [4:0] odd_step_i [4];
    logic [4:0] odd_step_j [4];
    logic [1:0] odd_step_slot [4];
    logic [4:0] odd_step_position [4];

    assign odd_step_i[0] = odd_i_q + 5'd1;
    assign odd_step_j[0] = odd_j_q;
    assign odd_step_i[1] = odd_i_q - 5'd1;
    assign odd_step_j[1] = odd_j_q;
    assign odd_step_i[2] = odd_i_q;
    assign odd_step_j[2] = odd_j_q + 5'd2;
    assign odd_step_i[3] = odd_i_q;
    assign odd_step_j[3] = odd_j_q + 5'd1;

    for (genvar k = 0; k < 4; k++) begin : g_address
        tile_scalar_address u_even (
            .i        (even_step_i[k]),
            .j        (even_step_j[k]),
            .base     (walk_base),
            .slot     (even_step_slot[k]),
            .position (even_step_position[k])
        );

        tile_scalar_address u_odd (
            .i        (odd_step_i[k]),
            .j        (odd_step_j[k]),
            .base     (walk_base),
            .slot     (odd_step_slot[k]),
            .position (odd_step_position[k])
        );
    end

    // A lane that holds reads no scalar, so its address is left as that of i + 1.
    always_comb begin
        even_i_next = even_i_q;
        even_j_next = even_j_q;
        even_slot = even_step_slot[0];
        even_position = even_step_position[0];
        case (even_kind)
            LANE_INC: begin
                even_i_next = even_step_i[0];
            end
            LANE_DEC: begin
                even_i_next = even_step_i[1];
                even_slot = even_step_slot[1];
                even_position = even_step_position[1];
            end
            LANE_JUMP: begin
                even_i_next = even_step_i[2];
                even_j_next = even_step_j[2];
                even_slot = even_step_slot[2];
                even_position = even_step_position[2];
            end
            LANE_CROSS: begin
                even_i_next = even_step_i[3];
                even_j_next = even_step_j[3];
                even_slot = even_step_slot[3];
                even_position = even_step_position[3];
            end
            default: ;
        endcase
    end

    always_comb begin
        odd_i_next = odd_i_q;
        odd_j_next = odd_j_q;
        odd_slot = odd_step_slot[0];
        odd_position = odd_step_position[0];
        case (odd_kind)
            LANE_INC: begin
                odd_i_next = odd_step_i[0];
            end
            LANE_DEC: begin
                odd_i_next = odd_step_i[1];
                odd_slot = odd_step_slot[1];
                odd_position = odd_step_position[1];
            end
            LANE_JUMP: begin
                odd_j_next = odd_step_j[2];
                odd_slot = odd_step_slot[2];
                odd_position = odd_step_position[2];
            end
            LANE_ROW: begin
                odd_j_next = odd_step_j[3];
                odd_slot = odd_step_slot[3];
                odd_position = odd_step_position[3];
            end
            default: ;
        endcase
    end

    // micro-triangle index 32j - j*j + k
    logic [7:0] strip_base;
    logic [7:0] strip_j;

    assign strip_j = {4'd0, strip_q};
    assign strip_base = {strip_j[2:0], 5'd0} - strip_j * strip_j;

    // next step
    logic [3:0] strip_next;
    logic [4:0] position_next;

    always_comb begin
        strip_next = strip_q;
        position_next = position_q;
        if (strip_last) begin
            strip_next = strip_q + 4'd1;
            position_next = ascending ? (5'd28 - {strip_q, 1'b0}) : 5'd0;
        end else if (ascending) begin
            position_next = position_q + 5'd1;
        end else begin
            position_next = position_q - 5'd1;
        end
    end

    // A word is free once the walk has entered the first strip that no longer reads it.
    logic word_free;

    always_comb begin
        word_free = 1'b0;
        if (advance && strip_first) begin
            case (strip_q)
                4'd2, 4'd3, 4'd5, 4'd7, 4'd9, 4'd12: word_free = 1'b1;
                default: word_free = 1'b0;
            endcase
        end
        if (advance && last_step) begin
            word_free = 1'b1;
        end
    end

    // walk state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking_q <= 1'b0;
            strip_q <= 4'd0;
            position_q <= 5'd0;
            tag_q <= 1'b0;
            even_i_q <= 5'd0;
            even_j_q <= 5'd0;
            odd_i_q <= 5'd0;
            odd_j_q <= 5'd0;
            drain_q <= 4'd0;
            word_free_q <= 1'b0;
        end else begin
            if (advance) begin
                strip_q <= strip_next;
                position_q <= position_next;
                if (last_step) begin
                    walking_q <= 1'b0;
                    strip_q <= 4'd0;
                    position_q <= 5'd0;
                end
            end
            if (start) begin
                walking_q <= 1'b1;
                tag_q <= ~tag_q;
            end
            even_i_q <= even_i_next;
            even_j_q <= even_j_next;
            odd_i_q <= start ? 5'd0 : odd_i_next;
            odd_j_q <= start ? 5'd0 : odd_j_next;
            if (advance || start) begin
                drain_q <= DRAIN_CYCLES;
            end else if (drain_q != 4'd0) begin
                drain_q <= drain_q - 4'd1;
            end
            word_free_q <= word_free;
        end
    end

    // Lane controls, decoded here so that the accumulate loop only selects. The
    // accumulators take [0] move, [1] load, [2] from the other lane, [3] i + 1,
    // [4] i - 1, [5] i - 2 and j + 2, [6] j + 1, [7] j + 2. The even lane registers
    // bits 0 and 2 to 5, the odd lane bits 0, 1, 3, 4, 6 and 7, and every
    // accumulator of a lane has its own copy, to keep the accumulate loop's fan-out
    // low. Loading (0,0) of the next pair reads its word 0 and moves row 15 one
    // place back in the odd lane.
    function automatic logic [4:0] even_control(input logic [2:0] kind);
        case (kind)
            LANE_INC: return 5'b0_0101;
            LANE_DEC: return 5'b0_1001;
            LANE_JUMP: return 5'b1_0001;
            LANE_CROSS: return 5'b0_0111;
            default: return 5'b0_0000;
        endcase
    endfunction

    function automatic logic [5:0] odd_control(input logic [2:0] kind);
        case (kind)
            LANE_INC: return 6'b00_0101;
            LANE_DEC: return 6'b00_1001;
            LANE_JUMP: return 6'b10_0001;
            LANE_ROW: return 6'b01_0001;
            default: return 6'b00_0000;
        endcase
    endfunction

    logic [4:0] op_even_control_q [6];
    logic [5:0] op_odd_control_q [6];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < 6; k++) begin
                op_even_control_q[k] <= 5'd0;
                op_odd_control_q[k] <= 6'd0;
            end
            op_triangle_valid_q <= 1'b0;
        end else begin
            for (int k = 0; k < 6; k++) begin
                op_even_control_q[k] <= even_control(even_kind);
                op_odd_control_q[k] <= start ? 6'b00_0010 : odd_control(odd_kind);
            end
            op_triangle_valid_q <= advance;
        end
    end

    for (genvar k = 0; k < 6; k++) begin : g_control
        assign op_even_control[k] = {2'b00, op_even_control_q[k][4:1], 1'b0, op_even_control_q[k][0]};
        assign op_odd_control[k] = {op_odd_control_q[k][5:4], 1'b0, op_odd_control_q[k][3:2], 1'b0, op_odd_control_q[k][1:0]};
    end

    always_ff @(posedge clk) begin
        op_even_slot_q <= even_slot;
        op_even_position_q <= even_position;
        op_odd_slot_q <= start ? next_base : odd_slot;
        op_odd_position_q <= start ? 5'd0 : odd_position;
        op_select_a_q <= start ? ODD_OLDEST : select_a;
        op_select_b_q <= start ? ODD_PREV : select_b;
        op_select_c_q <= select_c;
        op_index_q <= strip_base + {3'd0, position_q};
        op_tag_q <= tag_q;
        op_last_q <= last_step;
    end

    assign busy = drain_q != 4'd0;

endmodule
