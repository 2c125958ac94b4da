// Compute-side end of the configuration crossings and the compute counters. CTRL arrives as one word
// beside a toggle: the word is taken when the synchronized toggle moves, and the toggle's last seen
// value goes back as the acknowledge. Status goes the other way, one copy each time the fabric side
// has acknowledged the previous one.
module baringo_status (
    input  logic         clk,
    input  logic         rst_n,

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
        if (!rst_n) begin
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

    // counters
    logic [6:0]  pairs_in_flight;
    logic [31:0] pairs_done;
    logic [31:0] fills_done;
    logic [5:0]  in_flight_shown;
    logic        idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pairs_in_flight <= 7'd0;
            pairs_done <= 32'd0;
            fills_done <= 32'd0;
        end else begin
            pairs_in_flight <= pairs_in_flight + {6'd0, pair_accepted} - {6'd0, result_done};
            if (result_done) begin
                pairs_done <= pairs_done + 32'd1;
            end
            if (fill_done) begin
                fills_done <= fills_done + 32'd1;
            end
        end
    end

    assign in_flight_shown = pairs_in_flight[6] ? 6'd63 : pairs_in_flight[5:0];
    assign idle = (pairs_in_flight == 7'd0) & ~fill_active;

    // status send
    logic       status_ack_sync;
    logic [3:0] settle;
    logic       status_free;

    sync_2ff u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_sync)
    );

    // After a reset the toggle may have stepped back under the fabric side's synchronizer. The copy
    // is held for 16 cycles, longer than that side takes to see the step and answer, before it is
    // loaded again.
    assign status_free = (status_ack_sync == status_toggle) & (settle == 4'd15);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_toggle <= 1'b0;
            settle <= 4'd0;
        end else begin
            if (settle != 4'd15) begin
                settle <= settle + 4'd1;
            end
            if (status_free) begin
                status_toggle <= ~status_toggle;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && status_free) begin
            status_word <= {fills_done, pairs_done, fill_active, in_flight_shown, idle};
        end
    end

endmodule
