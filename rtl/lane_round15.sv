// Divide by 2^15 rounding half to even, then saturate to 16 bits. The value
// arrives as its upper 17 bits and the carry out of its low 16 bits, still to
// be added to them, and as bits 15 and 14 of the low half (low_top) with the
// OR of bits 13 to 0 (sticky).
module lane_round15 (
  input  logic [16:0] high,
  input  logic        carry16,
  input  logic [1:0]  low_top,
  input  logic        sticky,
  output logic [15:0] rounded
);

  logic        round_up;
  logic [17:0] quotient;

  // The quotient before rounding is {high + carry16, low_top[1]}, so the carry
  // and the rounding increment go in together as one two-bit addend.
  assign round_up = low_top[0] & (sticky | low_top[1]);
  assign quotient = {high, low_top[1]} + {16'd0, carry16, round_up};

  // saturation
  always_comb begin
    if (quotient[17:15] == 3'b000 || quotient[17:15] == 3'b111) begin
      rounded = quotient[15:0];
    end else begin
      rounded = quotient[17] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
