// Fill writer and SRAM port arbitration. Fill beats pass a holding register, which is the write data
// of all ten SRAMs, with one more register behind it, and beat k is written to SRAM k at the fill's
// slot in a cycle in which that SRAM has no read. The fill is ordered when its beat 0 is taken: beat 0
// is held until no pair that must see the old contents of the slot still has a word to read, and
// pairs accepted later on that slot are held in the request queue until beat 9 is written.
module baringo_fill_writer (
    input  logic          clk,
    input  logic          rst_n,
    // one edge ahead of rst_n, for the ready register
    input  logic          rst_port_n,
    input  logic          scan_en,

    // fill port
    input  logic          fill_valid,
    output logic          fill_ready,
    input  logic [5:0]    fill_slot_in,
    input  logic [3:0]    fill_beat,
    input  logic [255:0]  fill_data,

    // reads of SRAMs 0 to 2 for setup
    input  logic          pair_read_valid,
    input  logic [5:0]    pair_read_slot,

    // reads of the word SRAMs for the dispatcher, word k from SRAM 3 + k, with the slot of each
    input  logic [6:0]    sram_word_read,
    input  logic [5:0]    sram_word_slot [7],

    // SRAM ports
    output logic [9:0]    sram_ce,
    output logic [9:0]    sram_we,
    output logic [5:0]    sram_addr [10],
    output logic [255:0]  sram_wdata,

    // ordering
    input  logic          pair_accepted,
    input  logic          pairs_present,
    input  logic          reader_on_fill_slot,
    output logic          fill_active,
    output logic [5:0]    fill_slot,
    output logic          fill_release,
    output logic          fill_done
);

    logic [3:0]   expect_beat;
    logic [3:0]   expect_next;
    logic         expect_zero;
    logic [3:0]   expect_for_ready;
    logic [3:0]   expect_for_state;
    logic         match_for_ready;
    logic         match_for_state;
    logic         ready_if_match;
    logic         ready_if_other;
    logic         hold_valid;
    logic [3:0]   hold_beat;
    logic [2:0]   hold_age;
    logic         spare_valid;
    logic [3:0]   spare_beat;
    logic [255:0] spare_data;
    logic         old_readers;
    logic         accept;
    logic         match;
    logic         take;
    logic         ready_idle;
    logic         ready_taken;
    logic         ready_dropped;
    logic         drop_active;
    logic         hold_free;
    logic         hold_load;
    logic         hold_clock;
    logic         spare_clock;
    logic         hold_from_port;
    logic         spare_load;
    logic         hold_valid_next;
    logic         spare_valid_next;
    logic         write_want;
    logic         written;
    logic [9:0]   sram_read;
    logic [9:0]   sram_write;

    // beat acceptance
    // The late beat number is compared against three copies of the expected number, one each for the
    // valid flags, the writer state and the ready register, so that no compare drives them all.
    assign accept = fill_valid & fill_ready;
    assign match = (fill_beat == expect_beat);
    assign match_for_state = (fill_beat == expect_for_state);
    assign match_for_ready = (fill_beat == expect_for_ready);
    assign take = accept & match;
    assign drop_active = accept & ~take & fill_active;

    // The next expected beat is formed for a taken and for a dropped beat from registers, and the
    // late handshake and compare select between them last. Each copy of the number takes it through
    // its own compare.
    logic [3:0] expect_taken;
    logic [3:0] expect_dropped;

    function automatic logic [3:0] expect_after(input logic valid, input logic beat_match,
                                                input logic [3:0] kept, input logic [3:0] taken,
                                                input logic [3:0] dropped);
        if (!valid) begin
            expect_after = kept;
        end else if (beat_match) begin
            expect_after = taken;
        end else begin
            expect_after = dropped;
        end
    endfunction

    assign expect_taken = !fill_ready ? expect_beat : ((expect_beat == 4'd9) ? 4'd0 : expect_beat + 4'd1);
    assign expect_dropped = !fill_ready ? expect_beat : 4'd0;
    assign expect_next = expect_after(fill_valid, match, expect_beat, expect_taken, expect_dropped);

    // A taken beat goes to the holding register when that is free after this cycle, else to the spare
    // register. The spare is empty whenever the port is ready, so the holding register loads from the
    // port exactly when the spare is empty.
    assign hold_free = ~hold_valid | written;
    assign hold_from_port = ~spare_valid;
    assign hold_load = hold_free & (take | spare_valid);
    assign spare_load = take & ~hold_free;
    assign hold_valid_next = hold_load | (hold_valid & ~written);
    assign spare_valid_next = spare_load | (spare_valid & ~hold_free);

    // The data registers load on any handshake, a dropped beat included, which keeps the beat compare
    // out of their clock enables. A dropped beat is never marked valid. The holding register also
    // loads the port's data in any cycle in which it is free and the port is ready, whether or not a
    // beat comes, so that the late fill_valid stays out of its gate's enable: that gate leads the
    // register's 256 bits, which stand along the SRAM column, by the depth of their branch. Data so
    // loaded without a beat is never marked valid and never written.
    assign hold_clock = hold_free & (fill_ready | spare_valid);
    assign spare_clock = accept & ~hold_free;

    // The port stays low after a fill's last beat is taken until all its beats are written, so that
    // beats of two fills never meet in the registers. It is also low while beat 0 waits, which it
    // may do from the cycle it is taken whenever a pair is in the block, so the spare register only
    // covers a write that loses one cycle to a read. The next value is formed for each outcome of the
    // handshake, which comes late from the port, and selected by it last.
    assign ready_idle = ~(spare_valid & ~hold_free) & ~(~hold_free & (hold_beat == 4'd0))
                      & (~(spare_valid | ~hold_free) | (expect_beat != 4'd0));
    assign ready_taken = hold_free & (expect_beat != 4'd9)
                       & ~((expect_beat == 4'd0) & (pairs_present | pair_accepted));
    assign ready_dropped = ~(spare_valid & ~hold_free) & ~(spare_valid | ~hold_free);
    assign ready_if_match = fill_ready ? ready_taken : ready_idle;
    assign ready_if_other = fill_ready ? ready_dropped : ready_idle;

    // holding register, the single write data source
    logic hold_gclk;
    logic spare_gclk;

    clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (hold_clock),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (hold_gclk)
    );

    always_ff @(posedge hold_gclk) begin
        sram_wdata <= hold_from_port ? fill_data : spare_data;
    end

    clock_gate u_spare_gate (
        .clk     (clk),
        .enable  (spare_clock),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (spare_gclk)
    );

    always_ff @(posedge spare_gclk) begin
        spare_data <= fill_data;
    end

    // reads per SRAM
    always_comb begin
        for (int k = 0; k < 10; k++) begin
            if (k < 3) begin
                sram_read[k] = pair_read_valid;
            end else begin
                sram_read[k] = sram_word_read[k - 3];
            end
        end
    end

    // Beat 0 may be written at once when no pair that is not held is anywhere in the block, because
    // none can be an old reader. Otherwise the other units compare against a registered copy of the
    // slot and register their reader flags, and old_readers registers them once more, so beat 0 waits
    // three cycles until old_readers stands for the new slot and then until no old reader is left.
    // A late flag is safe because no new old reader can appear once the fill is ordered.
    assign write_want = hold_valid & ((hold_beat != 4'd0) | ~pairs_present | (hold_age[2] & ~old_readers));

    // A read has priority: beat k is written only in a cycle in which SRAM k has no read, and a
    // write that meets a read is retried in the next cycle.
    always_comb begin
        for (int k = 0; k < 10; k++) begin
            sram_write[k] = write_want & (hold_beat == 4'(k)) & ~sram_read[k];
            sram_ce[k] = sram_read[k] | sram_write[k];
            sram_we[k] = sram_write[k];
            if (!sram_read[k]) begin
                sram_addr[k] = fill_slot;
            end else if (k < 3) begin
                sram_addr[k] = pair_read_slot;
            end else begin
                sram_addr[k] = sram_word_slot[k - 3];
            end
        end
    end

    assign written = |sram_write;
    assign fill_done = written & (hold_beat == 4'd9);

    // The ready register is cleared one edge before the writer takes its reset and stays clear until
    // the writer leaves it, so no beat is accepted at an edge at which the writer is reset.
    always_ff @(posedge clk) begin
        if (!rst_port_n || !rst_n) begin
            fill_ready <= 1'b0;
        end else if (!fill_valid) begin
            fill_ready <= ready_idle;
        end else if (match_for_ready) begin
            fill_ready <= ready_if_match;
        end else begin
            fill_ready <= ready_if_other;
        end
    end

    // writer state
    // A beat other than 0 is expected only while a fill is active, so a handshake leaves the fill
    // active exactly when the beat is taken. The slot is loaded on any beat while a beat 0 is
    // expected, and only read while a fill is active.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_beat <= 4'd0;
            expect_for_ready <= 4'd0;
            expect_for_state <= 4'd0;
            hold_valid <= 1'b0;
            hold_beat <= 4'd0;
            hold_age <= 3'd0;
            spare_valid <= 1'b0;
            spare_beat <= 4'd0;
            fill_active <= 1'b0;
            fill_slot <= 6'd0;
            expect_zero <= 1'b1;
            fill_release <= 1'b0;
            old_readers <= 1'b0;
        end else begin
            old_readers <= reader_on_fill_slot;
            fill_release <= fill_done | drop_active;
            expect_beat <= expect_next;
            expect_for_ready <= expect_after(fill_valid, match_for_ready, expect_beat, expect_taken, expect_dropped);
            expect_for_state <= expect_after(fill_valid, match_for_state, expect_beat, expect_taken, expect_dropped);
            hold_valid <= hold_valid_next;
            spare_valid <= spare_valid_next;
            expect_zero <= accept ? ~(match_for_state & (expect_beat != 4'd9)) : expect_zero;

            if (hold_free) begin
                hold_beat <= hold_from_port ? expect_beat : spare_beat;
                hold_age <= 3'd0;
            end else begin
                hold_age <= {hold_age[1:0], 1'b1};
            end
            if (!hold_free && !spare_valid) begin
                spare_beat <= expect_beat;
            end

            // a beat out of order is dropped and the writer waits for a beat 0
            if (accept) begin
                fill_active <= match_for_state;
            end else begin
                fill_active <= fill_active & ~fill_done;
            end

            // While the port is ready for a beat 0, no beat waits and no fill is active, so the slot
            // may follow the port in every such cycle. It then holds the slot of the beat taken, and
            // the late fill_valid stays out of its enable.
            if (fill_ready && expect_zero) begin
                fill_slot <= fill_slot_in;
            end
        end
    end

endmodule
