// Divide by 2^15 rounding half to even, then saturate to 16 bits. The value
// arrives as its low 16 bits, added, and its upper bits in carry-save form
// with the carry out of the low half.
module lane_round15 (
  input  logic [15:0] low,
  input  logic [16:0] high_sum,
  input  logic [16:0] high_carry,
  input  logic        carry16,
  output logic [15:0] rounded
);

  logic        round_up;
  logic [16:0] high;
  logic [17:0] quotient;

  // The quotient is {high, low[15]}. Rounding up at an odd low[15] carries
  // into the high half, so that increment joins the high addition.
  assign round_up = low[14] & ((|low[13:0]) | low[15]);
  assign high = high_sum + high_carry + 17'(carry16) + 17'(low[15] & round_up);
  assign quotient = {high, low[15] ^ round_up};

  always_comb begin
    if (quotient[17:15] == 3'b000 || quotient[17:15] == 3'b111) begin
      rounded = quotient[15:0];
    end else begin
      rounded = quotient[17] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
