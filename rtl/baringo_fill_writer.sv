// Fill writer and SRAM port arbitration. A fill beat is taken into one holding register, which is
// also the write data of all ten SRAMs, and beat k is written to SRAM k at the fill's slot in a cycle
// in which that SRAM has no read. The fill is ordered when its beat 0 is taken: beat 0 is held until
// no pair that must see the old contents of the slot still has a word to read, and pairs accepted
// later on that slot are held in the request queue until beat 9 is written.
module baringo_fill_writer (
    input  logic          clk,
    input  logic          rst_n,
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

    // read of SRAM 3 + word_read_index for the dispatcher
    input  logic          word_read_valid,
    input  logic [2:0]    word_read_index,
    input  logic [5:0]    word_read_slot,

    // SRAM ports
    output logic [9:0]    sram_ce,
    output logic [9:0]    sram_we,
    output logic [5:0]    sram_addr [10],
    output logic [255:0]  sram_wdata,

    // ordering
    input  logic          reader_on_fill_slot,
    output logic          fill_active,
    output logic [5:0]    fill_slot,
    output logic          fill_release,
    output logic          fill_done
);

    logic [3:0]   expect_beat;
    logic [3:0]   expect_after;
    logic         hold_valid;
    logic [3:0]   hold_beat;
    logic [2:0]   hold_age;
    logic         old_readers;
    logic         accept;
    logic         take;
    logic         drop_active;
    logic         write_want;
    logic         written;
    logic [9:0]   sram_read;
    logic [9:0]   sram_write;

    // beat acceptance
    assign accept = fill_valid & fill_ready;
    assign take = accept & (fill_beat == expect_beat);
    assign drop_active = accept & (fill_beat != expect_beat) & fill_active;

    // holding register, the single write data source
    logic hold_gclk;

    clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (hold_gclk)
    );

    always_ff @(posedge hold_gclk) begin
        sram_wdata <= fill_data;
    end

    // reads per SRAM
    always_comb begin
        for (int k = 0; k < 10; k++) begin
            if (k < 3) begin
                sram_read[k] = pair_read_valid;
            end else begin
                sram_read[k] = word_read_valid & (word_read_index == 3'(k - 3));
            end
        end
    end

    // The other units compare against a registered copy of the slot and register their reader flags,
    // and old_readers registers them once more. So beat 0 waits three cycles after it is taken, until
    // old_readers stands for the new slot, and then until no old reader is left. A late flag is safe
    // because no new old reader can appear once the fill is ordered.
    assign write_want = hold_valid & ((hold_beat != 4'd0) | (hold_age[2] & ~old_readers));

    // a read has priority, the write retries next cycle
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
                sram_addr[k] = word_read_slot;
            end
        end
    end

    assign written = |sram_write;
    assign fill_done = written & (hold_beat == 4'd9);
    assign expect_after = (expect_beat == 4'd9) ? 4'd0 : expect_beat + 4'd1;

    // writer state
    // Only the beat compare sits behind the port. A beat other than 0 is expected only while a fill
    // is active, so a handshake leaves the fill active exactly when the beat is taken. The slot is
    // loaded on any beat while a beat 0 is expected, which is harmless because it is only read while a
    // fill is active.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_beat <= 4'd0;
            hold_valid <= 1'b0;
            hold_beat <= 4'd0;
            hold_age <= 3'd0;
            fill_active <= 1'b0;
            fill_slot <= 6'd0;
            fill_ready <= 1'b0;
            fill_release <= 1'b0;
            old_readers <= 1'b0;
        end else begin
            old_readers <= reader_on_fill_slot;
            hold_age <= {hold_age[1:0], 1'b1} & {3{hold_valid & ~written}};
            fill_release <= fill_done | drop_active;
            fill_ready <= (~hold_valid | written) & ~take;

            // a beat out of order is dropped and the writer waits for a beat 0
            if (accept) begin
                hold_valid <= take;
                hold_beat <= expect_beat;
                fill_active <= take;
                expect_beat <= take ? expect_after : 4'd0;
                if (expect_beat == 4'd0) begin
                    fill_slot <= fill_slot_in;
                end
            end else begin
                hold_valid <= hold_valid & ~written;
                fill_active <= fill_active & ~fill_done;
            end
        end
    end

endmodule
