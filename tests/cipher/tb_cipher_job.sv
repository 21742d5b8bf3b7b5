// Cipher jobs against the model's counter blocks and keystream words.
`timescale 1ns / 1ps
module tb_cipher_job;

  localparam int MAX_JOBS = 32;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #4.8875 clk = !clk;
  end

  logic         job_valid;
  logic         job_ready;
  logic [3:0]   job_sat;
  logic [29:0]  job_ms;
  logic [5:0]   job_block;
  logic [15:0]  job_snap;
  logic [3:0]   key_sat;
  logic [127:0] key;
  logic         key_used;
  logic [3:0]   key_used_sat;
  logic [15:0]  key_used_snap;
  logic         ks_wr_en;
  logic         ks_wr_buf;
  logic [7:0]   ks_wr_addr;
  logic [31:0]  ks_wr_data;
  logic         job_done;
  logic [127:0] keys [16];

  assign key = keys[key_sat];

  cipher dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_sat       (job_sat),
    .job_ms        (job_ms),
    .job_block     (job_block),
    .job_snap      (job_snap),
    .key_sat       (key_sat),
    .key           (key),
    .key_used      (key_used),
    .key_used_sat  (key_used_sat),
    .key_used_snap (key_used_snap),
    .ks_wr_en      (ks_wr_en),
    .ks_wr_buf     (ks_wr_buf),
    .ks_wr_addr    (ks_wr_addr),
    .ks_wr_data    (ks_wr_data),
    .job_done      (job_done)
  );

  // cases
  int           jobs;
  string        job_name [MAX_JOBS];
  logic [127:0] job_key [MAX_JOBS];
  int           job_field [MAX_JOBS][3];
  logic [127:0] job_counter [MAX_JOBS][6];
  logic [7:0]   job_address [MAX_JOBS][24];
  logic [31:0]  job_word [MAX_JOBS][24];

  task automatic read_job(input string dir, input int n);
    int fd;
    int status;
    logic [127:0] value;
    logic [127:0] cipher;
    job_name[n] = dir;
    fd = $fopen({dir, "/key.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/key.hex", dir);
    status = $fscanf(fd, "%h", value);
    job_key[n] = value;
    $fclose(fd);
    fd = $fopen({dir, "/job.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/job.txt", dir);
    for (int f = 0; f < 3; f++) begin
      status = $fscanf(fd, "%d", job_field[n][f]);
      if (status != 1) $fatal(1, "short %s/job.txt", dir);
    end
    $fclose(fd);
    fd = $fopen({dir, "/blocks.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/blocks.txt", dir);
    for (int b = 0; b < 6; b++) begin
      status = $fscanf(fd, "%h %h", value, cipher);
      if (status != 2) $fatal(1, "short %s/blocks.txt", dir);
      job_counter[n][b] = value;
    end
    $fclose(fd);
    fd = $fopen({dir, "/keystream.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/keystream.txt", dir);
    for (int w = 0; w < 24; w++) begin
      status = $fscanf(fd, "%h %h", job_address[n][w], job_word[n][w]);
      if (status != 2) $fatal(1, "short %s/keystream.txt", dir);
    end
    $fclose(fd);
  endtask

  // monitor: a job runs from its handshake to job_done
  int          offered;
  int          current;
  int          cycle;
  int          take_cycle;
  int          writes;
  int          loads;
  int          bad;
  logic        active;
  logic [23:0] seen;
  int          passed;
  int          failed;
  int          finished;
  int          job_cycles_max;

  always @(posedge clk) begin
    cycle++;
    if (job_ready && active) begin
      $display("  ready during the job");
      bad++;
    end
    if (key_used && !(job_valid && job_ready)) begin
      $display("  key use without a handshake");
      failed++;
    end
    if (job_valid && job_ready) begin
      current = offered;
      take_cycle = cycle;
      writes = 0;
      loads = 0;
      bad = 0;
      seen = '0;
      active = 1'b1;
      if (!key_used || key_used_sat !== 4'(job_field[current][0]) || key_used_snap !== 16'(current)) begin
        $display("  key use %b: satellite %0d, snapshot %h", key_used, key_used_sat, key_used_snap);
        bad++;
      end
    end
    if (dut.load) begin
      if (!active || loads > 5 || dut.counter_block !== job_counter[current][loads]) begin
        $display("  load %0d: counter %h", loads, dut.counter_block);
        bad++;
      end
      loads++;
    end
    if (ks_wr_en) begin
      automatic int hit = -1;
      for (int w = 0; w < 24; w++) begin
        if (job_address[current][w] == ks_wr_addr) begin
          hit = w;
        end
      end
      if (!active || hit < 0 || seen[hit] || ks_wr_data !== job_word[current][hit] ||
          ks_wr_buf !== (job_field[current][0] >= 8)) begin
        $display("  write %0d: macro %0d address %h data %h", writes, ks_wr_buf, ks_wr_addr, ks_wr_data);
        bad++;
      end else begin
        seen[hit] = 1'b1;
      end
      writes++;
    end
    if (job_done) begin
      if (!active || !ks_wr_en || writes != 24 || loads != 6 || seen != '1) begin
        $display("  job_done after %0d writes and %0d loads, words %h", writes, loads, seen);
        bad++;
      end
      if (bad == 0) begin
        passed++;
        $display("PASS %s: %0d cycles", job_name[current], cycle - take_cycle + 1);
      end else begin
        failed++;
        $display("FAIL %s: %0d errors", job_name[current], bad);
      end
      if (cycle - take_cycle + 1 > job_cycles_max) begin
        job_cycles_max = cycle - take_cycle + 1;
      end
      active = 1'b0;
      finished++;
    end
  end

  // every job offered as soon as the previous one is taken, or after a gap of idle cycles
  task automatic run_jobs(input int gap);
    for (int n = 0; n < jobs; n++) begin
      @(negedge clk);
      offered = n;
      keys[job_field[n][0]] = job_key[n];
      job_valid = 1'b1;
      job_sat = 4'(job_field[n][0]);
      job_ms = 30'(job_field[n][1]);
      job_block = 6'(job_field[n][2]);
      job_snap = 16'(n);
      while (!job_ready) @(negedge clk);
      if (gap > 0) begin
        @(negedge clk);
        job_valid = 1'b0;
        job_sat = 'x;
        job_ms = 'x;
        job_block = 'x;
        job_snap = 'x;
        while (active) @(negedge clk);
        repeat (gap) @(negedge clk);
      end
    end
    @(negedge clk);
    job_valid = 1'b0;
    while (active) @(negedge clk);
  endtask

  initial begin
    string list;
    string dir;
    int fd;
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_sat = '0;
    job_ms = '0;
    job_block = '0;
    job_snap = '0;
    cycle = 0;
    offered = 0;
    current = 0;
    active = 1'b0;
    passed = 0;
    failed = 0;
    finished = 0;
    job_cycles_max = 0;
    for (int s = 0; s < 16; s++) begin
      keys[s] = '0;
    end
    if (!$value$plusargs("list=%s", list)) $fatal(1, "no +list=FILE");
    fd = $fopen(list, "r");
    if (fd == 0) $fatal(1, "cannot open %s", list);
    jobs = 0;
    while (jobs < MAX_JOBS && $fscanf(fd, "%s", dir) == 1) begin
      read_job(dir, jobs);
      jobs++;
    end
    $fclose(fd);
    if (jobs == 0) $fatal(1, "no job cases in %s", list);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    run_jobs(5);
    run_jobs(0);
    if (finished != 2 * jobs) begin
      failed++;
      $display("FAIL %0d of %0d jobs finished", finished, 2 * jobs);
    end
    $display("longest job %0d cycles", job_cycles_max);
    $display("cipher jobs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cipher job checks failed");
    $finish;
  end

endmodule
