// Correlation lane: a radix-2 FFT engine that runs one butterfly a cycle over
// its two working banks and drains its pipeline between stages. Lane 0 also
// turns a ping-pong half into the spectrum. A hypothesis reads its code chunk,
// runs the forward code transform with the Doppler product in stage 10, then
// the inverse transform, whose last stage feeds the peak list.
module lane #(
  parameter int ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        hyp_valid,
  output logic        hyp_ready,
  input  logic [3:0]  hyp_sat,
  input  logic        hyp_code,
  input  logic [5:0]  hyp_bin,
  input  logic        hyp_half,

  input  logic        spec_start,
  input  logic        spec_half,
  output logic        spec_done,
  output logic [3:0]  spec_exp,
  input  logic [3:0]  spec_exp_in,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_mag,
  output logic [35:0] res_lag,
  output logic [24:0] res_sum,
  output logic [4:0]  res_exp,
  output logic [15:0] res_cycles,

  output logic        chunk_req,
  input  logic        chunk_gnt,
  output logic [7:0]  chunk_addr,
  input  logic [31:0] chunk_rdata,

  output logic        spec_rd_req,
  input  logic        spec_rd_gnt,
  output logic        spec_rd_en,
  output logic [8:0]  spec_rd_addr,
  input  logic [31:0] spec_rd_data0,
  input  logic [31:0] spec_rd_data1,

  output logic        spec_wr_en,
  output logic [8:0]  spec_wr_addr,
  output logic [31:0] spec_wr_data0,
  output logic [31:0] spec_wr_data1,

  output logic        pp_rd_en,
  output logic [9:0]  pp_rd_addr0,
  output logic [9:0]  pp_rd_addr1,
  input  logic [7:0]  pp_rd_data0,
  input  logic [7:0]  pp_rd_data1
);

  // Cycles from the issue of a stage's last butterfly to the first issue of
  // the next stage, less one. The last result reaches the bank write port 13
  // cycles after its issue, and a read must be latched at a later edge.
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [2:0] {
    IDLE,
    CHUNK,
    RUN,
    DRAIN,
    FINISH,
    HOLD
  } state_t;

  function automatic logic [9:0] pair_index(input logic [8:0] count, input logic [8:0] low_mask);
    pair_index = ({count, 1'b0} & ~{low_mask, 1'b1}) | {1'b0, count & low_mask};
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int b = 0; b < 9; b++) begin
      reverse9[b] = value[8-b];
    end
  endfunction

  function automatic logic half_scale(input logic [15:0] value);
    half_scale = (value[15] ^ value[14]) | (value[15] & value[14] & ~|value[13:0]);
  endfunction

  function automatic logic [31:0] sample_word(input logic [7:0] sample);
    sample_word = {{2{sample[7]}}, sample[7:4], 10'd0, {2{sample[3]}}, sample[3:0], 10'd0};
  endfunction

  // clock gate
  logic   gclk;
  logic   clock_enable;
  logic   spec_go;
  state_t state;

  assign spec_go = (ID == 0) & spec_start;
  assign clock_enable = (state != IDLE && state != HOLD) | spec_done | spec_go | hyp_valid | res_ready;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // transform control
  logic       spectrum;
  logic       take;
  logic [4:0] stage;
  logic [8:0] issue_count;
  logic [3:0] drain_count;
  logic       last_stage;
  logic       start_stage;
  logic [4:0] next_stage;
  logic       chunk_complete;
  logic       peak_last;
  logic       large_flag;
  logic       large_now;
  logic       large_next;
  logic [4:0] halvings;
  logic [5:0] bin_q;
  logic [3:0] sat_q;
  logic       code_q;

  assign take = (state == IDLE) & ~spec_go & hyp_valid;
  assign last_stage = spectrum ? (stage == 5'd10) : (stage == 5'd20);
  assign large_next = large_flag | large_now;

  always_comb begin
    start_stage = 1'b0;
    next_stage = stage + 5'd1;
    case (state)
      IDLE: begin
        start_stage = spec_go;
        next_stage = 5'd1;
      end
      CHUNK: begin
        start_stage = chunk_complete;
        next_stage = 5'd1;
      end
      DRAIN: begin
        start_stage = (drain_count == 4'd0) & ~last_stage & (spectrum | (stage != 5'd9) | spec_rd_gnt);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= '0;
      issue_count <= '0;
      drain_count <= '0;
      halvings <= '0;
      large_flag <= 1'b0;
      spec_rd_req <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (spec_go) begin
            state <= RUN;
          end else if (hyp_valid) begin
            state <= CHUNK;
          end
        end
        CHUNK: begin
          if (chunk_complete) begin
            state <= RUN;
          end
        end
        RUN: begin
          issue_count <= issue_count + 9'd1;
          if (issue_count == 9'd511) begin
            state <= DRAIN;
            drain_count <= 4'(DRAIN_CYCLES - 1);
          end
        end
        DRAIN: begin
          if (drain_count != 4'd0) begin
            drain_count <= drain_count - 4'd1;
          end else if (last_stage) begin
            state <= FINISH;
          end else if (start_stage) begin
            state <= RUN;
          end
        end
        FINISH: begin
          if (spectrum) begin
            state <= IDLE;
          end else if (peak_last) begin
            state <= HOLD;
            res_valid <= 1'b1;
          end
        end
        HOLD: begin
          if (res_ready) begin
            state <= IDLE;
            res_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // stage bookkeeping
      if (start_stage) begin
        stage <= next_stage;
        large_flag <= 1'b0;
        if (next_stage == 5'd1) begin
          halvings <= '0;
        end else if (large_next) begin
          halvings <= halvings + 5'd1;
        end
      end else begin
        large_flag <= large_next;
      end

      // spectrum port held from the drain before stage 10 to its end
      if (state == RUN && issue_count == 9'd511 && stage == 5'd9 && !spectrum) begin
        spec_rd_req <= 1'b1;
      end else if (start_stage && stage == 5'd10) begin
        spec_rd_req <= 1'b0;
      end
    end
  end

  // hypothesis fields
  always_ff @(posedge gclk) begin
    if (take) begin
      sat_q <= hyp_sat;
      code_q <= hyp_code;
      bin_q <= hyp_bin;
    end
  end

  // cycle count
  logic [15:0] cycles;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (take) begin
      cycles <= 16'd1;
    end else if (state != IDLE && state != HOLD) begin
      cycles <= cycles + 16'd1;
    end
  end

  assign hyp_ready = (state == IDLE);
  assign res_cycles = cycles;

  // stage configuration
  logic       inverse;
  logic       doppler;
  logic       halve;
  logic       source_samples;
  logic       source_chips;
  logic       to_spectrum;
  logic       to_peak;
  logic [8:0] low_mask;
  logic [8:0] partner_bit;
  logic [8:0] stride;
  logic       next_spectrum;
  logic       next_inverse;
  logic [3:0] next_log_span;
  logic [9:0] next_span;

  assign next_spectrum = (state == IDLE) ? spec_go : spectrum;
  assign next_inverse = next_stage > 5'd10;
  assign next_log_span = next_inverse ? 4'(next_stage - 5'd11) : 4'(5'd10 - next_stage);
  assign next_span = 10'd1 << next_log_span;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      inverse <= 1'b0;
      doppler <= 1'b0;
      halve <= 1'b0;
      source_samples <= 1'b0;
      source_chips <= 1'b0;
      to_spectrum <= 1'b0;
      to_peak <= 1'b0;
      low_mask <= '0;
      partner_bit <= '0;
      stride <= '0;
    end else if (start_stage) begin
      inverse <= next_inverse;
      doppler <= ~next_spectrum & (next_stage == 5'd10);
      halve <= (next_stage != 5'd1) & large_next;
      source_samples <= next_spectrum & (next_stage == 5'd1);
      source_chips <= ~next_spectrum & (next_stage == 5'd1);
      to_spectrum <= next_spectrum & (next_stage == 5'd10);
      to_peak <= next_stage == 5'd20;
      low_mask <= 9'(next_span - 10'd1);
      partner_bit <= next_span[9:1];
      stride <= next_inverse ? 9'(10'd1 << (5'd20 - next_stage)) : 9'(10'd1 << (next_stage - 5'd1));
    end
  end

  // code chunk
  logic         chunk_taken_q1;
  logic         chunk_taken_q2;
  logic [2:0]   issue_word;
  logic [2:0]   receive_word;
  logic [255:0] chips;

  assign chunk_addr = {sat_q, code_q, issue_word};
  assign chunk_complete = chunk_taken_q2 & (receive_word == 3'd7);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_req <= 1'b0;
      chunk_taken_q1 <= 1'b0;
      chunk_taken_q2 <= 1'b0;
      issue_word <= '0;
      receive_word <= '0;
    end else begin
      chunk_taken_q1 <= chunk_req & chunk_gnt;
      chunk_taken_q2 <= chunk_taken_q1;
      if (take) begin
        chunk_req <= 1'b1;
        issue_word <= '0;
        receive_word <= '0;
      end else begin
        if (chunk_req && chunk_gnt) begin
          issue_word <= issue_word + 3'd1;
          if (issue_word == 3'd7) begin
            chunk_req <= 1'b0;
          end
        end
        if (chunk_taken_q2) begin
          receive_word <= receive_word + 3'd1;
        end
      end
    end
  end

  // Each word is written through a constant part-select under its own
  // enable. A variable part-select becomes a select with a negative offset
  // in the written netlist, and one simulator drops that offset.
  always_ff @(posedge gclk) begin
    for (int word = 0; word < 8; word++) begin
      if (chunk_taken_q2 && receive_word == 3'(word)) begin
        chips[word*32 +: 32] <= chunk_rdata;
      end
    end
  end

  // issue pipeline
  logic        issue;
  logic [12:1] valid_q;

  assign issue = (state == RUN);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[11:1], issue};
    end
  end

  // bank reads
  logic [9:0] read_index;
  logic       read_parity;
  logic [8:0] read_low;
  logic [8:0] read_high;
  logic       bank_rd_en;
  logic [8:0] bank0_rd_addr;
  logic [8:0] bank1_rd_addr;
  logic       parity_q1;
  logic       parity_q2;
  logic       parity_q3;
  logic       chip_q1;
  logic       chip_q2;
  logic       chip_q3;

  assign read_index = pair_index(issue_count, low_mask);
  assign read_parity = ^read_index;
  assign read_low = read_index[9:1];
  assign read_high = read_index[9:1] | partner_bit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= 1'b0;
    end else begin
      bank_rd_en <= issue & ~source_samples & ~source_chips;
    end
  end

  always_ff @(posedge gclk) begin
    bank0_rd_addr <= read_parity ? read_high : read_low;
    bank1_rd_addr <= read_parity ? read_low : read_high;
    parity_q1 <= read_parity;
    parity_q2 <= parity_q1;
    parity_q3 <= parity_q2;
    chip_q1 <= chips[issue_count[8:1]];
    chip_q2 <= chip_q1;
    chip_q3 <= chip_q2;
  end

  // working banks
  logic        bank0_wr_en;
  logic        bank1_wr_en;
  logic [8:0]  bank0_wr_addr;
  logic [8:0]  bank1_wr_addr;
  logic [31:0] bank0_wdata;
  logic [31:0] bank1_wdata;
  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [31:0] bank0_rdata0;
  logic [31:0] bank1_rdata0;

  sram_512x32 u_bank0 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (bank0_wr_en),
    .rd0_en    (1'b0),
    .addr0     (bank0_wr_addr),
    .wdata0    (bank0_wdata),
    .rdata0    (bank0_rdata0),
    .rd1_en    (bank_rd_en),
    .addr1     (bank0_rd_addr),
    .rdata1    (bank0_rdata)
  );

  sram_512x32 u_bank1 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (bank1_wr_en),
    .rd0_en    (1'b0),
    .addr0     (bank1_wr_addr),
    .wdata0    (bank1_wdata),
    .rdata0    (bank1_rdata0),
    .rd1_en    (bank_rd_en),
    .addr1     (bank1_rd_addr),
    .rdata1    (bank1_rdata)
  );

  // butterfly operands
  logic [31:0] a_in;
  logic [31:0] b_in;
  logic [31:0] pp_word0;
  logic [31:0] pp_word1;

  assign pp_word0 = sample_word(pp_rd_data0);
  assign pp_word1 = sample_word(pp_rd_data1);

  always_comb begin
    if (source_samples) begin
      a_in = pp_word0;
      b_in = pp_word1;
    end else if (source_chips) begin
      a_in = {chip_q3 ? 16'he000 : 16'h2000, 16'h0000};
      b_in = '0;
    end else begin
      a_in = parity_q3 ? bank1_rdata : bank0_rdata;
      b_in = parity_q3 ? bank0_rdata : bank1_rdata;
    end
  end

  // spectrum reads for the Doppler product
  logic [8:0]  spectrum_count;
  logic [9:0]  spectrum_index;
  logic        swap_q3;
  logic        swap_q4;
  logic        swap_q5;
  logic [31:0] spectrum_a;
  logic [31:0] spectrum_b;

  assign spectrum_index = {1'b0, reverse9(spectrum_count)} + {{4{bin_q[5]}}, bin_q};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_count <= '0;
      spec_rd_en <= 1'b0;
    end else begin
      if (valid_q[2]) begin
        spectrum_count <= spectrum_count + 9'd1;
      end
      spec_rd_en <= valid_q[2] & doppler;
    end
  end

  always_ff @(posedge gclk) begin
    spec_rd_addr <= spectrum_index[8:0];
    swap_q3 <= spectrum_index[9];
    swap_q4 <= swap_q3;
    swap_q5 <= swap_q4;
    spectrum_a <= swap_q5 ? spec_rd_data1 : spec_rd_data0;
  end

  assign spectrum_b = swap_q5 ? spec_rd_data0 : spec_rd_data1;

  // twiddles
  logic [8:0]  twiddle_index;
  logic [31:0] twiddle_value;
  logic [31:0] twiddle_q;
  logic        unity_q;

  lane_twiddle_rom u_twiddle_rom (
    .index   (twiddle_index),
    .twiddle (twiddle_value)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_index <= '0;
    end else if (valid_q[5]) begin
      twiddle_index <= twiddle_index + stride;
    end
  end

  // The Doppler stage takes the second spectrum word in place of a twiddle,
  // and a twiddle of 1 goes to the multiplier as -1 with its unity flag.
  logic unity_next;

  assign unity_next = (twiddle_index == 9'd0) & ~doppler;

  always_ff @(posedge gclk) begin
    if (doppler) begin
      twiddle_q <= spectrum_b;
    end else if (unity_next) begin
      twiddle_q <= 32'h8000_0000;
    end else begin
      twiddle_q <= twiddle_value;
    end
    unity_q <= unity_next;
  end

  // butterfly
  logic [31:0] a_out;
  logic [31:0] b_out;

  lane_butterfly u_butterfly (
    .clk        (gclk),
    .inverse    (inverse),
    .doppler    (doppler),
    .halve      (halve),
    .a_in       (a_in),
    .b_in       (b_in),
    .twiddle    (twiddle_q),
    .unity      (unity_q),
    .spectrum_a (spectrum_a),
    .a_out      (a_out),
    .b_out      (b_out)
  );

  // largest written component
  assign large_now = valid_q[12] & (half_scale(a_out[31:16]) | half_scale(a_out[15:0]) | half_scale(b_out[31:16]) | half_scale(b_out[15:0]));

  // bank writes, one register stage beyond the datapath
  logic [8:0] write_count;
  logic [9:0] write_index;
  logic       write_parity;
  logic [8:0] write_low;
  logic [8:0] write_high;
  logic       write_bank;

  assign write_index = pair_index(write_count, low_mask);
  assign write_parity = ^write_index;
  assign write_low = write_index[9:1];
  assign write_high = write_index[9:1] | partner_bit;
  assign write_bank = valid_q[12] & ~to_spectrum & ~to_peak;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      bank0_wr_en <= 1'b0;
      bank1_wr_en <= 1'b0;
    end else begin
      if (valid_q[12]) begin
        write_count <= write_count + 9'd1;
      end
      bank0_wr_en <= write_bank;
      bank1_wr_en <= write_bank;
    end
  end

  always_ff @(posedge gclk) begin
    bank0_wr_addr <= write_parity ? write_high : write_low;
    bank1_wr_addr <= write_parity ? write_low : write_high;
    bank0_wdata <= write_parity ? b_out : a_out;
    bank1_wdata <= write_parity ? a_out : b_out;
  end

  // peak list
  logic [63:0] peak_magnitudes;
  logic [35:0] peak_lags;
  logic [24:0] peak_total;

  lane_peak u_peak (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (take),
    .valid      (valid_q[12] & to_peak),
    .value      (a_out),
    .last       (peak_last),
    .magnitudes (peak_magnitudes),
    .lags       (peak_lags),
    .total      (peak_total)
  );

  assign res_mag = peak_magnitudes;
  assign res_lag = peak_lags;
  assign res_sum = peak_total;

  always_ff @(posedge gclk) begin
    if (state == FINISH && peak_last) begin
      res_exp <= 5'(spec_exp_in) + halvings;
    end
  end

  // lane 0 only: ping-pong reads, spectrum writes and the spectrum exponent
  if (ID == 0) begin : g_spectrum
    logic spectrum_q;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        spectrum_q <= 1'b0;
        pp_rd_en <= 1'b0;
        spec_wr_en <= 1'b0;
        spec_done <= 1'b0;
        spec_exp <= '0;
      end else begin
        if (state == IDLE) begin
          spectrum_q <= spec_go;
        end
        pp_rd_en <= issue & source_samples;
        spec_wr_en <= valid_q[12] & to_spectrum;
        spec_done <= (state == FINISH) & spectrum_q;
        if (state == FINISH && spectrum_q) begin
          spec_exp <= 4'(halvings);
        end
      end
    end

    always_ff @(posedge gclk) begin
      pp_rd_addr0 <= {1'b0, issue_count};
      pp_rd_addr1 <= {1'b1, issue_count};
      spec_wr_addr <= reverse9(write_count);
      spec_wr_data0 <= a_out;
      spec_wr_data1 <= b_out;
    end

    assign spectrum = spectrum_q;
  end else begin : g_no_spectrum
    assign spectrum = 1'b0;
    assign pp_rd_en = 1'b0;
    assign pp_rd_addr0 = '0;
    assign pp_rd_addr1 = '0;
    assign spec_wr_en = 1'b0;
    assign spec_wr_addr = '0;
    assign spec_wr_data0 = '0;
    assign spec_wr_data1 = '0;
    assign spec_done = 1'b0;
    assign spec_exp = '0;
  end

endmodule
