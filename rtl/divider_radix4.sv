// Radix-4 restoring divider for a dividend at most the divisor. The cycle after the load forms three
// times the divisor, and each advance after that adds two quotient bits. The quotient including the
// digit of the current cycle is given combinationally, so the last digit can go straight into a
// result register: after QuotientWidth / 2 - 1 advances quotient_next is
// floor(dividend * 4^k / divisor), saturated to all ones when the dividend equals the divisor. The
// remainder is kept in two equal copies, so that each register bit drives fewer compares, and the
// load comes in four equal copies: one for each remainder copy, one for the divisor and one for the
// quotient.
module divider_radix4 #(
  parameter int Width = 18,
  parameter int QuotientWidth = 16
) (
  input  logic                     clk,
  input  logic [3:0]               load,
  input  logic                     advance,
  input  logic [Width-1:0]         dividend,
  input  logic [Width-1:0]         divisor,
  output logic [QuotientWidth-1:0] quotient_next
);

  localparam int Wide = Width + 2;
  localparam int Copies = 2;

  logic [Copies*Width-1:0]  remainder;
  logic [Width-1:0]         held_divisor;
  logic [Width-1:0]         triple_divisor;
  logic [Wide-1:0]          triple;
  logic [QuotientWidth-3:0] quotient;
  logic [1:0]               digit;
  logic [Width-1:0]         remainder_next;

  always_ff @(posedge clk) begin
    triple <= {2'b00, triple_divisor} + {1'b0, triple_divisor, 1'b0};
  end

  divider_digit #(
    .Width  (Width),
    .Bits   (2),
    .Copies (Copies)
  ) u_digit (
    .partial   (remainder),
    .multiples ({triple, 1'b0, held_divisor, 1'b0, 2'b00, held_divisor}),
    .digit     (digit),
    .remainder (remainder_next)
  );

  assign quotient_next = {quotient, digit};

  always_ff @(posedge clk) begin
    for (int c = 0; c < Copies; c++) begin
      if (load[c]) begin
        remainder[c*Width +: Width] <= dividend;
      end else if (advance) begin
        remainder[c*Width +: Width] <= remainder_next;
      end
    end
    if (load[2]) begin
      held_divisor <= divisor;
      triple_divisor <= divisor;
    end
    if (load[3]) begin
      quotient <= '0;
    end else if (advance) begin
      quotient <= quotient_next[QuotientWidth-3:0];
    end
  end

endmodule
