// Pipelined complex multiply of x by y, or by the conjugate of y when conj is
// set, each part rounded half to even by 2^15 and saturated to 16 bits. The
// four products leave the first stage in carry-save form, the second adds
// them up to the rounding point and the third finishes and rounds. With
// unity set the result is exactly x.
module lane_cmul (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic        conj,
  input  logic        unity,
  output logic [31:0] z
);

  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] y_re;
  logic [15:0] y_im;

  // Unity multiplies by -2^15 and negates the products, which gives exactly
  // x after the rounding step without a bypass path around the pipeline.
  assign x_re = x[31:16];
  assign x_im = x[15:0];
  assign y_re = unity ? 16'h8000 : y[31:16];
  assign y_im = unity ? 16'h0000 : y[15:0];

  // products in carry-save form
  logic [32:0] rr_sum;
  logic [32:0] rr_carry;
  logic [32:0] ii_sum;
  logic [32:0] ii_carry;
  logic [32:0] ri_sum;
  logic [32:0] ri_carry;
  logic [32:0] ir_sum;
  logic [32:0] ir_carry;

  lane_booth u_rr (.multiplicand(x_re), .multiplier(y_re), .negate(unity), .sum(rr_sum), .carry(rr_carry));
  lane_booth u_ii (.multiplicand(x_im), .multiplier(y_im), .negate(~conj), .sum(ii_sum), .carry(ii_carry));
  lane_booth u_ri (.multiplicand(x_re), .multiplier(y_im), .negate(conj), .sum(ri_sum), .carry(ri_carry));
  lane_booth u_ir (.multiplicand(x_im), .multiplier(y_re), .negate(unity), .sum(ir_sum), .carry(ir_carry));

  logic [32:0] rr_sum_q;
  logic [32:0] rr_carry_q;
  logic [32:0] ii_sum_q;
  logic [32:0] ii_carry_q;
  logic [32:0] ri_sum_q;
  logic [32:0] ri_carry_q;
  logic [32:0] ir_sum_q;
  logic [32:0] ir_carry_q;

  always_ff @(posedge clk) begin
    rr_sum_q <= rr_sum;
    rr_carry_q <= rr_carry;
    ii_sum_q <= ii_sum;
    ii_carry_q <= ii_carry;
    ri_sum_q <= ri_sum;
    ri_carry_q <= ri_carry;
    ir_sum_q <= ir_sum;
    ir_carry_q <= ir_carry;
  end

  // real and imaginary sums
  logic [32:0] re_sum;
  logic [32:0] re_carry;
  logic [32:0] re_sum2;
  logic [32:0] re_carry2;
  logic [32:0] im_sum;
  logic [32:0] im_carry;
  logic [32:0] im_sum2;
  logic [32:0] im_carry2;

  lane_csa u_re_a (.a(rr_sum_q), .b(rr_carry_q), .c(ii_sum_q), .sum(re_sum), .carry(re_carry));
  lane_csa u_re_b (.a(re_sum), .b(re_carry), .c(ii_carry_q), .sum(re_sum2), .carry(re_carry2));
  lane_csa u_im_a (.a(ir_sum_q), .b(ir_carry_q), .c(ri_sum_q), .sum(im_sum), .carry(im_carry));
  lane_csa u_im_b (.a(im_sum), .b(im_carry), .c(ri_carry_q), .sum(im_sum2), .carry(im_carry2));

  // The low half is added here, the high half after the rounding decision.
  logic [16:0] re_low;
  logic [16:0] im_low;
  logic [15:0] re_low_q;
  logic [15:0] im_low_q;
  logic        re_carry16_q;
  logic        im_carry16_q;
  logic [16:0] re_high_sum_q;
  logic [16:0] re_high_carry_q;
  logic [16:0] im_high_sum_q;
  logic [16:0] im_high_carry_q;

  assign re_low = re_sum2[15:0] + re_carry2[15:0];
  assign im_low = im_sum2[15:0] + im_carry2[15:0];

  always_ff @(posedge clk) begin
    re_low_q <= re_low[15:0];
    im_low_q <= im_low[15:0];
    re_carry16_q <= re_low[16];
    im_carry16_q <= im_low[16];
    re_high_sum_q <= re_sum2[32:16];
    re_high_carry_q <= re_carry2[32:16];
    im_high_sum_q <= im_sum2[32:16];
    im_high_carry_q <= im_carry2[32:16];
  end

  // rounding and saturation
  logic [15:0] re_round;
  logic [15:0] im_round;

  lane_round15 u_re_round (
    .low        (re_low_q),
    .high_sum   (re_high_sum_q),
    .high_carry (re_high_carry_q),
    .carry16    (re_carry16_q),
    .rounded    (re_round)
  );

  lane_round15 u_im_round (
    .low        (im_low_q),
    .high_sum   (im_high_sum_q),
    .high_carry (im_high_carry_q),
    .carry16    (im_carry16_q),
    .rounded    (im_round)
  );

  always_ff @(posedge clk) begin
    z <= {re_round, im_round};
  end

endmodule
