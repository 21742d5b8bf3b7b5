// Carrier removal: NCO mix of each FIFO sample, sum of four, requantization
// to 4-bit I/Q. The phase accumulator is split into two 16-bit halves, and the
// upper half is added one stage later with the lower half's carry, so no
// 32-bit carry chain sits in one cycle. An arm pulse restarts the phase and
// the group of four at the sample read in the same cycle and kills every
// older sample still in the pipeline.
module carrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  output logic        fifo_rd_en,
  input  logic [7:0]  fifo_data,
  input  logic        arm,
  input  logic [31:0] carrier_step,
  input  logic [3:0]  qshift,
  output logic        dec_valid,
  output logic [7:0]  dec_sample,
  output logic        sample_seen
);

  // read side
  logic        fresh;
  logic        first;
  logic [15:0] phase_low;
  logic [15:0] phase_low_base;
  logic [16:0] phase_low_sum;
  logic [1:0]  position_count;
  logic [1:0]  position;

  assign fifo_rd_en = !fifo_empty;
  assign first = arm || fresh;
  assign phase_low_base = first ? 16'd0 : phase_low;
  assign phase_low_sum = {1'b0, phase_low_base} + {1'b0, carrier_step[15:0]};
  assign position = first ? 2'd0 : position_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      position_count <= 2'd0;
    end else begin
      fresh <= first && !fifo_rd_en;
      if (fifo_rd_en) begin
        position_count <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      phase_low <= phase_low_sum[15:0];
    end
  end

  // stage 1: upper phase and table
  logic        s1_valid;
  logic        s1_first;
  logic [1:0]  s1_position;
  logic [7:0]  s1_sample;
  logic        s1_carry;
  logic [15:0] s1_step_high;
  logic [15:0] phase_high;
  logic [15:0] phase_high_base;
  logic [4:0]  table_index;
  logic signed [5:0] cosine;
  logic signed [5:0] sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fifo_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      s1_first <= first;
      s1_position <= position;
      s1_sample <= fifo_data;
      s1_carry <= phase_low_sum[16];
      s1_step_high <= carrier_step[31:16];
    end
  end

  assign sample_seen = s1_valid;
  assign phase_high_base = s1_first ? 16'd0 : phase_high;
  assign table_index = phase_high_base[15:11];

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      phase_high <= phase_high_base + s1_step_high + {15'd0, s1_carry};
    end
  end

  // round(31 cos), round(31 sin) of 2 pi k / 32
  always_comb begin
    case (table_index)
      5'd0:  begin cosine =  6'sd31; sine =  6'sd0;  end
      5'd1:  begin cosine =  6'sd30; sine =  6'sd6;  end
      5'd2:  begin cosine =  6'sd29; sine =  6'sd12; end
      5'd3:  begin cosine =  6'sd26; sine =  6'sd17; end
      5'd4:  begin cosine =  6'sd22; sine =  6'sd22; end
      5'd5:  begin cosine =  6'sd17; sine =  6'sd26; end
      5'd6:  begin cosine =  6'sd12; sine =  6'sd29; end
      5'd7:  begin cosine =  6'sd6;  sine =  6'sd30; end
      5'd8:  begin cosine =  6'sd0;  sine =  6'sd31; end
      5'd9:  begin cosine = -6'sd6;  sine =  6'sd30; end
      5'd10: begin cosine = -6'sd12; sine =  6'sd29; end
      5'd11: begin cosine = -6'sd17; sine =  6'sd26; end
      5'd12: begin cosine = -6'sd22; sine =  6'sd22; end
      5'd13: begin cosine = -6'sd26; sine =  6'sd17; end
      5'd14: begin cosine = -6'sd29; sine =  6'sd12; end
      5'd15: begin cosine = -6'sd30; sine =  6'sd6;  end
      5'd16: begin cosine = -6'sd31; sine =  6'sd0;  end
      5'd17: begin cosine = -6'sd30; sine = -6'sd6;  end
      5'd18: begin cosine = -6'sd29; sine = -6'sd12; end
      5'd19: begin cosine = -6'sd26; sine = -6'sd17; end
      5'd20: begin cosine = -6'sd22; sine = -6'sd22; end
      5'd21: begin cosine = -6'sd17; sine = -6'sd26; end
      5'd22: begin cosine = -6'sd12; sine = -6'sd29; end
      5'd23: begin cosine = -6'sd6;  sine = -6'sd30; end
      5'd24: begin cosine =  6'sd0;  sine = -6'sd31; end
      5'd25: begin cosine =  6'sd6;  sine = -6'sd30; end
      5'd26: begin cosine =  6'sd12; sine = -6'sd29; end
      5'd27: begin cosine =  6'sd17; sine = -6'sd26; end
      5'd28: begin cosine =  6'sd22; sine = -6'sd22; end
      5'd29: begin cosine =  6'sd26; sine = -6'sd17; end
      5'd30: begin cosine =  6'sd29; sine = -6'sd12; end
      default: begin cosine =  6'sd30; sine = -6'sd6; end
    endcase
  end

  // stage 2: products
  logic        s2_valid;
  logic [1:0]  s2_position;
  logic signed [3:0] s2_i;
  logic signed [3:0] s2_q;
  logic signed [5:0] s2_cosine;
  logic signed [5:0] s2_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !arm;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_position <= s1_position;
      s2_i <= s1_sample[7:4];
      s2_q <= s1_sample[3:0];
      s2_cosine <= cosine;
      s2_sine <= sine;
    end
  end

  logic        s3_valid;
  logic [1:0]  s3_position;
  logic signed [9:0] s3_i_cosine;
  logic signed [9:0] s3_q_sine;
  logic signed [9:0] s3_q_cosine;
  logic signed [9:0] s3_i_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !arm;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_position <= s2_position;
      s3_i_cosine <= 10'(s2_i * s2_cosine);
      s3_q_sine <= 10'(s2_q * s2_sine);
      s3_q_cosine <= 10'(s2_q * s2_cosine);
      s3_i_sine <= 10'(s2_i * s2_sine);
    end
  end

  // stage 3: mix and sum of four
  logic signed [11:0] sum_i;
  logic signed [11:0] sum_q;
  logic signed [11:0] sum_i_base;
  logic signed [11:0] sum_q_base;
  logic        group_valid;

  assign sum_i_base = (s3_position == 2'd0) ? 12'sd0 : sum_i;
  assign sum_q_base = (s3_position == 2'd0) ? 12'sd0 : sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= s3_valid && (s3_position == 2'd3) && !arm;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      sum_i <= sum_i_base + 12'(s3_i_cosine) + 12'(s3_q_sine);
      sum_q <= sum_q_base + 12'(s3_q_cosine) - 12'(s3_i_sine);
    end
  end

  // stage 4: shift, round half to even
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;
  logic        increment_i;
  logic        increment_q;
  logic        s4_valid;
  logic signed [11:0] s4_i;
  logic signed [11:0] s4_q;
  logic        s4_increment_i;
  logic        s4_increment_q;

  carrier_round round_i (
    .value     (sum_i),
    .shift     (qshift),
    .quotient  (shifted_i),
    .increment (increment_i)
  );

  carrier_round round_q (
    .value     (sum_q),
    .shift     (qshift),
    .quotient  (shifted_q),
    .increment (increment_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= group_valid && !arm;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      s4_i <= shifted_i;
      s4_q <= shifted_q;
      s4_increment_i <= increment_i;
      s4_increment_q <= increment_q;
    end
  end

  // stage 5: saturate to -7..7
  logic [3:0] saturated_i;
  logic [3:0] saturated_q;

  carrier_saturate saturate_i (
    .quotient  (s4_i),
    .increment (s4_increment_i),
    .result    (saturated_i)
  );

  carrier_saturate saturate_q (
    .quotient  (s4_q),
    .increment (s4_increment_q),
    .result    (saturated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= s4_valid && !arm;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      dec_sample <= {saturated_i, saturated_q};
    end
  end

endmodule
