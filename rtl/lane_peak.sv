// Magnitudes of the last inverse stage into a 25-bit sum and a list of the
// four strongest lags. The list is kept sorted, and a new lag goes behind
// every entry of equal magnitude, so an earlier lag wins a tie.
module lane_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic [31:0] value,
  output logic        last,
  output logic [63:0] magnitudes,
  output logic [35:0] lags,
  output logic [24:0] total
);

  logic valid_q1;
  logic valid_q2;
  logic valid_q3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
      valid_q2 <= 1'b0;
      valid_q3 <= 1'b0;
    end else begin
      valid_q1 <= valid;
      valid_q2 <= valid_q1;
      valid_q3 <= valid_q2;
    end
  end

  // absolute values
  logic [15:0] abs_re_q;
  logic [15:0] abs_im_q;

  always_ff @(posedge clk) begin
    abs_re_q <= value[31] ? 16'(-value[31:16]) : value[31:16];
    abs_im_q <= value[15] ? 16'(-value[15:0]) : value[15:0];
  end

  // larger and smaller part
  logic [15:0] larger_q;
  logic [15:0] smaller_q;

  always_ff @(posedge clk) begin
    if (abs_re_q >= abs_im_q) begin
      larger_q <= abs_re_q;
      smaller_q <= abs_im_q;
    end else begin
      larger_q <= abs_im_q;
      smaller_q <= abs_re_q;
    end
  end

  // magnitude
  logic [15:0] magnitude_q;

  always_ff @(posedge clk) begin
    magnitude_q <= larger_q + {1'b0, smaller_q[15:1]};
  end

  // sorted insertion
  logic [15:0] entry_mag [4];
  logic [8:0]  entry_lag [4];
  logic [3:0]  stronger;
  logic [8:0]  lag;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        shift_down;
    logic [15:0] above_mag;
    logic [8:0]  above_lag;

    assign stronger[k] = magnitude_q > entry_mag[k];

    if (k == 0) begin : g_head
      assign shift_down = 1'b0;
      assign above_mag = '0;
      assign above_lag = '0;
    end else begin : g_tail
      assign shift_down = stronger[k-1];
      assign above_mag = entry_mag[k-1];
      assign above_lag = entry_lag[k-1];
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        entry_mag[k] <= '0;
        entry_lag[k] <= '0;
      end else if (valid_q3 && stronger[k]) begin
        entry_mag[k] <= shift_down ? above_mag : magnitude_q;
        entry_lag[k] <= shift_down ? above_lag : lag;
      end
    end
  end

  // running sum and lag
  always_ff @(posedge clk) begin
    if (clear) begin
      total <= '0;
      lag <= '0;
    end else if (valid_q3) begin
      total <= total + 25'(magnitude_q);
      lag <= lag + 9'd1;
    end
  end

  assign last = valid_q3 & (lag == 9'd511);
  assign magnitudes = {entry_mag[3], entry_mag[2], entry_mag[1], entry_mag[0]};
  assign lags = {entry_lag[3], entry_lag[2], entry_lag[1], entry_lag[0]};

endmodule
