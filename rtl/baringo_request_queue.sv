// Request queue: four accepted pairs in acceptance order, written straight from the port. The head
// moves into the request register when it is read from SRAMs 0 to 2, which happens once no fill holds
// it and the dispatcher has a staging entry for its setup result. The setup unit gets the request
// register and the three corner words two cycles later. A pair accepted on the slot of a fill that is
// ordered but not complete is marked held and waits, with every pair behind it, until beat 9 is written.
module baringo_request_queue (
    input  logic         clk,
    input  logic         rst_n,
    // one edge ahead of rst_n, for the ready register
    input  logic         rst_port_n,
    input  logic         scan_en,

    // pair request port
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [287:0] req_data,
    input  logic         accept_enable,

    // fill ordering
    input  logic         fill_active,
    input  logic [5:0]   fill_slot,
    input  logic         fill_release,
    output logic         pairs_present,
    output logic         reader_on_fill_slot,

    // reads of SRAMs 0 to 2
    output logic         read_valid,
    output logic [5:0]   read_slot,

    // setup unit
    input  logic         setup_room,
    output logic         setup_valid,
    output logic [287:0] setup_request,
    input  logic         setup_ready,

    // events
    output logic         pair_accepted,
    output logic         setup_start,
    output logic [5:0]   setup_start_slot
);

    localparam int DEPTH = 4;

    logic [287:0] entry_data [DEPTH];
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_held;
    logic [1:0] head;
    logic [1:0] tail;
    logic [2:0] count;
    logic [2:0] count_next;

    logic push;
    logic pop;
    logic push_held;

    // request register stage: 0 empty, 1 SRAMs reading, 2 words in the read registers
    logic [1:0] read_stage;

    // push
    assign push = req_valid & req_ready;
    assign pair_accepted = push;
    assign push_held = fill_active & (req_data[267:262] == fill_slot);

    // Entry data behind one clock gate each. The entry at the tail is free whenever req_ready is high,
    // so it takes req_data in every such cycle, and its valid bit alone records a push. The gate's
    // enable thus comes from registers only: req_valid arrives late in the cycle from the port and
    // would miss the gate's early clock.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         entry_gclk;
        logic [287:0] data;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (req_ready & (tail == i[1:0])),
            .scan_en (scan_en),
            .rst_n   (rst_n),
            .gclk    (entry_gclk)
        );

        always_ff @(posedge entry_gclk) begin
            data <= req_data;
        end

        assign entry_data[i] = data;
    end

    // entry state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_held <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (fill_release) begin
                    entry_held[i] <= 1'b0;
                end
                if (pop && head == i[1:0]) begin
                    entry_valid[i] <= 1'b0;
                end
                if (push && tail == i[1:0]) begin
                    entry_valid[i] <= 1'b1;
                    entry_held[i] <= push_held;
                end
            end
        end
    end

    // pointers and count
    assign count_next = count + {2'b00, push} - {2'b00, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            count <= count_next;
        end
    end

    // Ready for the next cycle. The full test is formed for both outcomes of the late handshake and
    // selected by it last.
    logic full_if_push;
    logic full_if_idle;

    assign full_if_push = pop ? (count == 3'd4) : (count == 3'd3);
    assign full_if_idle = ~pop & (count == 3'd4);

    // The ready register is cleared one edge before the queue takes its reset and stays clear until
    // the queue leaves it, so no pair is accepted at an edge at which the queue is reset.
    always_ff @(posedge clk) begin
        if (!rst_port_n || !rst_n) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= accept_enable & ~(push ? full_if_push : full_if_idle);
        end
    end

    // head read into the request register
    assign read_valid = (read_stage == 2'd0) & entry_valid[head] & ~entry_held[head] & setup_room;
    assign read_slot = entry_data[head][267:262];
    assign pop = read_valid;

    logic request_gclk;

    clock_gate u_request_gate (
        .clk     (clk),
        .enable  (read_valid),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (request_gclk)
    );

    always_ff @(posedge request_gclk) begin
        setup_request <= entry_data[head];
    end

    // setup handshake
    assign setup_valid = (read_stage == 2'd2);
    assign setup_start = setup_valid & setup_ready;
    assign setup_start_slot = setup_request[267:262];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_stage <= 2'd0;
        end else begin
            case (read_stage)
                2'd0: begin
                    if (read_valid) begin
                        read_stage <= 2'd1;
                    end
                end
                2'd1: begin
                    read_stage <= 2'd2;
                end
                default: begin
                    if (setup_ready) begin
                        read_stage <= 2'd0;
                    end
                end
            endcase
        end
    end

    // pairs that are not held, on any slot
    assign pairs_present = (read_stage != 2'd0) | (|(entry_valid & ~entry_held));

    // Pairs that must read the old contents of the fill's slot, against a local copy of the slot. The
    // fill writer allows for the copy and the flag register, the same here as in the dispatcher.
    logic [5:0] fill_slot_copy;
    logic       reader_found;

    always_comb begin
        reader_found = (read_stage != 2'd0) & (setup_request[267:262] == fill_slot_copy);
        for (int i = 0; i < DEPTH; i++) begin
            if (entry_valid[i] && !entry_held[i] && entry_data[i][267:262] == fill_slot_copy) begin
                reader_found = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_slot_copy <= 6'd0;
            reader_on_fill_slot <= 1'b0;
        end else begin
            fill_slot_copy <= fill_slot;
            reader_on_fill_slot <= reader_found;
        end
    end

endmodule
