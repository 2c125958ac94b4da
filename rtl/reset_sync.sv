// Reset synchronizer, asserted asynchronously and released after two clock edges
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    // The cells only have an inverted output. The first stage clears on reset and the second
    // presets, so QN of the second stage is low in reset and rises on the second edge after release.
    logic first_qn;
    logic second_qn;

    DFFASRHQNx1_ASAP7_75t_R u_first (
        .QN     (first_qn),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .QN     (second_qn),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .CLK    (clk)
    );

    // tester drives the reset directly
    assign rst_sync_n = test_mode ? rst_n : second_qn;

endmodule
