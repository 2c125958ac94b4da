// Radix-16 restoring divider for a dividend below the divisor. The cycle after the load forms the
// fifteen multiples of the divisor, and each advance after that adds four quotient bits from fifteen
// parallel compares. After QuotientWidth / 4 advances the quotient register holds
// floor(dividend * 16^k / divisor), and the remainder flag gives the sticky bit for rounding. The
// remainder is kept in three equal copies, each read by five of the compares, and the divisor in
// five, each read by three of the multiples, so no register bit drives more than a few gates. The
// load comes in nine equal copies as well: bits 0 to 2 load the remainder copies, bits 3 to 7 the
// divisor copies and bit 8 clears the quotient.
module divider_radix16 #(
  parameter int Width = 29,
  parameter int QuotientWidth = 28
) (
  input  logic                     clk,
  input  logic [8:0]               load,
  input  logic                     advance,
  input  logic [Width-1:0]         dividend,
  input  logic [Width-1:0]         divisor,
  output logic [QuotientWidth-1:0] quotient,
  output logic                     remainder_nonzero
);

  localparam int Wide = Width + 4;
  localparam int Copies = 3;
  localparam int DivisorCopies = 5;

  logic [Copies*Width-1:0] remainder;
  logic [DivisorCopies*Width-1:0] held_divisor;
  logic [15*Wide-1:0]      multiples;
  logic [3:0]              digit;
  logic [Width-1:0]        remainder_next;

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 15; k++) begin
      multiples[(k-1)*Wide +: Wide] <= Wide'(held_divisor[((k-1)%DivisorCopies)*Width +: Width]) * Wide'(k);
    end
  end

  divider_digit #(
    .Width  (Width),
    .Bits   (4),
    .Copies (Copies)
  ) u_digit (
    .partial   (remainder),
    .multiples (multiples),
    .digit     (digit),
    .remainder (remainder_next)
  );

  always_ff @(posedge clk) begin
    for (int c = 0; c < Copies; c++) begin
      if (load[c]) begin
        remainder[c*Width +: Width] <= dividend;
      end else if (advance) begin
        remainder[c*Width +: Width] <= remainder_next;
      end
    end
    for (int c = 0; c < DivisorCopies; c++) begin
      if (load[Copies + c]) begin
        held_divisor[c*Width +: Width] <= divisor;
      end
    end
    if (load[8]) begin
      quotient <= '0;
    end else if (advance) begin
      quotient <= {quotient[QuotientWidth-5:0], digit};
    end
  end

  assign remainder_nonzero = (remainder[Width-1:0] != '0);

endmodule
