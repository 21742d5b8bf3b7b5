// Division by 2^shift, rounded half to even, as a quotient and an increment.
module carrier_round (
  input  logic signed [11:0] value,
  input  logic [3:0]         shift,
  output logic signed [11:0] quotient,
  output logic               increment
);

  logic [26:0] extended;
  logic        round_bit;
  logic        sticky;

  assign extended = {{15{value[11]}}, value};
  assign quotient = 12'(extended >> shift);

  // bit below the quotient, and any bit under it
  always_comb begin
    round_bit = 1'b0;
    sticky = 1'b0;
    for (int b = 0; b < 15; b++) begin
      if (b + 1 == int'(shift)) begin
        round_bit = extended[b];
      end
      if (b + 1 < int'(shift)) begin
        sticky = sticky | extended[b];
      end
    end
  end

  assign increment = round_bit && (sticky || quotient[0]);

endmodule
