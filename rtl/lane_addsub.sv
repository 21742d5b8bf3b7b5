// Butterfly sum and difference over two register stages: x + y and x - y,
// halved with rounding half to even when asked and saturated to 16 bits.
// With combine clear the sum takes bypass and the difference takes y,
// unchanged. A caller that chooses its pass-through word does so on bypass,
// away from the adders.
module lane_addsub (
  input  logic        clk,
  input  logic        combine,
  input  logic        halve,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] bypass,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  // The rounding bit of a halved sum depends only on its two low bits, so
  // it joins the addition as an extra 2 and the second stage only shifts.
  function automatic logic [17:0] add_rounded(input logic [15:0] a, input logic [15:0] b, input logic subtract,
                                              input logic halve_sum);
    logic [1:0] low;
    logic       round_up;
    low = subtract ? a[1:0] - b[1:0] : a[1:0] + b[1:0];
    round_up = halve_sum & low[1] & low[0];
    if (subtract) begin
      add_rounded = 18'(signed'(a)) - 18'(signed'(b)) + {16'd0, round_up, 1'b0};
    end else begin
      add_rounded = 18'(signed'(a)) + 18'(signed'(b)) + {16'd0, round_up, 1'b0};
    end
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value, input logic halve_sum);
    logic [16:0] scaled;
    scaled = halve_sum ? value[17:1] : value[16:0];
    if (scaled[16] != scaled[15]) begin
      saturate = scaled[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = scaled[15:0];
    end
  endfunction

  // full-width sums
  logic [17:0] sum_re_q;
  logic [17:0] sum_im_q;
  logic [17:0] diff_re_q;
  logic [17:0] diff_im_q;

  always_ff @(posedge clk) begin
    if (combine) begin
      sum_re_q <= add_rounded(x[31:16], y[31:16], 1'b0, halve);
      sum_im_q <= add_rounded(x[15:0], y[15:0], 1'b0, halve);
      diff_re_q <= add_rounded(x[31:16], y[31:16], 1'b1, halve);
      diff_im_q <= add_rounded(x[15:0], y[15:0], 1'b1, halve);
    end else begin
      sum_re_q <= 18'(signed'(bypass[31:16]));
      sum_im_q <= 18'(signed'(bypass[15:0]));
      diff_re_q <= 18'(signed'(y[31:16]));
      diff_im_q <= 18'(signed'(y[15:0]));
    end
  end

  // halving and saturation
  always_ff @(posedge clk) begin
    sum <= {saturate(sum_re_q, halve), saturate(sum_im_q, halve)};
    difference <= {saturate(diff_re_q, halve), saturate(diff_im_q, halve)};
  end

endmodule
