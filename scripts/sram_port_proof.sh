#!/usr/bin/env bash
# Sequential equivalence of the SRAM ports: the dispatcher and fill writer of this tree against those
# of a reference commit. Since that commit the writer takes the word SRAMs' reads from the
# dispatcher's register copies of its launch decision, and the holding register's gate no longer
# waits for fill_valid, so the register may load the port's data in a cycle without a beat. Both
# pairs get the same inputs from the same all-zero start, and a miter compares every output of the
# two pairs in every cycle, the SRAM write data in every cycle with a write; ABC's dprove must prove
# that no input sequence makes them differ.
#
# Model: the setup unit's out_valid and its copy are one input here, since the two registers load the
# same value under the same reset. Each clock gate becomes the enable of the registers behind it, so
# that a gated register loads in exactly the cycles in which its gate passes an edge. An x of the RTL
# (an unread default) is 0 in both pairs.
#
# usage: scripts/sram_port_proof.sh REFERENCE_COMMIT OUT_DIR [RTL_DIR]
# RTL_DIR (default rtl) names the tree's RTL, so that a changed copy can be tried.
set -euo pipefail
reference=${1:?reference commit}
out=${2:?output folder}
rtl=${3:-rtl}
command -v yosys >/dev/null || { echo "SRAM port proof: FAIL, yosys is missing"; exit 1; }
command -v yosys-abc >/dev/null || { echo "SRAM port proof: FAIL, yosys-abc is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# both pairs with their clock gates as register enables (scripts/gates_as_enables.py), the
# reference's modules renamed
here=$(dirname "$0")
for unit in baringo_dispatch baringo_fill_writer; do
    git show "$reference:rtl/$unit.sv" | sed "s/^module $unit\b/module ${unit}_reference/" > "$out/${unit}_reference_gated.sv" \
        || { echo "SRAM port proof: FAIL, $unit.sv of $reference not read"; exit 1; }
    python3 "$here/gates_as_enables.py" "$out/${unit}_reference_gated.sv" "$out/${unit}_reference.sv" \
        || { echo "SRAM port proof: FAIL, the gates of $unit.sv of $reference not rewritten"; exit 1; }
    python3 "$here/gates_as_enables.py" "$rtl/$unit.sv" "$out/$unit.sv" \
        || { echo "SRAM port proof: FAIL, the gates of $rtl/$unit.sv not rewritten"; exit 1; }
done

cat > "$out/miter.sv" <<'SV'
module miter (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          rst_rotation_n,
    input  logic          rst_stream_n,
    input  logic          rst_fill_n,
    input  logic          rst_fill_port_n,
    input  logic          scan_en,
    input  logic          setup_start,
    input  logic [5:0]    setup_start_slot,
    input  logic          setup_out_valid,
    input  logic [255:0]  setup_beat0,
    input  logic [255:0]  setup_beat1,
    input  logic [19:0]   setup_ray_id,
    input  logic [7:0]    setup_exponent,
    input  logic [11:0]   tile_mask,
    input  logic [252:0]  word_data,
    input  logic [11:0]   pair_credit,
    input  logic [11:0]   disp_credit,
    input  logic          order_full,
    input  logic          fill_valid,
    input  logic [5:0]    fill_slot_in,
    input  logic [3:0]    fill_beat,
    input  logic [255:0]  fill_data,
    input  logic          pair_read_valid,
    input  logic [5:0]    pair_read_slot,
    input  logic          pair_accepted,
    input  logic          queue_pairs,
    input  logic          queue_reader,
    output logic          differ
);
    // one output bundle a pair
    localparam int W = 1 + 1 + 4 + 2 + 253 + 1 + 4 + 20 + 8 + 1 + 1
                     + 1 + 10 + 10 + 60 + 256 + 1 + 6 + 1 + 1;
    logic [W-1:0] bundle [2];

    for (genvar p = 0; p < 2; p++) begin : g_pair
        logic          setup_room;
        logic          bus_valid;
        logic [3:0]    bus_tile;
        logic [1:0]    bus_kind;
        logic [252:0]  bus_data;
        logic          order_push;
        logic [3:0]    order_tile;
        logic [19:0]   order_ray_id;
        logic [7:0]    order_exponent;
        logic          pairs_present;
        logic          reader_on_fill_slot;
        logic          fill_ready;
        logic [9:0]    sram_ce;
        logic [9:0]    sram_we;
        logic [5:0]    sram_addr [10];
        logic [255:0]  sram_wdata;
        logic          fill_active;
        logic [5:0]    fill_slot;
        logic          fill_release;
        logic          fill_done;

        if (p == 0) begin : g_reference
            logic          word_read_valid;
            logic [2:0]    word_read_index;
            logic [5:0]    word_read_slot;
            baringo_dispatch_reference u_dispatch (
                .clk, .rst_n, .rst_rotation_n, .rst_stream_n, .scan_en,
                .setup_start, .setup_start_slot, .setup_room, .setup_out_valid,
                .setup_beat0, .setup_beat1, .setup_ray_id, .setup_exponent, .tile_mask,
                .word_read_valid, .word_read_index, .word_read_slot, .word_data,
                .bus_valid, .bus_tile, .bus_kind, .bus_data, .pair_credit, .disp_credit,
                .order_push, .order_tile, .order_ray_id, .order_exponent, .order_full,
                .fill_slot, .pairs_present, .reader_on_fill_slot);
            baringo_fill_writer_reference u_fill (
                .clk, .rst_n (rst_fill_n), .rst_port_n (rst_fill_port_n), .scan_en,
                .fill_valid, .fill_ready, .fill_slot_in, .fill_beat, .fill_data,
                .pair_read_valid, .pair_read_slot,
                .word_read_valid, .word_read_index, .word_read_slot,
                .sram_ce, .sram_we, .sram_addr, .sram_wdata, .pair_accepted,
                .pairs_present (queue_pairs | pairs_present),
                .reader_on_fill_slot (queue_reader | reader_on_fill_slot),
                .fill_active, .fill_slot, .fill_release, .fill_done);
        end else begin : g_tree
            logic [6:0]    sram_word_read;
            logic [5:0]    sram_word_slot [7];
            baringo_dispatch u_dispatch (
                .clk, .rst_n, .rst_rotation_n, .rst_stream_n, .scan_en,
                .setup_start, .setup_start_slot, .setup_room, .setup_out_valid,
                .setup_out_valid_copy (setup_out_valid),
                .setup_beat0, .setup_beat1, .setup_ray_id, .setup_exponent, .tile_mask,
                .sram_word_read, .sram_word_slot, .word_data,
                .bus_valid, .bus_tile, .bus_kind, .bus_data, .pair_credit, .disp_credit,
                .order_push, .order_tile, .order_ray_id, .order_exponent, .order_full,
                .fill_slot, .pairs_present, .reader_on_fill_slot);
            baringo_fill_writer u_fill (
                .clk, .rst_n (rst_fill_n), .rst_port_n (rst_fill_port_n), .scan_en,
                .fill_valid, .fill_ready, .fill_slot_in, .fill_beat, .fill_data,
                .pair_read_valid, .pair_read_slot,
                .sram_word_read, .sram_word_slot,
                .sram_ce, .sram_we, .sram_addr, .sram_wdata, .pair_accepted,
                .pairs_present (queue_pairs | pairs_present),
                .reader_on_fill_slot (queue_reader | reader_on_fill_slot),
                .fill_active, .fill_slot, .fill_release, .fill_done);
        end

        assign bundle[p] = {setup_room, bus_valid, bus_tile, bus_kind, bus_data, order_push,
                            order_tile, order_ray_id, order_exponent, pairs_present,
                            reader_on_fill_slot, fill_ready, sram_ce, sram_we,
                            sram_addr[0], sram_addr[1], sram_addr[2], sram_addr[3], sram_addr[4],
                            sram_addr[5], sram_addr[6], sram_addr[7], sram_addr[8], sram_addr[9],
                            |sram_we ? sram_wdata : 256'd0, fill_active, fill_slot, fill_release,
                            fill_done};
    end

    assign differ = |(bundle[0] ^ bundle[1]);
endmodule
SV

yosys -q -l "$out/yosys.log" -p "read_slang $out/baringo_dispatch_reference.sv \
    $out/baringo_fill_writer_reference.sv $out/baringo_dispatch.sv $out/baringo_fill_writer.sv $out/miter.sv \
    --top miter; hierarchy -top miter; proc; flatten; memory -nomap; memory_map; opt_clean; setundef -init -zero; setundef -undriven -zero; \
    opt; async2sync; dffunmap; techmap; opt -fast; dffunmap; techmap; aigmap; setundef -zero; opt_clean; stat; write_aiger -zinit $out/miter.aig" > /dev/null 2>&1 \
    || { echo "SRAM port proof: FAIL, the miter was not built, see $out/yosys.log"; exit 1; }

timeout 1800 yosys-abc -c "read $out/miter.aig; print_stats; dprove -v" > "$out/dprove.log" 2>&1 \
    || { echo "SRAM port proof: FAIL, ABC stopped or timed out, see $out/dprove.log"; exit 1; }
if grep -q 'Networks are equivalent' "$out/dprove.log"; then
    echo "SRAM port proof: PASS, the dispatcher and fill writer act at their ports as those of $reference ($(grep -m1 'Networks are equivalent' "$out/dprove.log"))"
elif grep -qi 'NOT EQUIVALENT\|are not equivalent' "$out/dprove.log"; then
    echo "SRAM port proof: FAIL, the pairs differ, see $out/dprove.log"
    exit 1
else
    echo "SRAM port proof: FAIL, no answer, see $out/dprove.log"
    exit 1
fi
