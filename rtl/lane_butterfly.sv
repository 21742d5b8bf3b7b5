// Radix-2 butterfly pipeline, nine register stages from operands to results.
// A forward stage adds first and then multiplies the difference by the
// twiddle, an inverse stage multiplies the odd operand by the conjugate
// twiddle first and then adds. In the Doppler stage both outputs of the sum
// stage are multiplied by the conjugate against two spectrum words, and the
// second spectrum word arrives on the twiddle port.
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
    .bypass     (a_q),
    .sum        (first_sum),
    .difference (first_diff)
  );

  // multipliers
  logic [31:0] twiddle_product;
  logic [31:0] even_product;

  // In the Doppler stage S times the conjugate of the difference is formed as
  // the conjugate of the difference times S, so that the multiplier takes its
  // operands straight from registers in every stage.
  lane_cmul u_twiddle_mul (
    .clk    (clk),
    .x      (first_diff),
    .y      (twiddle),
    .conj_x (doppler),
    .conj_y (inverse),
    .unity  (unity),
    .z      (twiddle_product)
  );

  lane_cmul u_doppler_mul (
    .clk    (clk),
    .x      (spectrum_a),
    .y      (first_sum),
    .conj_x (1'b0),
    .conj_y (1'b1),
    .unity  (1'b0),
    .z      (even_product)
  );

  // even operand alongside the multipliers
  logic [31:0] even_q1;
  logic [31:0] even_q2;
  logic [31:0] even_q3;
  logic [31:0] even_q4;

  always_ff @(posedge clk) begin
    even_q1 <= first_sum;
    even_q2 <= even_q1;
    even_q3 <= even_q2;
    even_q4 <= even_q3;
  end

  // inverse sum and difference
  lane_addsub u_inverse (
    .clk        (clk),
    .combine    (inverse),
    .halve      (halve & inverse),
    .x          (even_q4),
    .y          (twiddle_product),
    .bypass     (doppler ? even_product : even_q4),
    .sum        (a_out),
    .difference (b_out)
  );

endmodule
