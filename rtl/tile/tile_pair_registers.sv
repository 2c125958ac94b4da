// Next-pair register, written by beats 0 and 1 of the tile bus
module tile_pair_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         write_base,
    input  logic         write_direction,
    input  logic [252:0] bus_data,
    input  logic         take,

    output logic         full,
    output logic [179:0] base_q,
    output logic [179:0] direction_q,
    output logic [25:0]  tmin_q,
    output logic [25:0]  tmax_q
);

    logic base_valid_q;
    logic direction_valid_q;
    logic base_clk;
    logic direction_clk;

    clock_gate u_base_gate (
        .clk     (clk),
        .enable  (write_base),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (base_clk)
    );

    clock_gate u_direction_gate (
        .clk     (clk),
        .enable  (write_direction),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (direction_clk)
    );

    always_ff @(posedge base_clk) begin
        base_q <= bus_data[179:0];
        tmin_q <= bus_data[205:180];
        tmax_q <= bus_data[231:206];
    end

    always_ff @(posedge direction_clk) begin
        direction_q <= bus_data[179:0];
    end

    // The walk reads the register for the last time in the cycle it takes it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_valid_q <= 1'b0;
            direction_valid_q <= 1'b0;
        end else begin
            if (take) begin
                base_valid_q <= 1'b0;
                direction_valid_q <= 1'b0;
            end
            if (write_base) begin
                base_valid_q <= 1'b1;
            end
            if (write_direction) begin
                direction_valid_q <= 1'b1;
            end
        end
    end

    assign full = base_valid_q && direction_valid_q;

endmodule
