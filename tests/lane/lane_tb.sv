// Lane unit test against one case of the model's vectors
`timescale 1ns / 1ps
module lane_tb;

  localparam int HYP_LIMIT = 12000;
  localparam logic [3:0] SAT = 4'd9;
  localparam logic CODE = 1'b1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.8875 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane ports, lane 0 and lane 1
  logic        hyp_valid [2];
  logic        hyp_ready [2];
  logic [5:0]  hyp_bin;
  logic        spec_start;
  logic        spec_done;
  logic [3:0]  spec_exp;
  logic        res_valid [2];
  logic        res_ready [2];
  logic [63:0] res_mag [2];
  logic [35:0] res_lag [2];
  logic [24:0] res_sum [2];
  logic [4:0]  res_exp [2];
  logic [15:0] res_cycles [2];
  logic        chunk_req [2];
  logic        chunk_gnt [2];
  logic [7:0]  chunk_addr [2];
  logic [31:0] chunk_rdata;
  logic        spec_rd_req [2];
  logic        spec_rd_gnt [2];
  logic        spec_rd_en [2];
  logic [8:0]  spec_rd_addr [2];
  logic [31:0] spec_rd_data0 [2];
  logic [31:0] spec_rd_data1 [2];
  logic        spec_wr_en;
  logic [8:0]  spec_wr_addr;
  logic [31:0] spec_wr_data0;
  logic [31:0] spec_wr_data1;
  logic        pp_rd_en;
  logic [9:0]  pp_rd_addr0;
  logic [9:0]  pp_rd_addr1;
  logic [7:0]  pp_rd_data0;
  logic [7:0]  pp_rd_data1;
  logic        unused_spec_done;
  logic [3:0]  unused_spec_exp;
  logic        unused_spec_wr_en;
  logic [8:0]  unused_spec_wr_addr;
  logic [31:0] unused_spec_wr_data0;
  logic [31:0] unused_spec_wr_data1;
  logic        unused_pp_rd_en;
  logic [9:0]  unused_pp_rd_addr0;
  logic [9:0]  unused_pp_rd_addr1;

  lane #(.ID(0)) u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .hyp_valid     (hyp_valid[0]),
    .hyp_ready     (hyp_ready[0]),
    .hyp_sat       (SAT),
    .hyp_code      (CODE),
    .hyp_bin       (hyp_bin),
    .hyp_half      (1'b0),
    .spec_start    (spec_start),
    .spec_half     (1'b0),
    .spec_done     (spec_done),
    .spec_exp      (spec_exp),
    .spec_exp_in   (spec_exp),
    .res_valid     (res_valid[0]),
    .res_ready     (res_ready[0]),
    .res_mag       (res_mag[0]),
    .res_lag       (res_lag[0]),
    .res_sum       (res_sum[0]),
    .res_exp       (res_exp[0]),
    .res_cycles    (res_cycles[0]),
    .chunk_req     (chunk_req[0]),
    .chunk_gnt     (chunk_gnt[0]),
    .chunk_addr    (chunk_addr[0]),
    .chunk_rdata   (chunk_rdata),
    .spec_rd_req   (spec_rd_req[0]),
    .spec_rd_gnt   (spec_rd_gnt[0]),
    .spec_rd_en    (spec_rd_en[0]),
    .spec_rd_addr  (spec_rd_addr[0]),
    .spec_rd_data0 (spec_rd_data0[0]),
    .spec_rd_data1 (spec_rd_data1[0]),
    .spec_wr_en    (spec_wr_en),
    .spec_wr_addr  (spec_wr_addr),
    .spec_wr_data0 (spec_wr_data0),
    .spec_wr_data1 (spec_wr_data1),
    .pp_rd_en      (pp_rd_en),
    .pp_rd_addr0   (pp_rd_addr0),
    .pp_rd_addr1   (pp_rd_addr1),
    .pp_rd_data0   (pp_rd_data0),
    .pp_rd_data1   (pp_rd_data1)
  );

  lane #(.ID(1)) u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .hyp_valid     (hyp_valid[1]),
    .hyp_ready     (hyp_ready[1]),
    .hyp_sat       (SAT),
    .hyp_code      (CODE),
    .hyp_bin       (hyp_bin),
    .hyp_half      (1'b0),
    .spec_start    (1'b0),
    .spec_half     (1'b0),
    .spec_done     (unused_spec_done),
    .spec_exp      (unused_spec_exp),
    .spec_exp_in   (spec_exp),
    .res_valid     (res_valid[1]),
    .res_ready     (res_ready[1]),
    .res_mag       (res_mag[1]),
    .res_lag       (res_lag[1]),
    .res_sum       (res_sum[1]),
    .res_exp       (res_exp[1]),
    .res_cycles    (res_cycles[1]),
    .chunk_req     (chunk_req[1]),
    .chunk_gnt     (chunk_gnt[1]),
    .chunk_addr    (chunk_addr[1]),
    .chunk_rdata   (chunk_rdata),
    .spec_rd_req   (spec_rd_req[1]),
    .spec_rd_gnt   (spec_rd_gnt[1]),
    .spec_rd_en    (spec_rd_en[1]),
    .spec_rd_addr  (spec_rd_addr[1]),
    .spec_rd_data0 (spec_rd_data0[1]),
    .spec_rd_data1 (spec_rd_data1[1]),
    .spec_wr_en    (unused_spec_wr_en),
    .spec_wr_addr  (unused_spec_wr_addr),
    .spec_wr_data0 (unused_spec_wr_data0),
    .spec_wr_data1 (unused_spec_wr_data1),
    .pp_rd_en      (unused_pp_rd_en),
    .pp_rd_addr0   (unused_pp_rd_addr0),
    .pp_rd_addr1   (unused_pp_rd_addr1),
    .pp_rd_data0   (8'd0),
    .pp_rd_data1   (8'd0)
  );

  // ping-pong half, two read ports
  logic [7:0] pp_mem [1024];
  logic       pp_en_q;
  logic [9:0] pp_addr0_q;
  logic [9:0] pp_addr1_q;

  always @(posedge clk) begin
    pp_en_q <= pp_rd_en;
    pp_addr0_q <= pp_rd_addr0;
    pp_addr1_q <= pp_rd_addr1;
    if (pp_en_q) begin
      pp_rd_data0 <= pp_mem[pp_addr0_q];
      pp_rd_data1 <= pp_mem[pp_addr1_q];
    end
  end

  // code chunk with a round-robin port that is busy a quarter of the time
  logic [31:0] chunk_mem [256];
  logic        chunk_busy = 1'b0;
  logic        chunk_last = 1'b0;
  logic        chunk_en_q;
  logic [7:0]  chunk_addr_q;

  always_comb begin
    chunk_gnt[0] = 1'b0;
    chunk_gnt[1] = 1'b0;
    if (chunk_req[0] && (!chunk_req[1] || chunk_last)) begin
      chunk_gnt[0] = 1'b1;
    end else if (chunk_req[1]) begin
      chunk_gnt[1] = 1'b1;
    end
    if (chunk_busy) begin
      chunk_gnt[0] = 1'b0;
      chunk_gnt[1] = 1'b0;
    end
  end

  always @(posedge clk) begin
    chunk_busy <= ($urandom % 4) == 0;
    chunk_en_q <= chunk_gnt[0] | chunk_gnt[1];
    chunk_addr_q <= chunk_gnt[0] ? chunk_addr[0] : chunk_addr[1];
    if (chunk_gnt[0]) begin
      chunk_last <= 1'b0;
    end else if (chunk_gnt[1]) begin
      chunk_last <= 1'b1;
    end
    if (chunk_en_q) begin
      chunk_rdata <= chunk_mem[chunk_addr_q];
    end
  end

  // spectrum macros: lane 0 on port 0, lane 1 on port 1
  logic [31:0] spec_mem0 [512];
  logic [31:0] spec_mem1 [512];
  logic        spec_en_q [2];
  logic [8:0]  spec_addr_q [2];

  always @(posedge clk) begin
    if (spec_wr_en) begin
      spec_mem0[spec_wr_addr] <= spec_wr_data0;
      spec_mem1[spec_wr_addr] <= spec_wr_data1;
    end
    for (int l = 0; l < 2; l++) begin
      spec_en_q[l] <= spec_rd_en[l];
      spec_addr_q[l] <= spec_rd_addr[l];
      if (spec_en_q[l]) begin
        spec_rd_data0[l] <= spec_mem0[spec_addr_q[l]];
        spec_rd_data1[l] <= spec_mem1[spec_addr_q[l]];
      end
      if (!spec_rd_req[l]) begin
        spec_rd_gnt[l] <= 1'b0;
      end else if (($urandom % 8) == 0) begin
        spec_rd_gnt[l] <= 1'b1;
      end
      if (spec_rd_en[l] && !spec_rd_gnt[l]) begin
        $display("FAIL lane %0d reads the spectrum without a grant", l);
        errors++;
      end
    end
    if (spec_wr_en && spec_rd_en[0]) begin
      $display("FAIL lane 0 reads and writes spectrum port 0 together");
      errors++;
    end
  end

  // Bank order check: between two reads of a word there is exactly one
  // write, and it lands in an earlier cycle than the read.
  logic       bank_wr_en [2][2];
  logic       bank_rd_en [2][2];
  logic [8:0] bank_wr_addr [2][2];
  logic [8:0] bank_rd_addr [2][2];
  logic       transform_start [2];
  int         bank_writes [2][2][512];
  int         bank_reads [2][2][512];
  int         bank_write_cycle [2][2][512];

  assign bank_wr_en[0][0] = u_lane0.u_bank0.wr_en;
  assign bank_wr_en[0][1] = u_lane0.u_bank1.wr_en;
  assign bank_wr_en[1][0] = u_lane1.u_bank0.wr_en;
  assign bank_wr_en[1][1] = u_lane1.u_bank1.wr_en;
  assign bank_rd_en[0][0] = u_lane0.u_bank0.rd1_en;
  assign bank_rd_en[0][1] = u_lane0.u_bank1.rd1_en;
  assign bank_rd_en[1][0] = u_lane1.u_bank0.rd1_en;
  assign bank_rd_en[1][1] = u_lane1.u_bank1.rd1_en;
  assign bank_wr_addr[0][0] = u_lane0.u_bank0.addr0;
  assign bank_wr_addr[0][1] = u_lane0.u_bank1.addr0;
  assign bank_wr_addr[1][0] = u_lane1.u_bank0.addr0;
  assign bank_wr_addr[1][1] = u_lane1.u_bank1.addr0;
  assign bank_rd_addr[0][0] = u_lane0.u_bank0.addr1;
  assign bank_rd_addr[0][1] = u_lane0.u_bank1.addr1;
  assign bank_rd_addr[1][0] = u_lane1.u_bank0.addr1;
  assign bank_rd_addr[1][1] = u_lane1.u_bank1.addr1;
  assign transform_start[0] = (spec_start && hyp_ready[0]) || (hyp_valid[0] && hyp_ready[0]);
  assign transform_start[1] = hyp_valid[1] && hyp_ready[1];

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 2; b++) begin
        if (transform_start[l]) begin
          for (int a = 0; a < 512; a++) begin
            bank_writes[l][b][a] = 0;
            bank_reads[l][b][a] = 0;
            bank_write_cycle[l][b][a] = -1;
          end
        end
        if (bank_wr_en[l][b]) begin
          if (bank_writes[l][b][bank_wr_addr[l][b]] != bank_reads[l][b][bank_wr_addr[l][b]]) begin
            $display("FAIL lane %0d bank %0d address %0d written again before it was read, cycle %0d",
                     l, b, bank_wr_addr[l][b], cycle);
            errors++;
          end
          bank_writes[l][b][bank_wr_addr[l][b]]++;
          bank_write_cycle[l][b][bank_wr_addr[l][b]] = cycle;
        end
        if (bank_rd_en[l][b]) begin
          if (bank_writes[l][b][bank_rd_addr[l][b]] != bank_reads[l][b][bank_rd_addr[l][b]] + 1
              || bank_write_cycle[l][b][bank_rd_addr[l][b]] == cycle) begin
            $display("FAIL lane %0d bank %0d address %0d read before its write, cycle %0d",
                     l, b, bank_rd_addr[l][b], cycle);
            errors++;
          end
          bank_reads[l][b][bank_rd_addr[l][b]]++;
        end
      end
    end
  end

  // stimulus changes one step after the rising edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic check_bank_counts(input int l, input int expected);
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (bank_reads[l][b][a] != expected || bank_writes[l][b][a] != expected) begin
          $display("FAIL lane %0d bank %0d address %0d: %0d writes and %0d reads, want %0d each",
                   l, b, a, bank_writes[l][b][a], bank_reads[l][b][a], expected);
          errors++;
          return;
        end
      end
    end
  endtask

  // expected values
  string       case_dir;
  logic [31:0] spectrum_want [1024];
  logic [31:0] code_words [8];
  int          spec_exp_want;
  int          bin_want;
  int          exp_want;
  int          sum_want;
  int          mag_want [4];
  int          lag_want [4];

  task automatic read_numbers(input string name, output int values [10], output int count);
    int fd;
    int value;
    count = 0;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s/%s", case_dir, name);
    end
    while (count < 10 && $fscanf(fd, "%d", value) == 1) begin
      values[count] = value;
      count++;
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    int values [10];
    int count;
    $readmemh({case_dir, "/samples.hex"}, pp_mem);
    $readmemh({case_dir, "/spectrum.hex"}, spectrum_want);
    $readmemh({case_dir, "/code.hex"}, code_words);
    read_numbers("spec_exp.txt", values, count);
    if (count != 1) begin
      $fatal(1, "FAIL spec_exp.txt holds %0d numbers", count);
    end
    spec_exp_want = values[0];
    read_numbers("bin.txt", values, count);
    if (count != 1) begin
      $fatal(1, "FAIL bin.txt holds %0d numbers", count);
    end
    bin_want = values[0];
    read_numbers("result.txt", values, count);
    if (count != 10) begin
      $fatal(1, "FAIL result.txt holds %0d numbers", count);
    end
    exp_want = values[0];
    sum_want = values[1];
    for (int k = 0; k < 4; k++) begin
      mag_want[k] = values[2 + 2 * k];
      lag_want[k] = values[3 + 2 * k];
    end

    // other satellites' words are noise, so a wrong address shows
    for (int a = 0; a < 256; a++) begin
      chunk_mem[a] = $urandom;
    end
    for (int w = 0; w < 8; w++) begin
      chunk_mem[{SAT, CODE, 3'(w)}] = code_words[w];
    end
  endtask

  // spectrum transform
  task automatic run_spectrum();
    int start;
    spec_start = 1'b1;
    start = cycle;
    tick();
    spec_start = 1'b0;
    while (!spec_done) begin
      tick();
    end
    $display("spectrum transform: %0d cycles", cycle - start);
    tick();
    if (spec_done) begin
      $display("FAIL spec_done is longer than one cycle");
      errors++;
    end
    check_bank_counts(0, 9);
    if (int'(spec_exp) != spec_exp_want) begin
      $display("FAIL spectrum exponent %0d, want %0d", spec_exp, spec_exp_want);
      errors++;
    end
    for (int k = 0; k < 1024; k++) begin
      logic [31:0] got;
      got = (k < 512) ? spec_mem0[k] : spec_mem1[k - 512];
      if (got !== spectrum_want[k]) begin
        $display("FAIL S[%0d] = %h, want %h", k, got, spectrum_want[k]);
        errors++;
        if (errors > 10) begin
          break;
        end
      end
    end
  endtask

  // hypothesis on one lane, checked when its result is offered
  task automatic run_hypothesis(input int l, input int delay);
    int          taken;
    int          offered;
    logic [63:0] mag;
    logic [35:0] lag;
    repeat (delay) tick();
    hyp_valid[l] = 1'b1;
    while (!hyp_ready[l]) begin
      tick();
    end
    taken = cycle;
    tick();
    hyp_valid[l] = 1'b0;
    while (!res_valid[l]) begin
      tick();
    end
    offered = cycle;
    check_bank_counts(l, 19);
    $display("lane %0d hypothesis: %0d cycles (res_cycles %0d)", l, offered - taken, res_cycles[l]);
    if (int'(res_cycles[l]) != offered - taken) begin
      $display("FAIL lane %0d res_cycles %0d, counted %0d", l, res_cycles[l], offered - taken);
      errors++;
    end
    if (int'(res_cycles[l]) > HYP_LIMIT) begin
      $display("FAIL lane %0d hypothesis over %0d cycles", l, HYP_LIMIT);
      errors++;
    end
    if (int'(res_exp[l]) != exp_want || int'(res_sum[l]) != sum_want) begin
      $display("FAIL lane %0d exponent %0d sum %0d, want %0d %0d", l, res_exp[l], res_sum[l], exp_want, sum_want);
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      if (int'(res_mag[l][16*k +: 16]) != mag_want[k] || int'(res_lag[l][9*k +: 9]) != lag_want[k]) begin
        $display("FAIL lane %0d entry %0d: %0d %0d, want %0d %0d", l, k,
                 res_mag[l][16*k +: 16], res_lag[l][9*k +: 9], mag_want[k], lag_want[k]);
        errors++;
      end
    end

    // result held until taken, with the next hypothesis already waiting
    mag = res_mag[l];
    lag = res_lag[l];
    repeat (3 + $urandom % 20) begin
      hyp_valid[l] = ($urandom % 2) == 1;
      tick();
      if (!res_valid[l] || res_mag[l] != mag || res_lag[l] != lag) begin
        $display("FAIL lane %0d result not held while waiting", l);
        errors++;
      end
      if (hyp_ready[l]) begin
        $display("FAIL lane %0d ready while it holds a result", l);
        errors++;
      end
    end
    hyp_valid[l] = 1'b0;
    res_ready[l] = 1'b1;
    tick();
    res_ready[l] = 1'b0;
    tick();
    if (res_valid[l]) begin
      $display("FAIL lane %0d res_valid stays high after the handshake", l);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "FAIL no +case=DIR given");
    end
    hyp_valid[0] = 1'b0;
    hyp_valid[1] = 1'b0;
    res_ready[0] = 1'b0;
    res_ready[1] = 1'b0;
    spec_start = 1'b0;
    load_case();
    hyp_bin = 6'(bin_want);
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    run_spectrum();

    // both lanes on the same hypothesis, then lane 0 once more alone
    fork
      run_hypothesis(0, 3);
      run_hypothesis(1, 7);
    join
    run_hypothesis(0, 5);

    if (errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("FAIL %s: time-out", case_dir);
    $finish;
  end

endmodule
