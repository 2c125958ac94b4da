// Relay registers in the band between the dispatcher and merge unit in the west and the column
// register stages under the tiles: one register stage on the tile bus and one on every column's
// credits, result beats and acknowledges, so that no single clock cycle spans the band.
module baringo_relay (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // tile bus from the dispatcher, and on to the column register stages
    input  logic          bus_valid,
    input  logic [3:0]    bus_tile,
    input  logic [1:0]    bus_kind,
    input  logic [252:0]  bus_data,
    output logic          relay_bus_valid,
    output logic [3:0]    relay_bus_tile,
    output logic [1:0]    relay_bus_kind,
    output logic [252:0]  relay_bus_data,

    // credits and result beats from the column register stages, and on to the dispatcher and merge
    input  logic [11:0]   column_pair_credit,
    input  logic [11:0]   column_disp_credit,
    input  logic [11:0]   column_link_valid,
    input  logic [767:0]  column_link_data,
    output logic [11:0]   pair_credit,
    output logic [11:0]   disp_credit,
    output logic [11:0]   link_valid,
    output logic [767:0]  link_data,

    // result acknowledges from the merge unit, and on to the column register stages
    input  logic [11:0]   link_ack,
    output logic [11:0]   column_link_ack
);

    // The wide bus register is clocked for valid beats only.
    logic bus_gclk;

    clock_gate u_bus_gate (
        .clk     (clk),
        .enable  (bus_valid),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (bus_gclk)
    );

    always_ff @(posedge bus_gclk) begin
        relay_bus_tile <= bus_tile;
        relay_bus_kind <= bus_kind;
        relay_bus_data <= bus_data;
    end

    // valids, credits and acknowledges
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            relay_bus_valid <= 1'b0;
            pair_credit <= '0;
            disp_credit <= '0;
            link_valid <= '0;
            column_link_ack <= '0;
        end else begin
            relay_bus_valid <= bus_valid;
            pair_credit <= column_pair_credit;
            disp_credit <= column_disp_credit;
            link_valid <= column_link_valid;
            column_link_ack <= link_ack;
        end
    end

    // result beats
    always_ff @(posedge clk) begin
        link_data <= column_link_data;
    end

endmodule
