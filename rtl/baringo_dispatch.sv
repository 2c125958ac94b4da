// Dispatcher: keeps setup results in two staging entries, sends each pair to the next enabled tile
// with a free next-pair register in rotation, and streams the pair's seven displacement words from
// SRAMs 3 to 9 as the tile frees buffer space. The bus register takes one beat a cycle: beat 0, beat 1
// in the next cycle, and each word four cycles after its SRAM read is launched. Words 0 and 1 are
// launched together with the beats when the tile has no words outstanding, and every other word goes
// through a round-robin pick over the tiles with a word due and a buffer credit, into a two-entry queue.
// The word rotation and the per-tile streams take copies of the compute reset of their own, so that no
// reset copy drives the whole unit.
module baringo_dispatch (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          rst_rotation_n,
    input  logic          rst_stream_n,
    input  logic          scan_en,

    // staging allocation at setup start
    input  logic          setup_start,
    input  logic [5:0]    setup_start_slot,
    output logic          setup_room,

    // setup result
    input  logic          setup_out_valid,
    // a register copy of setup_out_valid for the SRAM port decision
    input  logic          setup_out_valid_copy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0]  setup_beat0,
    input  logic [255:0]  setup_beat1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [19:0]   setup_ray_id,
    input  logic [7:0]    setup_exponent,

    // tiles that may take new pairs
    input  logic [11:0]   tile_mask,

    // reads of SRAMs 3 to 9, whose word arrives three cycles after its read: joined in the SRAM column and
    // registered at its foot
    // the word SRAMs read in this cycle, word k from SRAM 3 + k, and the slot each of them reads
    output logic [6:0]    sram_word_read,
    output logic [5:0]    sram_word_slot [7],
    input  logic [252:0]  word_data,

    // tile bus register
    output logic          bus_valid,
    output logic [3:0]    bus_tile,
    output logic [1:0]    bus_kind,
    output logic [252:0]  bus_data,

    // credits from the column registers
    input  logic [11:0]   pair_credit,
    input  logic [11:0]   disp_credit,

    // dispatch order to the merge unit
    output logic          order_push,
    output logic [3:0]    order_tile,
    output logic [19:0]   order_ray_id,
    output logic [7:0]    order_exponent,
    input  logic          order_full,

    // fill ordering
    input  logic [5:0]    fill_slot,
    output logic          pairs_present,
    output logic          reader_on_fill_slot
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] SETUP = 2'd1;
    localparam logic [1:0] READY = 2'd2;

    localparam logic [1:0] KIND_BEAT0 = 2'd0;
    localparam logic [1:0] KIND_BEAT1 = 2'd1;
    localparam logic [1:0] KIND_WORD = 2'd2;

    // ones at and above the lowest set bit, by a log-depth prefix OR
    function automatic logic [11:0] from_lowest(input logic [11:0] bits);
        logic [11:0] prefix;
        prefix = bits;
        for (int shift = 1; shift < 12; shift = shift * 2) begin
            prefix = prefix | (prefix << shift);
        end
        return prefix;
    endfunction

    // First request at or above the rotation mask, else the first request. The mask holds ones from
    // the start of the rotation upward, so a request i comes before a request j below it exactly when
    // i is in the mask and j is not, and before a request j above it unless j is in the mask and i is
    // not. Each grant is then one compare against every other request, with no priority chain.
    function automatic logic [11:0] rotate_pick(input logic [11:0] request, input logic [11:0] after_last);
        logic [11:0] pick;
        for (int j = 0; j < 12; j++) begin
            logic blocked;
            blocked = 1'b0;
            for (int i = 0; i < 12; i++) begin
                if (i < j) begin
                    blocked = blocked | (request[i] & ~(after_last[j] & ~after_last[i]));
                end else if (i > j) begin
                    blocked = blocked | (request[i] & after_last[i] & ~after_last[j]);
                end
            end
            pick[j] = request[j] & ~blocked;
        end
        return pick;
    endfunction

    // the picks g after which tile first comes before tile second in the rotation
    function automatic logic [11:0] ahead_after(input int first, input int second);
        logic [11:0] picks;
        for (int g = 0; g < 12; g++) begin
            picks[g] = ((first + 11 - g) % 12) < ((second + 11 - g) % 12);
        end
        return picks;
    endfunction

    function automatic logic [3:0] tile_index(input logic [11:0] onehot);
        logic [3:0] index;
        index = 4'd0;
        for (int t = 0; t < 12; t++) begin
            if (onehot[t]) begin
                index = index | 4'(t);
            end
        end
        return index;
    endfunction

    // staging entries
    logic [1:0]   entry_state [2];
    logic [5:0]   entry_slot [2];
    logic [231:0] entry_beat0 [2];
    logic [179:0] entry_beat1 [2];
    logic [19:0]  entry_ray_id [2];
    logic [7:0]   entry_exponent [2];
    logic         alloc_ptr;
    logic         load_ptr;
    logic         head_ptr;

    // tile rotation
    logic [11:0]  pair_credit_held;
    logic [11:0]  after_last_tile;
    logic [11:0]  next_grant;
    logic [11:0]  next_grant_ahead;
    logic [3:0]   next_tile;
    logic         next_valid;
    logic         fast_armed;

    // per-tile word streams
    logic [11:0]  cur_valid;
    logic [5:0]   cur_slot [12];
    logic [2:0]   cur_word [12];
    logic [11:0]  nxt_valid;
    logic [5:0]   nxt_slot [12];
    logic [2:0]   disp_credit_count [12];
    logic [11:0]  quiet;

    // picked words waiting for launch, entry 0 first
    logic         queued_valid [2];
    logic [3:0]   queued_tile [2];
    logic [2:0]   queued_word [2];
    logic [5:0]   queued_slot [2];
    logic [11:0]  word_ahead [12];

    // launch pipeline
    logic         fast_pending;
    logic [3:0]   fast_tile;
    logic [5:0]   fast_slot;
    logic         launch_d1;
    logic [3:0]   launch_d1_tile;
    logic         launch_d2;
    logic [3:0]   launch_d2_tile;
    logic         launch_d3;
    logic [3:0]   launch_d3_tile;
    logic         beat1_phase;
    logic [3:0]   beat1_tile;

    logic         order_full_held;
    logic [1:0]   state_next [2];
    logic         head_next;
    logic         head_ready;
    logic         head_setup;
    logic         head_bypass;
    logic [5:0]   head_slot;
    logic         pair_want;
    logic         slots_free;
    logic         dispatch;
    logic         dispatch_bus;
    logic         bypass_bus;
    logic         beat1_bus;
    logic         head_ready_bus;
    logic         head_setup_bus;
    logic         next_valid_bus;
    logic         order_full_bus;
    logic         launch_d1_bus;
    logic         launch_d2_bus;
    logic         launch_d3_bus;
    logic         fast;
    logic         stream_launch;
    logic         word_read_valid;
    logic         beat1_sram;
    logic         head_ready_sram;
    logic         head_setup_sram;
    logic         next_valid_sram;
    logic         order_full_sram;
    logic         launch_d2_sram;
    logic         launch_d3_sram;
    logic         fast_armed_sram;
    logic         fast_pending_sram;
    logic         queued_valid_sram;
    logic [2:0]   queued_word_sram;
    logic [5:0]   new_slot;
    logic [11:0]  eligible;
    logic [11:0]  word_grant;
    logic         pick;
    logic         pick_held;
    logic [11:0]  grant_held;
    logic [3:0]   pick_tile;
    logic [2:0]   pick_word;
    logic [5:0]   pick_slot;
    logic [3:0]   launch_tile;

    // staging room for the next setup start
    assign setup_room = (entry_state[alloc_ptr] == FREE);

    // staging data, one clock gate per entry
    for (genvar i = 0; i < 2; i++) begin : g_stage
        logic         stage_gclk;
        logic [231:0] beat0;
        logic [179:0] beat1;
        logic [19:0]  ray_id;
        logic [7:0]   exponent;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (setup_out_valid & (load_ptr == 1'(i))),
            .scan_en (scan_en),
            .rst_n   (rst_n),
            .gclk    (stage_gclk)
        );

        always_ff @(posedge stage_gclk) begin
            beat0 <= setup_beat0[231:0];
            beat1 <= setup_beat1[179:0];
            ray_id <= setup_ray_id;
            exponent <= setup_exponent;
        end

        assign entry_beat0[i] = beat0;
        assign entry_beat1[i] = beat1;
        assign entry_ray_id[i] = ray_id;
        assign entry_exponent[i] = exponent;
    end

    // The merge unit's full flag is registered here to keep its long wire out of the SRAM launch path.
    // Dispatches are at least two cycles apart, so the copy still sees every earlier push.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_full_held <= 1'b1;
            order_full_bus <= 1'b1;
            order_full_sram <= 1'b1;
        end else begin
            order_full_held <= order_full;
            order_full_bus <= order_full;
            order_full_sram <= order_full;
        end
    end

    // The head may leave in the cycle its setup result appears, taking beat 0 from the setup outputs.
    assign head_bypass = head_setup & setup_out_valid;
    assign pair_want = ~beat1_phase & (head_ready | head_bypass) & next_valid & ~order_full_held;

    // beat 0 and beat 1 take the next two bus cycles, so no word may land in them: a word launched two
    // or three cycles ago would
    assign slots_free = ~launch_d2 & ~launch_d3;
    assign dispatch = pair_want & slots_free;

    // The same decision is formed a second time from register copies for the 256-bit bus register,
    // so that no single decision net steers the bus data as well as the streams and the queue.
    assign bypass_bus = head_setup_bus & setup_out_valid;
    assign dispatch_bus = ~beat1_bus & (head_ready_bus | bypass_bus) & next_valid_bus & ~order_full_bus
                        & ~launch_d2_bus & ~launch_d3_bus;

    assign new_slot = head_slot;

    assign order_push = dispatch;
    assign order_ray_id = head_bypass ? setup_ray_id : entry_ray_id[head_ptr];
    assign order_exponent = head_bypass ? setup_exponent : entry_exponent[head_ptr];

    // words 0 and 1 go out with the beats when the tile has nothing else queued
    assign fast = dispatch & fast_armed;

    // A waiting pair stops word launches until its two bus cycles are clear.
    assign stream_launch = queued_valid[0] & ~fast & ~fast_pending & ~(pair_want & ~slots_free);

    assign word_read_valid = fast | fast_pending | stream_launch;

    always_comb begin
        if (fast) begin
            launch_tile = next_tile;
        end else if (fast_pending) begin
            launch_tile = fast_tile;
        end else begin
            launch_tile = queued_tile[0];
        end
    end

    // The launch decision is formed a third time from register copies for the SRAM ports, so that
    // the word SRAMs' enables and addresses and the fill writer's state take it from registers beside
    // them, not from the decision net that steers the streams and the queue. The copies load what
    // their originals load, so the flags name exactly the SRAMs read in this cycle: a word that does
    // not launch marks no read.
    logic pair_want_sram;
    logic fast_sram;
    logic stream_sram;

    assign pair_want_sram = ~beat1_sram & (head_ready_sram | (head_setup_sram & setup_out_valid_copy))
                          & next_valid_sram & ~order_full_sram;
    assign fast_sram = pair_want_sram & ~launch_d2_sram & ~launch_d3_sram & fast_armed_sram;
    assign stream_sram = queued_valid_sram & ~fast_sram & ~fast_pending_sram
                       & ~(pair_want_sram & (launch_d2_sram | launch_d3_sram));

    always_comb begin
        for (int w = 0; w < 7; w++) begin
            sram_word_read[w] = stream_sram & (queued_word_sram == 3'(w));
            sram_word_slot[w] = queued_slot[0];
        end
        sram_word_read[0] = sram_word_read[0] | fast_sram;
        sram_word_read[1] = sram_word_read[1] | fast_pending_sram;
        if (fast_sram) begin
            sram_word_slot[0] = new_slot;
        end
        if (fast_pending_sram) begin
            sram_word_slot[1] = fast_slot;
        end
    end

    // Round-robin word pick. A pick is registered and takes effect on the tile's stream, the
    // picked-word queue and the rotation one cycle later, so it is made only while the queue has room
    // for it and the pick before it. Eligibility is registered too: a tile with a word due and a credit keeps both
    // unless it is picked, so the flags only have to leave out the tiles with a pick in progress.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eligible <= '0;
        end else begin
            for (int t = 0; t < 12; t++) begin
                eligible[t] <= cur_valid[t] & (disp_credit_count[t] != 3'd0)
                             & ~(pick & word_grant[t]) & ~(pick_held & grant_held[t]);
            end
        end
    end

    // The rotation is kept as a matrix: word_ahead[j][i] says that tile i comes before tile j, counting
    // from the tile after the last pick. A tile is granted when no eligible tile is ahead of it, which
    // takes two gate levels instead of a priority chain.
    always_comb begin
        for (int j = 0; j < 12; j++) begin
            word_grant[j] = eligible[j] & ~(|(eligible & word_ahead[j]));
        end
    end

    assign pick = ~queued_valid[1] & ~(queued_valid[0] & pick_held) & (|eligible);

    // The matrix is updated from register copies of the pick and its grant, each serving a share of
    // the 144 entries.
    logic [3:0]  rotate_due;
    logic [11:0] rotate_grant [2];

    always_ff @(posedge clk) begin
        if (!rst_rotation_n) begin
            pick_held <= 1'b0;
            rotate_due <= '0;
            for (int j = 0; j < 12; j++) begin
                for (int i = 0; i < 12; i++) begin
                    word_ahead[j][i] <= (i < j);
                end
            end
        end else begin
            pick_held <= pick;
            rotate_due <= {4{pick}};
            for (int j = 0; j < 12; j++) begin
                if (rotate_due[j / 3]) begin
                    for (int i = 0; i < 12; i++) begin
                        word_ahead[j][i] <= |(rotate_grant[j / 6] & ahead_after(i, j));
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pick) begin
            grant_held <= word_grant;
            rotate_grant[0] <= word_grant;
            rotate_grant[1] <= word_grant;
        end
    end

    assign pick_tile = tile_index(grant_held);

    always_comb begin
        pick_word = 3'd0;
        pick_slot = 6'd0;
        for (int t = 0; t < 12; t++) begin
            if (grant_held[t]) begin
                pick_word = pick_word | cur_word[t];
                pick_slot = pick_slot | cur_slot[t];
            end
        end
    end

    // staging state, with the head's state and slot registered for the dispatch decision
    always_comb begin
        state_next[0] = entry_state[0];
        state_next[1] = entry_state[1];
        head_next = head_ptr;
        if (setup_start) begin
            state_next[alloc_ptr] = SETUP;
        end
        if (setup_out_valid) begin
            state_next[load_ptr] = READY;
        end
        if (beat1_phase) begin
            state_next[head_ptr] = FREE;
            head_next = ~head_ptr;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_state[0] <= FREE;
            entry_state[1] <= FREE;
            alloc_ptr <= 1'b0;
            load_ptr <= 1'b0;
            head_ptr <= 1'b0;
            head_ready <= 1'b0;
            head_setup <= 1'b0;
            head_ready_bus <= 1'b0;
            head_setup_bus <= 1'b0;
            head_ready_sram <= 1'b0;
            head_setup_sram <= 1'b0;
        end else begin
            entry_state[0] <= state_next[0];
            entry_state[1] <= state_next[1];
            head_ptr <= head_next;
            head_ready <= (state_next[head_next] == READY);
            head_setup <= (state_next[head_next] == SETUP);
            head_ready_bus <= (state_next[head_next] == READY);
            head_setup_bus <= (state_next[head_next] == SETUP);
            head_ready_sram <= (state_next[head_next] == READY);
            head_setup_sram <= (state_next[head_next] == SETUP);
            if (setup_start) begin
                alloc_ptr <= ~alloc_ptr;
            end
            if (setup_out_valid) begin
                load_ptr <= ~load_ptr;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (setup_start) begin
            entry_slot[alloc_ptr] <= setup_start_slot;
        end
        if (setup_start && alloc_ptr == head_next) begin
            head_slot <= setup_start_slot;
        end else begin
            head_slot <= entry_slot[head_next];
        end
    end

    // A tile with no words due, two buffer credits and no picked word can take words 0 and 1 at once.
    always_comb begin
        for (int t = 0; t < 12; t++) begin
            quiet[t] = ~cur_valid[t] & (disp_credit_count[t] >= 3'd2)
                     & ~(queued_valid[0] & (queued_tile[0] == 4'(t)))
                     & ~(queued_valid[1] & (queued_tile[1] == 4'(t)));
        end
    end

    // Tile rotation and the fast-word test are formed one cycle ahead from registered state. In that
    // cycle a tile can only become quieter, unless it is dispatched to, and the cycle after a dispatch
    // never dispatches. order_tile is a copy of next_tile that serves the merge unit's queue alone.
    assign next_grant_ahead = rotate_pick(pair_credit_held & tile_mask, after_last_tile);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_credit_held <= '1;
            after_last_tile <= '1;
            next_grant <= '0;
            next_tile <= 4'd0;
            order_tile <= 4'd0;
            next_valid <= 1'b0;
            next_valid_bus <= 1'b0;
            next_valid_sram <= 1'b0;
            fast_armed <= 1'b0;
            fast_armed_sram <= 1'b0;
        end else begin
            for (int t = 0; t < 12; t++) begin
                if (dispatch && next_grant[t]) begin
                    pair_credit_held[t] <= 1'b0;
                end
                if (pair_credit[t]) begin
                    pair_credit_held[t] <= 1'b1;
                end
            end
            if (dispatch) begin
                after_last_tile <= from_lowest(next_grant) << 1;
            end
            next_grant <= next_grant_ahead;
            next_tile <= tile_index(next_grant_ahead);
            order_tile <= tile_index(next_grant_ahead);
            next_valid <= |next_grant_ahead;
            next_valid_bus <= |next_grant_ahead;
            next_valid_sram <= |next_grant_ahead;
            fast_armed <= |(next_grant_ahead & quiet);
            fast_armed_sram <= |(next_grant_ahead & quiet);
        end
    end

    // per-tile word streams and buffer credits
    always_ff @(posedge clk) begin
        if (!rst_stream_n) begin
            cur_valid <= '0;
            nxt_valid <= '0;
            for (int t = 0; t < 12; t++) begin
                cur_word[t] <= 3'd0;
                disp_credit_count[t] <= 3'd4;
            end
        end else begin
            for (int t = 0; t < 12; t++) begin
                logic       picked;
                logic       sent;
                logic       fast_here;
                logic       valid_after;
                logic [2:0] credit_after;

                picked = pick_held & grant_held[t];
                sent = dispatch & next_grant[t];
                fast_here = sent & fast_armed;
                valid_after = cur_valid[t];

                if (picked) begin
                    if (cur_word[t] == 3'd6) begin
                        valid_after = nxt_valid[t];
                        cur_valid[t] <= nxt_valid[t];
                        cur_slot[t] <= nxt_slot[t];
                        cur_word[t] <= 3'd0;
                        nxt_valid[t] <= 1'b0;
                    end else begin
                        cur_word[t] <= cur_word[t] + 3'd1;
                    end
                end

                if (sent) begin
                    if (fast_here) begin
                        cur_valid[t] <= 1'b1;
                        cur_slot[t] <= new_slot;
                        cur_word[t] <= 3'd2;
                    end else if (!valid_after) begin
                        cur_valid[t] <= 1'b1;
                        cur_slot[t] <= new_slot;
                        cur_word[t] <= 3'd0;
                    end else begin
                        nxt_valid[t] <= 1'b1;
                        nxt_slot[t] <= new_slot;
                    end
                end

                credit_after = disp_credit_count[t];
                if (picked) begin
                    credit_after = credit_after - 3'd1;
                end
                if (fast_here) begin
                    credit_after = credit_after - 3'd2;
                end
                if (disp_credit[t]) begin
                    credit_after = credit_after + 3'd1;
                end
                disp_credit_count[t] <= credit_after;
            end
        end
    end

    // picked-word queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queued_valid[0] <= 1'b0;
            queued_valid[1] <= 1'b0;
            queued_valid_sram <= 1'b0;
        end else begin
            if (stream_launch) begin
                queued_valid[0] <= queued_valid[1] | pick_held;
                queued_valid_sram <= queued_valid[1] | pick_held;
                queued_valid[1] <= 1'b0;
            end else if (pick_held) begin
                queued_valid[0] <= 1'b1;
                queued_valid_sram <= 1'b1;
                queued_valid[1] <= queued_valid[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stream_launch && queued_valid[1]) begin
            queued_tile[0] <= queued_tile[1];
            queued_word[0] <= queued_word[1];
            queued_word_sram <= queued_word[1];
            queued_slot[0] <= queued_slot[1];
        end else if (pick_held && (stream_launch || !queued_valid[0])) begin
            queued_tile[0] <= pick_tile;
            queued_word[0] <= pick_word;
            queued_word_sram <= pick_word;
            queued_slot[0] <= pick_slot;
        end
        if (pick_held && queued_valid[0] && !stream_launch) begin
            queued_tile[1] <= pick_tile;
            queued_word[1] <= pick_word;
            queued_slot[1] <= pick_slot;
        end
    end

    // launch pipeline, beat 1 and the fast word 1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fast_pending <= 1'b0;
            beat1_phase <= 1'b0;
            launch_d1 <= 1'b0;
            launch_d2 <= 1'b0;
            launch_d3 <= 1'b0;
            beat1_bus <= 1'b0;
            launch_d1_bus <= 1'b0;
            launch_d2_bus <= 1'b0;
            launch_d3_bus <= 1'b0;
            beat1_sram <= 1'b0;
            launch_d2_sram <= 1'b0;
            launch_d3_sram <= 1'b0;
            fast_pending_sram <= 1'b0;
        end else begin
            fast_pending <= fast;
            beat1_phase <= dispatch;
            launch_d1 <= word_read_valid;
            launch_d2 <= launch_d1;
            launch_d3 <= launch_d2;
            beat1_bus <= dispatch;
            launch_d1_bus <= word_read_valid;
            launch_d2_bus <= launch_d1;
            launch_d3_bus <= launch_d2;
            beat1_sram <= dispatch;
            launch_d2_sram <= launch_d1;
            launch_d3_sram <= launch_d2;
            fast_pending_sram <= fast;
        end
    end

    always_ff @(posedge clk) begin
        if (fast) begin
            fast_tile <= next_tile;
            fast_slot <= new_slot;
        end
        if (dispatch) begin
            beat1_tile <= next_tile;
        end
        launch_d1_tile <= launch_tile;
        launch_d2_tile <= launch_d1_tile;
        launch_d3_tile <= launch_d2_tile;
    end

    // tile bus register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= launch_d3 | dispatch | beat1_phase;
        end
    end

    always_ff @(posedge clk) begin
        if (launch_d3_bus) begin
            bus_tile <= launch_d3_tile;
            bus_kind <= KIND_WORD;
            bus_data <= word_data;
        end else if (dispatch_bus) begin
            bus_tile <= next_tile;
            bus_kind <= KIND_BEAT0;
            bus_data <= {21'd0, bypass_bus ? setup_beat0[231:0] : entry_beat0[head_ptr]};
        end else if (beat1_bus) begin
            bus_tile <= beat1_tile;
            bus_kind <= KIND_BEAT1;
            bus_data <= {73'd0, entry_beat1[head_ptr]};
        end
    end

    // pairs still to read words, on any slot
    assign pairs_present = (entry_state[0] != FREE) | (entry_state[1] != FREE) | queued_valid[0]
                         | (|cur_valid) | (|nxt_valid);

    // Pairs still to read words from the fill's slot, against local copies of the slot: one for the
    // staging entries and the word queue, and one for each half of the tiles' current and next streams.
    logic [5:0] fill_slot_copy [5];
    logic       reader_found;

    always_comb begin
        reader_found = 1'b0;
        for (int i = 0; i < 2; i++) begin
            if (entry_state[i] != FREE && entry_slot[i] == fill_slot_copy[0]) begin
                reader_found = 1'b1;
            end
            if (queued_valid[i] && queued_slot[i] == fill_slot_copy[0]) begin
                reader_found = 1'b1;
            end
        end
        for (int t = 0; t < 12; t++) begin
            if (cur_valid[t] && cur_slot[t] == fill_slot_copy[1 + t / 6]) begin
                reader_found = 1'b1;
            end
            if (nxt_valid[t] && nxt_slot[t] == fill_slot_copy[3 + t / 6]) begin
                reader_found = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 5; i++) begin
                fill_slot_copy[i] <= 6'd0;
            end
            reader_on_fill_slot <= 1'b0;
        end else begin
            for (int i = 0; i < 5; i++) begin
                fill_slot_copy[i] <= fill_slot;
            end
            reader_on_fill_slot <= reader_found;
        end
    end

endmodule
