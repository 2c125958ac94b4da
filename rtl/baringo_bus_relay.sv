// Tile bus relay: one register stage between the dispatcher's bus register, which stands beside the
// SRAM column on the west, and the column registers at the feet of the four tile columns. On the routed
// top the bus took about 450 um of wire from the bus register to column 3's feet in one cycle and missed
// setup by 49.6 ps at the slow corner; with the relay in the band each cycle covers about half of it.
// Every beat passes the relay, so all tiles see the bus one cycle later and in the same order.
module baringo_bus_relay (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // tile bus from the dispatcher
    input  logic          bus_valid,
    input  logic [3:0]    bus_tile,
    input  logic [1:0]    bus_kind,
    input  logic [252:0]  bus_data,

    // tile bus to the column registers
    output logic          relay_valid,
    output logic [3:0]    relay_tile,
    output logic [1:0]    relay_kind,
    output logic [252:0]  relay_data
);

    // The wide register is clocked only for a beat.
    logic relay_gclk;

    clock_gate u_relay_gate (
        .clk     (clk),
        .enable  (bus_valid),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (relay_gclk)
    );

    always_ff @(posedge relay_gclk) begin
        relay_tile <= bus_tile;
        relay_kind <= bus_kind;
        relay_data <= bus_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            relay_valid <= 1'b0;
        end else begin
            relay_valid <= bus_valid;
        end
    end

endmodule
