// 64 x 256 single-port SRAM with registered read data
module sram_64x256 (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    logic [255:0] macro_rdata;
    logic         read_pending;

    fakeram7_64x256 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

    // read data register, loaded only after a read
    always_ff @(posedge clk) begin
        read_pending <= ce & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end
    end

endmodule
