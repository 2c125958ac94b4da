// Integrated clock gate with scan enable
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    input  logic rst_n,
    output logic gclk
);

    // A synchronous reset must reach the gated registers, so reset opens the gate.
    logic enable_int;

    assign enable_int = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gclk),
        .ENA  (enable_int),
        .SE   (scan_en),
        .CLK  (clk)
    );

endmodule
