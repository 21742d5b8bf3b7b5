// Pipelined complex multiply of x by y, by the conjugate of y (conj_y) or of x
// (conj_x), each part rounded half to even by 2^15 and saturated to 16 bits.
// The four products leave the first stage in carry-save form, the second
// reduces them to one sum and one carry vector for each part, the third adds
// the low and high halves side by side and the fourth rounds. With unity set
// and y at -1 (16'h8000, 0) the result is exactly x.
module lane_cmul (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic        conj_x,
  input  logic        conj_y,
  input  logic        unity,
  output logic [31:0] z
);

  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] y_re;
  logic [15:0] y_im;

  // Unity multiplies by -2^15 and negates the products, which gives exactly
  // x after the rounding step without a bypass path around the pipeline. The
  // -1 comes in on y from a register, so that no choice of operand sits in
  // front of the Booth rows.
  assign x_re = x[31:16];
  assign x_im = x[15:0];
  assign y_re = y[31:16];
  assign y_im = y[15:0];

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
  lane_booth u_ii (.multiplicand(x_im), .multiplier(y_im), .negate(~conj_x & ~conj_y), .sum(ii_sum), .carry(ii_carry));
  lane_booth u_ri (.multiplicand(x_re), .multiplier(y_im), .negate(conj_y), .sum(ri_sum), .carry(ri_carry));
  lane_booth u_ir (.multiplicand(x_im), .multiplier(y_re), .negate(unity | conj_x), .sum(ir_sum), .carry(ir_carry));

  // Bit 0 of a carry vector is always 0 and is not registered.
  logic [32:0] rr_sum_q;
  logic [32:1] rr_carry_q;
  logic [32:0] ii_sum_q;
  logic [32:1] ii_carry_q;
  logic [32:0] ri_sum_q;
  logic [32:1] ri_carry_q;
  logic [32:0] ir_sum_q;
  logic [32:1] ir_carry_q;

  always_ff @(posedge clk) begin
    rr_sum_q <= rr_sum;
    rr_carry_q <= rr_carry[32:1];
    ii_sum_q <= ii_sum;
    ii_carry_q <= ii_carry[32:1];
    ri_sum_q <= ri_sum;
    ri_carry_q <= ri_carry[32:1];
    ir_sum_q <= ir_sum;
    ir_carry_q <= ir_carry[32:1];
  end

  // real and imaginary parts in carry-save form
  logic [32:0] re_sum;
  logic [32:0] re_carry;
  logic [32:0] re_sum2;
  logic [32:0] re_carry2;
  logic [32:0] im_sum;
  logic [32:0] im_carry;
  logic [32:0] im_sum2;
  logic [32:0] im_carry2;

  lane_csa u_re_a (.a(rr_sum_q), .b({rr_carry_q, 1'b0}), .c(ii_sum_q), .sum(re_sum), .carry(re_carry));
  lane_csa u_re_b (.a(re_sum), .b(re_carry), .c({ii_carry_q, 1'b0}), .sum(re_sum2), .carry(re_carry2));
  lane_csa u_im_a (.a(ir_sum_q), .b({ir_carry_q, 1'b0}), .c(ri_sum_q), .sum(im_sum), .carry(im_carry));
  lane_csa u_im_b (.a(im_sum), .b(im_carry), .c({ri_carry_q, 1'b0}), .sum(im_sum2), .carry(im_carry2));

  logic [32:0] re_sum2_q;
  logic [32:1] re_carry2_q;
  logic [32:0] im_sum2_q;
  logic [32:1] im_carry2_q;

  always_ff @(posedge clk) begin
    re_sum2_q <= re_sum2;
    re_carry2_q <= re_carry2[32:1];
    im_sum2_q <= im_sum2;
    im_carry2_q <= im_carry2[32:1];
  end

  // The halves are added side by side, and the carry between them joins the
  // rounding step. Of the low half only bits 15 and 14 and the OR of the
  // others are kept.
  logic [16:0] re_low;
  logic [16:0] im_low;
  logic [1:0]  re_low_top_q;
  logic [1:0]  im_low_top_q;
  logic        re_sticky_q;
  logic        im_sticky_q;
  logic        re_carry16_q;
  logic        im_carry16_q;
  logic [16:0] re_high_q;
  logic [16:0] im_high_q;

  assign re_low = re_sum2_q[15:0] + {re_carry2_q[15:1], 1'b0};
  assign im_low = im_sum2_q[15:0] + {im_carry2_q[15:1], 1'b0};

  always_ff @(posedge clk) begin
    re_low_top_q <= re_low[15:14];
    im_low_top_q <= im_low[15:14];
    re_sticky_q <= |re_low[13:0];
    im_sticky_q <= |im_low[13:0];
    re_carry16_q <= re_low[16];
    im_carry16_q <= im_low[16];
    re_high_q <= re_sum2_q[32:16] + re_carry2_q[32:16];
    im_high_q <= im_sum2_q[32:16] + im_carry2_q[32:16];
  end

  // rounding and saturation
  logic [15:0] re_round;
  logic [15:0] im_round;

  lane_round15 u_re_round (
    .high    (re_high_q),
    .carry16 (re_carry16_q),
    .low_top (re_low_top_q),
    .sticky  (re_sticky_q),
    .rounded (re_round)
  );

  lane_round15 u_im_round (
    .high    (im_high_q),
    .carry16 (im_carry16_q),
    .low_top (im_low_top_q),
    .sticky  (im_sticky_q),
    .rounded (im_round)
  );

  always_ff @(posedge clk) begin
    z <= {re_round, im_round};
  end

endmodule
