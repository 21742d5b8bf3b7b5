// Code builder and cipher against reference chunks, with the keystream macros.
`timescale 1ns / 1ps
module tb_chunk;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #4.8875 clk = !clk;
  end

  // snapshot side
  logic        start;
  logic        half;
  logic [47:0] tag;
  logic [15:0] snap;
  logic        abort;
  logic [15:0] sat_enable;

  // register side
  logic [127:0] keys [16];
  logic [19:0]  delays [16];
  logic [3:0]   key_sat;
  logic [127:0] key;
  logic         key_used;
  logic [3:0]   key_used_sat;
  logic [15:0]  key_used_snap;
  logic [3:0]   delay_sat;
  logic [6:0]   delay_ms;
  logic [12:0]  delay_chip;

  assign key = keys[key_sat];
  assign delay_ms = delays[delay_sat][19:13];
  assign delay_chip = delays[delay_sat][12:0];

  // unit links
  logic        job_valid;
  logic        job_ready;
  logic [3:0]  job_sat;
  logic [29:0] job_ms;
  logic [5:0]  job_block;
  logic [15:0] job_snap;
  logic        job_done;
  logic        ks_wr_en;
  logic        ks_wr_buf;
  logic [7:0]  ks_wr_addr;
  logic [31:0] ks_wr_data;
  logic        ks_rd_en;
  logic        ks_rd_buf;
  logic [7:0]  ks_rd_addr;
  logic [31:0] ks_rd_data;
  logic        chunk_wr_en;
  logic        chunk_wr_half;
  logic [7:0]  chunk_wr_addr;
  logic [31:0] chunk_wr_data;
  logic        done;
  logic        done_half;

  cipher u_cipher (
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

  code_builder u_builder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .half          (half),
    .tag           (tag),
    .snap          (snap),
    .abort         (abort),
    .sat_enable    (sat_enable),
    .delay_sat     (delay_sat),
    .delay_ms      (delay_ms),
    .delay_chip    (delay_chip),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_sat       (job_sat),
    .job_ms        (job_ms),
    .job_block     (job_block),
    .job_snap      (job_snap),
    .job_done      (job_done),
    .ks_rd_en      (ks_rd_en),
    .ks_rd_buf     (ks_rd_buf),
    .ks_rd_addr    (ks_rd_addr),
    .ks_rd_data    (ks_rd_data),
    .chunk_wr_en   (chunk_wr_en),
    .chunk_wr_half (chunk_wr_half),
    .chunk_wr_addr (chunk_wr_addr),
    .chunk_wr_data (chunk_wr_data),
    .done          (done),
    .done_half     (done_half)
  );

  // keystream macros, muxed as the top does
  logic        ks_wr [2];
  logic        ks_rd [2];
  logic [31:0] ks_rdata [2];

  for (genvar g = 0; g < 2; g++) begin : g_keystream_select
    assign ks_wr[g] = ks_wr_en && (ks_wr_buf == g);
    assign ks_rd[g] = ks_rd_en && (ks_rd_buf == g);
  end

  sram_256x32 u_keystream0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .wr_en     (ks_wr[0]),
    .rd_en     (ks_rd[0]),
    .addr      (ks_wr[0] ? ks_wr_addr : ks_rd_addr),
    .wdata     (ks_wr_data),
    .rdata     (ks_rdata[0])
  );

  sram_256x32 u_keystream1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .wr_en     (ks_wr[1]),
    .rd_en     (ks_rd[1]),
    .addr      (ks_wr[1] ? ks_wr_addr : ks_rd_addr),
    .wdata     (ks_wr_data),
    .rdata     (ks_rdata[1])
  );

  assign ks_rd_data = ks_rdata[ks_rd_buf];

  // monitors
  int          errors;
  int          cycle;
  logic [31:0] got_word [2][256];
  int          got_count [2][256];
  logic [3:0]  used_sat [$];
  logic [15:0] used_snap [$];
  int          jobs_done;
  int          done_count;
  logic        done_half_seen;
  logic        cipher_busy;
  logic        cipher_group;
  int          job_start;
  int          job_cycles_max;
  int          block_start;
  int          block_cycles_max;
  logic        block_seen;
  logic        skip_done;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (chunk_wr_en) begin
      got_word[chunk_wr_half][chunk_wr_addr] <= chunk_wr_data;
      got_count[chunk_wr_half][chunk_wr_addr] <= got_count[chunk_wr_half][chunk_wr_addr] + 1;
    end
    if (key_used) begin
      used_sat.push_back(key_used_sat);
      used_snap.push_back(key_used_snap);
      cipher_busy <= 1'b1;
      cipher_group <= key_used_sat[3];
      job_start <= cycle;
      block_seen <= 1'b0;
    end
    if (job_done && skip_done) begin
      skip_done <= 1'b0;
    end else if (job_done) begin
      jobs_done <= jobs_done + 1;
    end
    if (job_done) begin
      cipher_busy <= 1'b0;
      if (cycle - job_start + 1 > job_cycles_max) begin
        job_cycles_max <= cycle - job_start + 1;
      end
    end
    if (ks_wr_en && (ks_wr_addr[1:0] == 2'd0)) begin
      if (block_seen && cycle - block_start > block_cycles_max) begin
        block_cycles_max <= cycle - block_start;
      end
      block_start <= cycle;
      block_seen <= 1'b1;
    end
    if (done) begin
      done_count <= done_count + 1;
      done_half_seen <= done_half;
    end
    if (ks_rd_en && ks_wr_en && (ks_rd_buf == ks_wr_buf)) begin
      $display("ERROR cycle %0d: keystream macro %0d written and read together", cycle, ks_rd_buf);
      errors <= errors + 1;
    end
    if (ks_rd_en && cipher_busy && (ks_rd_buf == cipher_group)) begin
      $display("ERROR cycle %0d: keystream macro %0d read while the cipher fills it", cycle, ks_rd_buf);
      errors <= errors + 1;
    end
  end

  // cases
  localparam int MAX_CASES = 16;

  int           cases;
  string        case_name [MAX_CASES];
  logic [47:0]  case_tag [MAX_CASES];
  logic [15:0]  case_enable [MAX_CASES];
  logic [127:0] case_key [MAX_CASES][16];
  logic [19:0]  case_delay [MAX_CASES][16];
  logic [35:0]  case_segment [MAX_CASES][16];
  logic [32:0]  case_word [MAX_CASES][256];

  task automatic read_case(input string dir, input int n);
    int fd;
    int status;
    int ms;
    int chip;
    int sat;
    int block;
    logic [127:0] value;
    logic [7:0] address;
    logic [31:0] word;
    case_name[n] = dir;
    fd = $fopen({dir, "/tag.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/tag.hex", dir);
    status = $fscanf(fd, "%h", value);
    case_tag[n] = value[47:0];
    $fclose(fd);
    fd = $fopen({dir, "/sat_enable.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/sat_enable.hex", dir);
    status = $fscanf(fd, "%h", value);
    case_enable[n] = value[15:0];
    $fclose(fd);
    fd = $fopen({dir, "/keys.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/keys.hex", dir);
    for (int s = 0; s < 16; s++) begin
      status = $fscanf(fd, "%h", value);
      if (status != 1) $fatal(1, "short %s/keys.hex", dir);
      case_key[n][s] = value;
    end
    $fclose(fd);
    fd = $fopen({dir, "/delays.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/delays.txt", dir);
    for (int s = 0; s < 16; s++) begin
      status = $fscanf(fd, "%d %d", ms, chip);
      if (status != 2) $fatal(1, "short %s/delays.txt", dir);
      case_delay[n][s] = {7'(ms), 13'(chip)};
    end
    $fclose(fd);
    for (int s = 0; s < 16; s++) begin
      case_segment[n][s] = 'x;
    end
    fd = $fopen({dir, "/segments.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/segments.txt", dir);
    while ($fscanf(fd, "%d %d %d", sat, ms, block) == 3) begin
      case_segment[n][sat] = {30'(ms), 6'(block)};
    end
    $fclose(fd);
    for (int a = 0; a < 256; a++) begin
      case_word[n][a] = '0;
    end
    fd = $fopen({dir, "/chunk.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/chunk.txt", dir);
    while ($fscanf(fd, "%h %h", address, word) == 2) begin
      case_word[n][address] = {1'b1, word};
    end
    $fclose(fd);
  endtask

  // segment start of every job against the model
  int current;
  int segment_errors;

  always @(posedge clk) begin
    if (job_valid && job_ready && current >= 0 && case_segment[current][job_sat] !== {job_ms, job_block}) begin
      $display("  satellite %0d: segment %0d %0d", job_sat, job_ms, job_block);
      segment_errors++;
    end
  end

  task automatic clear_monitors();
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 256; a++) begin
        got_count[h][a] = 0;
      end
    end
    used_sat.delete();
    used_snap.delete();
    jobs_done = 0;
    done_count = 0;
    segment_errors = 0;
    skip_done = cipher_busy;
  endtask

  task automatic pulse_start(input int n, input logic chunk_half, input logic [15:0] snapshot,
                             input logic [47:0] chunk_tag, input logic [15:0] enable);
    @(negedge clk);
    for (int s = 0; s < 16; s++) begin
      keys[s] = case_key[n][s];
      delays[s] = case_delay[n][s];
    end
    start = 1'b1;
    half = chunk_half;
    tag = chunk_tag;
    snap = snapshot;
    sat_enable = enable;
    @(negedge clk);
    start = 1'b0;
    tag = 'x;
    sat_enable = 'x;
    half = 1'bx;
    snap = 'x;
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
  endtask

  // after an abort the builder offers no job and touches no macro
  logic quiet;
  int   quiet_events;

  always @(posedge clk) begin
    if (quiet && (job_valid || ks_rd_en || chunk_wr_en || done)) begin
      quiet_events++;
    end
  end

  int passed;
  int failed;

  // one chunk from start to done, compared word by word, after an optional aborted one
  task automatic run_case(input string label, input int n, input logic chunk_half, input logic [15:0] snapshot,
                          input logic [15:0] enable, input int abort_after, input int idle_after);
    int start_cycle;
    int chunk_cycles;
    int bad;
    int enabled;
    quiet_events = 0;
    if (abort_after > 0) begin
      current = -1;
      pulse_start(n, !chunk_half, snapshot - 16'd1, case_tag[n] + 48'h40000, 16'hffff);
      repeat (abort_after) @(negedge clk);
      pulse_abort();
      quiet = 1'b1;
      repeat (idle_after) @(negedge clk);
      quiet = 1'b0;
    end
    clear_monitors();
    current = n;
    start_cycle = cycle;
    pulse_start(n, chunk_half, snapshot, case_tag[n], enable);
    while (done_count == 0 && cycle - start_cycle < 20000) begin
      @(negedge clk);
    end
    chunk_cycles = cycle - start_cycle;
    repeat (20) @(negedge clk);
    bad = segment_errors;
    if (quiet_events != 0) begin
      $display("  %0d cycles of activity after the abort", quiet_events);
      bad++;
    end
    enabled = 0;
    for (int s = 0; s < 16; s++) begin
      enabled += int'(enable[s]);
    end
    for (int a = 0; a < 256; a++) begin
      if (enable[a[7:4]] && !case_word[n][a][32]) begin
        $fatal(1, "%s has no word %02h", case_name[n], a);
      end
      if (enable[a[7:4]] && (got_count[chunk_half][a] != 1 || got_word[chunk_half][a] !== case_word[n][a][31:0])) begin
        if (bad < 8) begin
          $display("  word %02h: written %0d times, got %h, expected %h", a, got_count[chunk_half][a],
                   got_word[chunk_half][a], case_word[n][a][31:0]);
        end
        bad++;
      end
      if (!enable[a[7:4]] && got_count[chunk_half][a] != 0) begin
        $display("  word %02h of a disabled satellite written", a);
        bad++;
      end
      if (got_count[!chunk_half][a] != 0) begin
        $display("  word %02h written to the wrong half", a);
        bad++;
      end
    end
    if (done_count != 1 || done_half_seen !== chunk_half) begin
      $display("  done pulses %0d, half %b", done_count, done_half_seen);
      bad++;
    end
    if (used_sat.size() != enabled || jobs_done != enabled) begin
      $display("  %0d keys used and %0d jobs done for %0d satellites", used_sat.size(), jobs_done, enabled);
      bad++;
    end
    for (int k = 0; k < used_sat.size(); k++) begin
      if ((k > 0 && used_sat[k] <= used_sat[k-1]) || !enable[used_sat[k]] || used_snap[k] !== snapshot) begin
        $display("  key use %0d: satellite %0d, snapshot %h", k, used_sat[k], used_snap[k]);
        bad++;
      end
    end
    if (bad == 0 && errors == 0) begin
      passed++;
      $display("PASS %s %s: %0d satellites in %0d cycles", case_name[n], label, enabled, chunk_cycles);
    end else begin
      failed++;
      $display("FAIL %s %s: %0d mismatches, %0d protocol errors", case_name[n], label, bad, errors);
    end
    errors = 0;
  endtask

  initial begin
    string list;
    string dir;
    int fd;
    rst_n = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    half = 1'b0;
    tag = '0;
    snap = '0;
    sat_enable = '0;
    errors = 0;
    cycle = 0;
    current = -1;
    passed = 0;
    failed = 0;
    cipher_busy = 1'b0;
    job_start = 0;
    job_cycles_max = 0;
    block_start = 0;
    block_cycles_max = 0;
    block_seen = 1'b0;
    skip_done = 1'b0;
    quiet = 1'b0;
    quiet_events = 0;
    if (!$value$plusargs("list=%s", list)) $fatal(1, "no +list=FILE");
    fd = $fopen(list, "r");
    if (fd == 0) $fatal(1, "cannot open %s", list);
    cases = 0;
    while (cases < MAX_CASES && $fscanf(fd, "%s", dir) == 1) begin
      read_case(dir, cases);
      cases++;
    end
    $fclose(fd);
    if (cases == 0) $fatal(1, "no chunk cases in %s", list);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // every case into both halves
    for (int n = 0; n < cases; n++) begin
      run_case("half 0", n, 1'b0, 16'(2 * n), case_enable[n], 0, 0);
      run_case("half 1", n, 1'b1, 16'(2 * n + 1), case_enable[n], 0, 0);
    end

    // one group alone, no satellite, and aborts: idle for a while, or restarted under a job
    run_case("group 0 only", 0, 1'b0, 16'h0100, case_enable[0] & 16'h00ff, 0, 0);
    run_case("group 1 only", 0, 1'b1, 16'h0101, case_enable[0] & 16'hff00, 0, 0);
    run_case("no satellite", 0, 1'b0, 16'h0102, 16'h0000, 0, 0);
    for (int n = 0; n < cases; n++) begin
      run_case("after an abort in the delay reads", n, 1'b1, 16'h0200 + 16'(n), case_enable[n], 5, 400);
      run_case("restarted under a job", n, 1'b0, 16'h0210 + 16'(n), case_enable[n], 200, 3);
      run_case("after an abort in the build", n, 1'b1, 16'h0220 + 16'(n), case_enable[n], 3000, 400);
    end

    $display("longest job %0d cycles, longest block %0d cycles", job_cycles_max, block_cycles_max);
    $display("chunk: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "chunk checks failed");
    $finish;
  end

endmodule
