// Rounded quotient saturated to -7..7, as 4-bit two's complement.
module carrier_saturate (
  input  logic signed [11:0] quotient,
  input  logic               increment,
  output logic [3:0]         result
);

  // q + increment lies in -7..7 unless q is 7 or more, or -8 or less
  always_comb begin
    if (quotient >= 12'sd7) begin
      result = 4'd7;
    end else if (quotient <= -12'sd8) begin
      result = 4'b1001;
    end else begin
      result = quotient[3:0] + {3'd0, increment};
    end
  end

endmodule
