// Signed 16 x 16 multiply, radix-4 Booth rows reduced to carry-save form.
// The result is sum + carry modulo 2^33, negated when negate is set. A
// negated product flips the sign of every Booth digit, which stays exact
// even for -32,768 operands.
module lane_booth (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  logic [16:0]      digits;
  logic [8:0][32:0] rows;
  logic [32:0]      increments;

  assign digits = {multiplier, 1'b0};

  // booth rows
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        minus;
    logic [16:0] magnitude;
    logic [16:0] partial;

    assign triple = digits[2*k +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b100) | (triple == 3'b011);
    assign minus = triple[2] ^ negate;
    assign magnitude = one ? {multiplicand[15], multiplicand} : two ? {multiplicand, 1'b0} : 17'd0;
    assign partial = minus ? ~magnitude : magnitude;
    assign rows[k] = 33'({{16{partial[16]}}, partial} << (2 * k));
    assign increments[2*k] = minus;
    assign increments[2*k+1] = 1'b0;
  end

  assign increments[32:16] = '0;
  assign rows[8] = increments;

  // reduction tree
  logic [32:0] sum_a;
  logic [32:0] carry_a;
  logic [32:0] sum_b;
  logic [32:0] carry_b;
  logic [32:0] sum_c;
  logic [32:0] carry_c;
  logic [32:0] sum_d;
  logic [32:0] carry_d;
  logic [32:0] sum_e;
  logic [32:0] carry_e;
  logic [32:0] sum_f;
  logic [32:0] carry_f;

  lane_csa u_level1_a (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(sum_a), .carry(carry_a));
  lane_csa u_level1_b (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(sum_b), .carry(carry_b));
  lane_csa u_level1_c (.a(rows[6]), .b(rows[7]), .c(rows[8]), .sum(sum_c), .carry(carry_c));
  lane_csa u_level2_a (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_d), .carry(carry_d));
  lane_csa u_level2_b (.a(carry_b), .b(sum_c), .c(carry_c), .sum(sum_e), .carry(carry_e));
  lane_csa u_level3 (.a(sum_d), .b(carry_d), .c(sum_e), .sum(sum_f), .carry(carry_f));
  lane_csa u_level4 (.a(sum_f), .b(carry_f), .c(carry_e), .sum(sum), .carry(carry));

endmodule
