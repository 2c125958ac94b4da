// Behaviour of the ASAP7 cell as its Liberty gives it, for simulating the RTL outside sign-off
module DFFASRHQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    input  logic CLK
);

    // SETN low clears the inverted state, and wins when both are low
    always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= !D;
    end

endmodule
