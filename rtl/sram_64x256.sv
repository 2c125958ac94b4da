// 64 x 256 single-port SRAM with registered read data. With CLEAR_IDLE set, the read data register
// holds a word for the one cycle after its read and zero in every other cycle, so that the words of
// several SRAMs read one at a time can be joined by an OR beside them.
module sram_64x256 #(
    parameter bit CLEAR_IDLE = 1'b0
) (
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

    // read data register, loaded after a read, else held or cleared
    always_ff @(posedge clk) begin
        read_pending <= ce & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end else if (CLEAR_IDLE) begin
            rdata <= '0;
        end
    end

endmodule
