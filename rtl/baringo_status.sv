// Compute-side end of the configuration crossings and the compute counters. CTRL arrives as one word
// beside a toggle: the word is taken when the synchronized toggle moves, and the toggle's last seen
// value goes back as the acknowledge. Status goes the other way, one copy each time the fabric side
// has acknowledged the previous one. The crossing ends and the counters take two equal copies of
// the compute reset, so that neither copy drives the whole unit.
module baringo_status (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_crossing_n,

    // CTRL from the fabric clock domain
    input  logic         ctrl_toggle,
    input  logic [12:0]  ctrl_word,
    output logic         ctrl_ack,
    output logic         accept_enable,
    output logic [11:0]  tile_mask,

    // events
    input  logic         pair_accepted,
    input  logic         result_done,
    input  logic         fill_done,
    input  logic         fill_active,

    // status copy to the fabric clock domain
    output logic         status_toggle,
    output logic [71:0]  status_word,
    input  logic         status_ack
);

    // CTRL receive
    logic        ctrl_toggle_sync;
    logic        ctrl_seen;
    logic        ctrl_arrive;
    logic        ctrl_valid;
    logic        ctrl_enable;
    logic [11:0] ctrl_tiles;

    sync_2ff u_ctrl_sync (
        .clk (clk),
        .d   (ctrl_toggle),
        .q   (ctrl_toggle_sync)
    );

    // The edge detector has no reset, so that a compute reset never makes a toggle step of its own.
    always_ff @(posedge clk) begin
        ctrl_seen <= ctrl_toggle_sync;
    end

    assign ctrl_ack = ctrl_seen;
    assign ctrl_arrive = ctrl_toggle_sync ^ ctrl_seen;

    always_ff @(posedge clk) begin
        if (!rst_crossing_n) begin
            ctrl_valid <= 1'b0;
            ctrl_enable <= 1'b0;
            ctrl_tiles <= 12'd0;
            tile_mask <= 12'hfff;
        end else if (ctrl_arrive) begin
            ctrl_valid <= 1'b1;
            ctrl_enable <= ctrl_word[0];
            ctrl_tiles <= ctrl_word[12:1];
            if (ctrl_word[12:1] != 12'd0) begin
                tile_mask <= ctrl_word[12:1];
            end
        end
    end

    assign accept_enable = ctrl_valid & ctrl_enable & (ctrl_tiles != 12'd0);

    // Events are registered first, because they come from the far ends of the die.
    logic        accepted_seen;
    logic        result_seen;
    logic        fill_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_seen <= 1'b0;
            result_seen <= 1'b0;
            fill_seen <= 1'b0;
        end else begin
            accepted_seen <= pair_accepted;
            result_seen <= result_done;
            fill_seen <= fill_done;
        end
    end

    // Counters. PAIRS and FILLS count by bytes, each byte a cycle behind the carry out of the byte
    // below, and no copy is taken while a carry is pending.
    logic [6:0]  pairs_in_flight;
    logic [31:0] pairs_done;
    logic [31:0] fills_done;
    logic [2:0]  pairs_carry;
    logic [2:0]  fills_carry;
    logic [3:0]  pairs_step;
    logic [3:0]  fills_step;
    logic [2:0]  pairs_carry_next;
    logic [2:0]  fills_carry_next;
    logic [5:0]  in_flight_shown;
    logic        idle;

    assign pairs_step = {pairs_carry, result_seen};
    assign fills_step = {fills_carry, fill_seen};

    for (genvar b = 0; b < 3; b++) begin : g_carry
        assign pairs_carry_next[b] = pairs_step[b] & (pairs_done[8*b +: 8] == 8'hff);
        assign fills_carry_next[b] = fills_step[b] & (fills_done[8*b +: 8] == 8'hff);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pairs_in_flight <= 7'd0;
            pairs_done <= 32'd0;
            fills_done <= 32'd0;
            pairs_carry <= 3'd0;
            fills_carry <= 3'd0;
        end else begin
            pairs_in_flight <= pairs_in_flight + {6'd0, accepted_seen} - {6'd0, result_seen};
            for (int b = 0; b < 4; b++) begin
                if (pairs_step[b]) begin
                    pairs_done[8*b +: 8] <= pairs_done[8*b +: 8] + 8'd1;
                end
                if (fills_step[b]) begin
                    fills_done[8*b +: 8] <= fills_done[8*b +: 8] + 8'd1;
                end
            end
            pairs_carry <= pairs_carry_next;
            fills_carry <= fills_carry_next;
        end
    end

    assign in_flight_shown = pairs_in_flight[6] ? 6'd63 : pairs_in_flight[5:0];
    assign idle = (pairs_in_flight == 7'd0) & ~fill_active;

    // status send
    logic       status_ack_sync;
    logic [3:0] settle;
    logic       toggle_next;
    logic       free_next;
    logic [1:0] status_free;

    sync_2ff u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_sync)
    );

    // After a reset the toggle may have stepped back under the fabric side's synchronizer. The copy
    // is held for 16 cycles, longer than that side takes to see the step and answer, before it is
    // loaded again.
    // The send decision is registered, in two copies for the wide word, from the next values of the
    // toggle, the settle count and the carries. It compares the acknowledge of this cycle with the
    // next toggle, which only answers one cycle later than a compare in the cycle of the send.
    assign toggle_next = status_toggle ^ status_free[0];
    assign free_next = (status_ack_sync == toggle_next) & (settle >= 4'd14)
                     & ~(|pairs_carry_next) & ~(|fills_carry_next);

    always_ff @(posedge clk) begin
        if (!rst_crossing_n) begin
            status_toggle <= 1'b0;
            settle <= 4'd0;
            status_free <= '0;
        end else begin
            if (settle != 4'd15) begin
                settle <= settle + 4'd1;
            end
            status_toggle <= toggle_next;
            status_free <= {2{free_next}};
        end
    end

    always_ff @(posedge clk) begin
        if (rst_crossing_n && status_free[0]) begin
            status_word[35:0] <= {pairs_done[27:0], fill_active, in_flight_shown, idle};
        end
        if (rst_crossing_n && status_free[1]) begin
            status_word[71:36] <= {fills_done, pairs_done[31:28]};
        end
    end

endmodule
