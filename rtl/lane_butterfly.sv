// Radix-2 butterfly pipeline, eight register stages from operands to results.
// A forward stage adds first and then multiplies the difference by the
// twiddle, an inverse stage multiplies the odd operand by the conjugate
// twiddle first and then adds. In the Doppler stage both outputs of the sum
// stage are multiplied by the conjugate against two spectrum words.
module lane_butterfly (
  input  logic        clk,
  input  logic        inverse,
  input  logic        doppler,
  input  logic        halve,
  input  logic [31:0] a_in,
  input  logic [31:0] b_in,
  input  logic [31:0] twiddle,
  input  logic        unity,
  input  logic [31:0] spectrum_a,
  input  logic [31:0] spectrum_b,
  output logic [31:0] a_out,
  output logic [31:0] b_out
);

  // operand registers
  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a_in;
    b_q <= b_in;
  end

  // forward sum and difference
  logic [31:0] first_sum;
  logic [31:0] first_diff;

  lane_addsub u_forward (
    .clk        (clk),
    .combine    (~inverse),
    .halve      (halve & ~inverse),
    .x          (a_q),
    .y          (b_q),
    .sum        (first_sum),
    .difference (first_diff)
  );

  // multipliers
  logic [31:0] twiddle_x;
  logic [31:0] twiddle_y;
  logic [31:0] twiddle_product;
  logic [31:0] even_product;

  assign twiddle_x = doppler ? spectrum_b : first_diff;
  assign twiddle_y = doppler ? first_diff : twiddle;

  lane_cmul u_twiddle_mul (
    .clk   (clk),
    .x     (twiddle_x),
    .y     (twiddle_y),
    .conj  (inverse | doppler),
    .unity (unity),
    .z     (twiddle_product)
  );

  lane_cmul u_doppler_mul (
    .clk   (clk),
    .x     (spectrum_a),
    .y     (first_sum),
    .conj  (1'b1),
    .unity (1'b0),
    .z     (even_product)
  );

  // even operand alongside the multipliers
  logic [31:0] even_q1;
  logic [31:0] even_q2;
  logic [31:0] even_q3;

  always_ff @(posedge clk) begin
    even_q1 <= first_sum;
    even_q2 <= even_q1;
    even_q3 <= even_q2;
  end

  // inverse sum and difference
  lane_addsub u_inverse (
    .clk        (clk),
    .combine    (inverse),
    .halve      (halve & inverse),
    .x          (doppler ? even_product : even_q3),
    .y          (twiddle_product),
    .sum        (a_out),
    .difference (b_out)
  );

endmodule
