// Column register at the foot of one tile column (tiles COLUMN, COLUMN + 4 and COLUMN + 8)
module baringo_column #(
    parameter logic [1:0] COLUMN = 2'd0
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // tile bus from the dispatcher
    input  logic          bus_valid,
    input  logic [3:0]    bus_tile,
    input  logic [1:0]    bus_kind,
    input  logic [252:0]  bus_data,

    // tile bus into the column
    output logic          column_bus_valid,
    output logic [3:0]    column_bus_tile,
    output logic [1:0]    column_bus_kind,
    output logic [252:0]  column_bus_data,

    // from the column's tiles, row 0 first
    input  logic [2:0]    tile_pair_credit,
    input  logic [2:0]    tile_disp_credit,
    input  logic [2:0]    tile_link_valid,
    input  logic [191:0]  tile_link_data,
    output logic [2:0]    tile_link_ack,

    // to the dispatcher and the merge unit
    output logic [2:0]    pair_credit,
    output logic [2:0]    disp_credit,
    output logic [2:0]    link_valid,
    output logic [191:0]  link_data,
    input  logic [2:0]    link_ack,

    // synchronous reset of the column's tiles, one cycle after the column's own
    output logic          tile_rst_n
);

    // The tiles take their reset from this register at the foot of their column rather than from the
    // top's reset pipeline register, which reached the far tiles only after about 600 ps of wire and
    // buffers on the top's first global routes.
    always_ff @(posedge clk) begin
        tile_rst_n <= rst_n;
    end

    // Only beats for this column's tiles are passed up, and the wide register is clocked for them only.
    logic beat_here;
    logic bus_gclk;

    assign beat_here = bus_valid & (bus_tile[1:0] == COLUMN);

    clock_gate u_bus_gate (
        .clk     (clk),
        .enable  (beat_here),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (bus_gclk)
    );

    always_ff @(posedge bus_gclk) begin
        column_bus_tile <= bus_tile;
        column_bus_kind <= bus_kind;
        column_bus_data <= bus_data;
    end

    // valids, credits and acknowledges
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column_bus_valid <= 1'b0;
            pair_credit <= '0;
            disp_credit <= '0;
            link_valid <= '0;
            tile_link_ack <= '0;
        end else begin
            column_bus_valid <= beat_here;
            pair_credit <= tile_pair_credit;
            disp_credit <= tile_disp_credit;
            link_valid <= tile_link_valid;
            tile_link_ack <= link_ack;
        end
    end

    // result beats
    always_ff @(posedge clk) begin
        link_data <= tile_link_data;
    end

endmodule
