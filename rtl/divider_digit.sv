// One digit of restoring division in radix 2^Bits. The shifted partial remainder is compared with
// every multiple of the divisor at once, and the largest multiple that fits is subtracted. A partial
// remainder equal to the divisor gives the largest digit and keeps the remainder, so such a quotient
// saturates to all ones. The partial remainder comes in Copies equal register copies, each read by
// a share of the compares, to keep the fan-out of every register bit small.
module divider_digit #(
  parameter int Width = 18,
  parameter int Bits = 2,
  parameter int Copies = 1
) (
  input  logic [Copies*Width-1:0]               partial,
  input  logic [((1<<Bits)-1)*(Width+Bits)-1:0] multiples,
  output logic [Bits-1:0]                       digit,
  output logic [Width-1:0]                      remainder
);

  localparam int Count = (1 << Bits) - 1;
  localparam int Wide = Width + Bits;

  logic [Wide:0]    difference [Count+1];
  logic [Count+1:0] fits;
  logic [Count:0]   chosen;

  assign difference[0] = {1'b0, partial[Width-1:0], Bits'(0)};
  assign fits[0] = 1'b1;
  assign fits[Count+1] = 1'b0;

  for (genvar k = 1; k <= Count; k++) begin : g_compare
    localparam int Copy = (k - 1) % Copies;

    assign difference[k] = {1'b0, partial[Copy*Width +: Width], Bits'(0)} - {1'b0, multiples[(k-1)*Wide +: Wide]};
    assign fits[k] = ~difference[k][Wide];
  end

  // The fits are a thermometer code, so the largest multiple that fits is where it ends
  for (genvar k = 0; k <= Count; k++) begin : g_choose
    assign chosen[k] = fits[k] & ~fits[k+1];
  end

  always_comb begin
    digit = '0;
    remainder = '0;
    for (int k = 0; k <= Count; k++) begin
      digit = digit | (Bits'(k) & {Bits{chosen[k]}});
      remainder = remainder | (difference[k][Width-1:0] & {Width{chosen[k]}});
    end
  end

endmodule
