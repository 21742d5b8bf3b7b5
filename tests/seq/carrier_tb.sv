// Carrier removal against a reference computed in the testbench.
`timescale 1ns / 1ps
module carrier_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fifo_empty = 1'b1;
  logic        fifo_rd_en;
  logic [7:0]  fifo_data = 8'd0;
  logic        arm = 1'b0;
  logic [31:0] carrier_step = 32'd0;
  logic [3:0]  qshift = 4'd0;
  logic        dec_valid;
  logic [7:0]  dec_sample;
  logic        sample_seen;

  carrier dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int outputs = 0;
  int reads = 0;
  int seen = 0;

  // reference state
  int          expected [$];
  logic [31:0] phase;
  int          position;
  int          sum_i;
  int          sum_q;
  int          cosine_table [32];
  int          sine_table [32];

  function automatic int requantize(int value, int shift);
    int quotient;
    int remainder;
    int result;
    quotient = value >>> shift;
    remainder = value - quotient * (1 << shift);
    result = quotient;
    if (shift > 0) begin
      if (2 * remainder > (1 << shift) || (2 * remainder == (1 << shift) && (quotient & 1) != 0)) begin
        result = quotient + 1;
      end
    end
    if (result > 7) result = 7;
    if (result < -7) result = -7;
    return result;
  endfunction

  function automatic int to_signed4(logic [3:0] nibble);
    return nibble[3] ? int'(nibble) - 16 : int'(nibble);
  endfunction

  // reference consumes the sample read in this cycle
  task automatic reference_read(logic [7:0] sample, logic restart);
    int i;
    int q;
    int k;
    if (restart) begin
      phase = 32'd0;
      position = 0;
    end
    i = to_signed4(sample[7:4]);
    q = to_signed4(sample[3:0]);
    k = int'(phase[31:27]);
    if (position == 0) begin
      sum_i = 0;
      sum_q = 0;
    end
    sum_i += i * cosine_table[k] + q * sine_table[k];
    sum_q += q * cosine_table[k] - i * sine_table[k];
    position++;
    if (position == 4) begin
      position = 0;
      expected.push_back((requantize(sum_i, int'(qshift)) << 4) | (requantize(sum_q, int'(qshift)) & 15));
    end
    phase = phase + carrier_step;
  endtask

  // sampled just before each rising edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (fifo_rd_en !== !fifo_empty) begin
        $display("ERROR: fifo_rd_en %b with fifo_empty %b", fifo_rd_en, fifo_empty);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (arm) begin
        expected.delete();
        position = 0;
        phase = 32'd0;
      end
      if (!fifo_empty) begin
        reference_read(fifo_data, arm);
        reads++;
      end
      if (sample_seen) begin
        seen++;
      end
      if (dec_valid && !arm) begin
        outputs++;
        if (expected.size() == 0) begin
          $display("ERROR: output %02h with none expected", dec_sample);
          errors++;
        end else begin
          int want;
          want = expected.pop_front();
          if (dec_sample !== 8'(want)) begin
            $display("ERROR: output %0d is %02h, expected %02h (qshift %0d, step %08h)",
                     outputs, dec_sample, 8'(want), qshift, carrier_step);
            errors++;
          end
        end
      end
    end
  end

  task automatic run_samples(int count, int fill_percent, int arm_percent);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      fifo_empty = ($urandom % 100) >= fill_percent;
      fifo_data = 8'($urandom);
      arm = ($urandom % 1000) < arm_percent;
    end
    @(posedge clk);
    #1;
    fifo_empty = 1'b1;
    arm = 1'b0;
  endtask

  task automatic drain;
    repeat (12) @(posedge clk);
    #1;
  endtask

  task automatic pulse_arm;
    arm = 1'b1;
    @(posedge clk);
    #1;
    arm = 1'b0;
  endtask

  initial begin
    for (int k = 0; k < 32; k++) begin
      cosine_table[k] = int'($rtoi($floor(31.0 * $cos(2.0 * 3.14159265358979 * k / 32.0) + 0.5)));
      sine_table[k] = int'($rtoi($floor(31.0 * $sin(2.0 * 3.14159265358979 * k / 32.0) + 0.5)));
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // extremes: step 0 keeps k = 0, every shift
    for (int shift = 0; shift < 16; shift++) begin
      qshift = 4'(shift);
      carrier_step = 32'd0;
      pulse_arm();
      for (int n = 0; n < 64; n++) begin
        fifo_empty = 1'b0;
        fifo_data = (n < 16) ? 8'h88 : (n < 32) ? 8'h77 : (n < 48) ? 8'h87 : 8'($urandom);
        @(posedge clk);
        #1;
      end
      fifo_empty = 1'b1;
      drain();
    end

    // every table entry, one group each
    for (int shift = 0; shift < 8; shift++) begin
      qshift = 4'(shift);
      carrier_step = 32'h0800_0000;
      pulse_arm();
      run_samples(600, 100, 0);
      drain();
    end

    // random steps, gaps in the FIFO, arms anywhere
    for (int trial = 0; trial < 200; trial++) begin
      qshift = 4'($urandom % 9);
      carrier_step = $urandom;
      pulse_arm();
      run_samples(300, 20 + $urandom % 81, (trial % 4 == 0) ? 20 : 0);
      drain();
    end

    // step changed while samples flow
    qshift = 4'd3;
    pulse_arm();
    for (int n = 0; n < 2000; n++) begin
      fifo_empty = ($urandom % 100) >= 60;
      fifo_data = 8'($urandom);
      if ($urandom % 50 == 0) begin
        carrier_step = $urandom;
      end
      @(posedge clk);
      #1;
    end
    fifo_empty = 1'b1;
    drain();

    if (expected.size() > 0) begin
      $display("ERROR: %0d expected outputs never came", expected.size());
      errors++;
    end
    if (seen != reads) begin
      $display("ERROR: sample_seen %0d times for %0d reads", seen, reads);
      errors++;
    end
    if (outputs < 10000) begin
      $display("ERROR: only %0d outputs", outputs);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS carrier_tb: %0d samples, %0d outputs", reads, outputs);
    end else begin
      $display("FAIL carrier_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
