`timescale 1ns/1ps

// Self-checking top-level testbench of the acquisition engine
module ace_tb;

  // register map
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_SAT_ENABLE   = 10'h003;
  localparam logic [9:0] ADDR_CARRIER_STEP = 10'h004;
  localparam logic [9:0] ADDR_DOPPLER      = 10'h005;
  localparam logic [9:0] ADDR_THRESHOLD    = 10'h006;
  localparam logic [9:0] ADDR_KEY_COMMIT   = 10'h007;
  localparam logic [9:0] ADDR_KEY_STAGE    = 10'h008;
  localparam logic [9:0] ADDR_SNAPSHOT     = 10'h00C;
  localparam logic [9:0] ADDR_HYP_CYCLES   = 10'h00D;
  localparam logic [9:0] ADDR_TAG_LO       = 10'h00E;
  localparam logic [9:0] ADDR_TAG_HI       = 10'h00F;
  localparam logic [9:0] ADDR_KEY_STATUS   = 10'h010;
  localparam logic [9:0] ADDR_DELAY        = 10'h020;
  localparam int         LAST_REGISTER     = 'h02F;

  localparam logic [23:0] ID_CODE = 24'hACE601;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_4044;

  localparam int  TICKS_PER_CHIP = 20;
  localparam int  CHIPS_PER_MS   = 5115;
  localparam real FE_PERIOD      = 24.438;
  localparam real FE_FIRST_RISE  = 5.0;
  localparam real REG_PERIOD     = 20.0;
  localparam real TRK_PERIOD     = 12.219;
  localparam real RESET_MIN      = 200.0;
  localparam int  FE_DEPTH       = 1 << 20;
  localparam real LAG_LOW        = 0.0;
  localparam real LAG_HIGH       = 3.5;
  localparam real LAG_SPREAD     = 1.8;
  localparam int  MIN_HYPOTHESIS = 10240;
  localparam int  BLOCK_TICKS    = 10200;
  localparam real HOLD_NS        = 700.0;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fe_clk = 1'b0;
  logic [3:0]   fe_data = 4'd0;
  logic         fe_rst_n = 1'b0;
  logic [47:0]  tag_time = 48'd0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = 10'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         trk_clk = 1'b0;
  logic [143:0] trk_in = 144'd0;
  logic [143:0] trk_out;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  ace dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fe_clk     (fe_clk),
    .fe_data    (fe_data),
    .fe_rst_n   (fe_rst_n),
    .tag_time   (tag_time),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .trk_clk    (trk_clk),
    .trk_in     (trk_in),
    .trk_out    (trk_out),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  string test_name = "workload";
  logic [31:0] id_value = {ID_CODE, 8'd0};
  int    errors = 0;
  int    checks = 0;
  real   watchdog_ns = 0.0;

  function automatic void fail(string message);
    errors++;
    $error("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void pass(string message);
    checks++;
    $display("[%0.3f ns] ok: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Clocks are scheduled from absolute edge times, so the 1 ps time
  // resolution never accumulates into drift against the time tag.
  real core_period = 9.775;
  longint core_edges = 0;

  // Edges skipped while core_hold is set are added to the time tag at the
  // next edge, so tags keep to the absolute time that the model aligns by.
  bit core_hold = 1'b0;
  int core_skipped = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      wait_until(core_edges * core_period);
      if (core_hold) begin
        core_skipped++;
      end else begin
        core_clk = 1'b1;
      end
      core_edges++;
      wait_until((core_edges - 0.5) * core_period);
      core_clk = 1'b0;
    end
  end

  initial begin
    longint edge_count;
    edge_count = 0;
    forever begin
      wait_until(3.3 + edge_count * REG_PERIOD);
      reg_clk = 1'b1;
      wait_until(3.3 + (edge_count + 0.5) * REG_PERIOD);
      reg_clk = 1'b0;
      edge_count++;
    end
  end

  initial begin
    longint edge_count;
    edge_count = 0;
    forever begin
      wait_until(1.77 + edge_count * TRK_PERIOD);
      trk_clk = 1'b1;
      wait_until(1.77 + (edge_count + 0.5) * TRK_PERIOD);
      trk_clk = 1'b0;
      edge_count++;
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog expired at %0.3f ns in test %s", $realtime, test_name);
        $fatal(1, "watchdog expired");
      end
    end
  end

  // ---------------------------------------------------------------------
  // Receiver time base

  logic [29:0] tag_ms = 30'd0;
  logic [12:0] tag_chip = 13'd0;
  logic [4:0]  tag_tick = 5'd0;

  function automatic longint tag_ticks(logic [47:0] tag);
    return longint'(tag[47:18]) * (CHIPS_PER_MS * TICKS_PER_CHIP)
         + longint'(tag[17:5]) * TICKS_PER_CHIP + longint'(tag[4:0]);
  endfunction

  function automatic string tag_text(logic [47:0] tag);
    return $sformatf("%0d ms chip %0d tick %0d", tag[47:18], tag[17:5], tag[4:0]);
  endfunction

  always @(posedge core_clk) begin
    repeat (1 + core_skipped) begin
      if (tag_tick == 5'd19) begin
        tag_tick = 5'd0;
        if (tag_chip == 13'd5114) begin
          tag_chip = 13'd0;
          tag_ms = tag_ms + 30'd1;
        end else begin
          tag_chip = tag_chip + 13'd1;
        end
      end else begin
        tag_tick = tag_tick + 5'd1;
      end
    end
    core_skipped = 0;
    tag_time <= {tag_ms, tag_chip, tag_tick};
  end

  // ---------------------------------------------------------------------
  // Test case files

  string      case_root = "tests/cases";
  string      case_dir = "";
  bit         case_loaded = 1'b0;
  logic [8:0] fe_memory [FE_DEPTH];
  longint     tag0_ticks = 0;
  longint     fe_length = 0;

  // truth: satellites with signal
  bit  truth_has [16];
  real truth_tau [16];
  real truth_doppler [16];
  int  truth_bin [16];

  // exact result words from the model, for the block tags of this run
  int          expected_epoch [$];
  int          expected_snapshot [$];
  logic [47:0] expected_tag [$];
  bit          expected_required [$];
  bit          expected_has_word [$];
  logic [63:0] expected_word [$];

  // register writes of the case
  logic [9:0]  case_write_addr [$];
  logic [31:0] case_write_data [$];

  // hits_<run>.txt: "epoch snapshot tag required word" a line, with "none"
  // for a snapshot without hits
  task automatic load_expected_words();
    int    fd;
    string line;
    string word_text;
    string path;
    int    epoch_number;
    int    snapshot;
    int    required;
    logic [47:0] tag;
    logic [63:0] word;

    expected_epoch.delete();
    expected_snapshot.delete();
    expected_tag.delete();
    expected_required.delete();
    expected_has_word.delete();
    expected_word.delete();
    path = {case_dir, "/hits_", test_name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no expected result words %s", path);
      $fatal(1, "missing %s", path);
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %h %d %s", epoch_number, snapshot, tag, required, word_text) != 5) begin
        continue;
      end
      expected_epoch.push_back(epoch_number);
      expected_snapshot.push_back(snapshot);
      expected_tag.push_back(tag);
      expected_required.push_back(required != 0);
      if (word_text == "none") begin
        expected_has_word.push_back(1'b0);
        expected_word.push_back(64'd0);
      end else begin
        void'($sscanf(word_text, "%h", word));
        expected_has_word.push_back(1'b1);
        expected_word.push_back(word);
      end
    end
    $fclose(fd);
    if (expected_epoch.size() == 0) begin
      $fatal(1, "no expected result words in %s", path);
    end
  endtask

  task automatic load_case(string name);
    int    fd;
    int    count;
    string line;
    logic [47:0] tag0;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_c;
    int    sat;
    real   tau;
    real   doppler;
    int    bin;
    real   pilot_amp;
    real   data_amp;

    case_dir = {case_root, "/", name};

    // tag0.txt: hex time tag, or "ms chip tick" in decimal
    fd = $fopen({case_dir, "/tag0.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: case %s is missing (no %s/tag0.txt)", name, case_dir);
      $fatal(1, "missing test case %s", name);
    end
    void'($fgets(line, fd));
    $fclose(fd);
    count = $sscanf(line, "%d %d %d", value_a, value_b, value_c);
    if (count == 3) begin
      tag0 = {value_a[29:0], value_b[12:0], value_c[4:0]};
    end else begin
      count = $sscanf(line, "%h", tag0);
      if (count != 1) begin
        $fatal(1, "cannot read %s/tag0.txt: '%s'", case_dir, line);
      end
    end
    if (tag0[17:5] > 13'd5114 || tag0[4:0] > 5'd19) begin
      $fatal(1, "tag0 out of range: %s", tag_text(tag0));
    end
    tag0_ticks = tag_ticks(tag0);
    tag_ms = tag0[47:18];
    tag_chip = tag0[17:5];
    tag_tick = tag0[4:0];
    tag_time = tag0;

    // fe.hex: sample {I, Q} of fe cycle k on line k
    for (int k = 0; k < FE_DEPTH; k++) begin
      fe_memory[k] = 9'h100;
    end
    $readmemh({case_dir, "/fe.hex"}, fe_memory);
    fe_length = 0;
    while (fe_length < FE_DEPTH && fe_memory[fe_length][8] == 1'b0) begin
      fe_length++;
    end
    if (fe_length == 0) begin
      $fatal(1, "no samples in %s/fe.hex", case_dir);
    end

    // regs.txt
    case_write_addr.delete();
    case_write_data.delete();
    fd = $fopen({case_dir, "/regs.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "missing %s/regs.txt", case_dir);
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h", value_a, value_b) == 2) begin
        case_write_addr.push_back(value_a[9:0]);
        case_write_data.push_back(value_b);
      end
    end
    $fclose(fd);

    // truth.txt
    for (int s = 0; s < 16; s++) begin
      truth_has[s] = 1'b0;
    end
    fd = $fopen({case_dir, "/truth.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "missing %s/truth.txt", case_dir);
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %f %f %d %f %f", sat, tau, doppler, bin, pilot_amp, data_amp) >= 4) begin
        if (sat < 0 || sat > 15) begin
          $fatal(1, "bad satellite in %s/truth.txt: '%s'", case_dir, line);
        end
        truth_has[sat] = 1'b1;
        truth_tau[sat] = tau;
        truth_doppler[sat] = doppler;
        truth_bin[sat] = bin;
      end
    end
    $fclose(fd);

    load_expected_words();

    case_loaded = 1'b1;
    $display("case %s: T0 %s, %0d fe samples, %0d register writes",
             name, tag_text(tag0), fe_length, case_write_addr.size());
    for (int s = 0; s < 16; s++) begin
      if (truth_has[s]) begin
        $display("  satellite %0d: tau %0.3f chips, bin %0d", s, truth_tau[s], truth_bin[s]);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Front end: fe_clk rising edge k at 5.0 + 24.438 k ns, I valid around
  // the rising edge and Q around the falling edge

  bit     fe_running = 1'b1;
  longint fe_cycle = 0;
  longint fe_edges = 0;

  function automatic logic [7:0] fe_sample(longint k);
    if (!case_loaded) begin
      return 8'($urandom);
    end
    if (k >= fe_length) begin
      return 8'd0;
    end
    return fe_memory[k][7:0];
  endfunction

  initial begin
    real rise;
    logic [7:0] sample;
    forever begin
      rise = FE_FIRST_RISE + FE_PERIOD * fe_cycle;
      wait_until(rise - FE_PERIOD / 4.0);
      sample = fe_running ? fe_sample(fe_cycle) : 8'd0;
      fe_data = sample[7:4];
      wait_until(rise);
      if (fe_running) begin
        fe_clk = 1'b1;
        fe_edges++;
      end
      wait_until(rise + FE_PERIOD / 4.0);
      fe_data = sample[3:0];
      wait_until(rise + FE_PERIOD / 2.0);
      fe_clk = 1'b0;
      fe_cycle++;
    end
  end

  // ---------------------------------------------------------------------
  // Tracking feedthrough: trk_out equals trk_in two trk_clk cycles earlier.
  // Inputs change after the rising edge and are sampled at the falling edge.

  logic [143:0] trk_previous [2];
  longint       trk_samples = 0;
  longint       trk_checked = 0;

  always @(posedge trk_clk) begin
    trk_in <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  always @(negedge trk_clk) begin
    if (trk_samples >= 2) begin
      trk_checked++;
      if (trk_out !== trk_previous[1]) begin
        fail($sformatf("trk_out 0x%036h, expected trk_in of two cycles before 0x%036h",
                       trk_out, trk_previous[1]));
      end
    end
    trk_previous[1] = trk_previous[0];
    trk_previous[0] = trk_in;
    trk_samples++;
  end

  // ---------------------------------------------------------------------
  // Reset watch: ports stay quiet while their logic is in reset

  int  core_reset_edges = 0;
  int  core_release_edges = 100;
  int  reg_reset_edges = 0;
  int  fe_reset_samples = 0;

  // A gate-level run starts from random flop values, and a whole word of that state may still move
  // on the four edges that the reset takes to reach res_valid, so results count only after them
  bit  core_reset_acted = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= 4) begin
        core_reset_acted = 1'b1;
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 100) begin
        core_release_edges++;
      end
    end
  end

  always @(negedge core_rst_n) begin
    $display("[%0.3f ns] core reset", $realtime);
  end

  always @(posedge reg_clk) begin
    reg_reset_edges = (!core_rst_n || !reg_rst_n) ? reg_reset_edges + 1 : 0;
  end

  always @(negedge reg_clk) begin
    if (reg_reset_edges >= 2 && reg_ack !== 1'b0) begin
      fail("reg_ack is high while the register port is in reset");
    end
  end

  // ---------------------------------------------------------------------
  // Result consumer

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  typedef struct {
    int          epoch;
    logic [63:0] word;
    real         time_ns;
  } hit_t;

  hit_t        hits [$];
  int          epoch = 0;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 60;
  int          stall_left = 0;
  longint      valid_high_cycles = 0;
  longint      valid_cycles_total = 0;
  longint      stalled_cycles = 0;
  logic        sampled_valid = 1'b0;
  logic        sampled_ready = 1'b0;
  logic [63:0] sampled_data = 64'd0;
  logic        previous_hold = 1'b0;
  logic [63:0] previous_data = 64'd0;

  // res_valid leaves reset through flops, so it moves only at rising edges
  real core_rise_time = 0.0;

  // Edges since core_rst_n last fell. The result port's clear comes from two core_clk flops that
  // sample the core reset, so a fall between two edges can't clear res_valid before the third
  // edge after it. A fall at an edge may be taken at that edge, so only the next one is judged.
  real core_fall_time = -1.0;
  int  core_fall_edges = 100;
  bit  core_fall_at_edge = 1'b0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    if ($realtime == core_fall_time) begin
      core_fall_at_edge = 1'b1;
    end else if (core_fall_edges < 100) begin
      core_fall_edges++;
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_fall_edges = 0;
    core_fall_at_edge = $realtime == core_rise_time;
  end

  always @(res_valid) begin
    if ($realtime != core_rise_time && $realtime > 0.0) begin
      fail($sformatf("res_valid changed to %b between core_clk edges", res_valid));
    end
  end

  // values at the coming rising edge
  always @(negedge core_clk) begin
    sampled_valid = res_valid;
    sampled_ready = res_ready;
    sampled_data = res_data;
    if (core_reset_edges >= 4 && sampled_valid !== 1'b0) begin
      fail("res_valid is high while the core is in reset");
    end
    if (previous_hold) begin
      if (sampled_valid === 1'b1 && sampled_data !== previous_data) begin
        fail($sformatf("res_data changed from 0x%016h to 0x%016h while res_valid waited for res_ready",
                       previous_data, sampled_data));
      end
      if (sampled_valid !== 1'b1 && core_rst_n && core_release_edges > 4) begin
        fail($sformatf("res_valid fell without a transfer, word 0x%016h lost", previous_data));
      end
      if (sampled_valid !== 1'b1 && core_fall_edges >= 1 && core_fall_edges <= (core_fall_at_edge ? 1 : 2)) begin
        fail($sformatf("res_valid cleared at core_clk edge %0d after core_rst_n fell at %0.3f ns, before two edges had sampled the reset",
                       core_fall_edges, core_fall_time));
      end
    end
    if (sampled_valid === 1'b1 && sampled_ready === 1'b1 && !core_reset_acted) begin
      $display("[%0.3f ns] word 0x%016h taken before the first reset acted, not judged", $realtime, sampled_data);
    end else if (sampled_valid === 1'b1 && sampled_ready === 1'b1) begin
      hits.push_back('{epoch: epoch, word: sampled_data, time_ns: $realtime});
      $display("[%0.3f ns] result %s", $realtime, hit_text(sampled_data));
    end
    if (sampled_valid === 1'b1) begin
      valid_cycles_total++;
      if (sampled_ready !== 1'b1) begin
        stalled_cycles++;
      end
    end
    previous_hold = sampled_valid === 1'b1 && sampled_ready !== 1'b1;
    previous_data = sampled_data;
  end

  always @(posedge core_clk) begin
    logic ready_next;
    valid_high_cycles = sampled_valid === 1'b1 ? valid_high_cycles + 1 : valid_high_cycles;
    case (ready_mode)
      READY_HOLD: begin
        ready_next = 1'b0;
      end
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          ready_next = 1'b0;
        end else if ($urandom_range(999) < 3) begin
          stall_left = $urandom_range(400, 20);
          ready_next = 1'b0;
        end else begin
          ready_next = $urandom_range(99) < ready_percent;
        end
      end
      default: begin
        ready_next = 1'b1;
      end
    endcase
    res_ready <= ready_next;
  end

  function automatic string hit_text(logic [63:0] word);
    return $sformatf("snapshot %0d satellite %0d bin %0d pilot lag %0d data lag %0d pilot mag %0d/2^%0d data mag %0d/2^%0d",
                     word[63:60], word[59:56], $signed(word[55:50]), word[49:41], word[40:32],
                     word[26:16], word[31:27], word[10:0], word[15:11]);
  endfunction

  // ---------------------------------------------------------------------
  // Register host: four-phase handshake on reg_clk. Acknowledge and read
  // data are sampled at the falling edge, so each rising edge sees what a
  // host flop would, and requests change right after a rising edge.

  logic        host_ack = 1'b0;
  logic [31:0] host_rdata = 32'd0;
  int          reg_timeout = 200;
  longint      transfers = 0;
  real         ack_seen_at = 0.0;

  // A reset asserted after the falling edge clears reg_ack before the
  // next rising edge, and the host then sees the cleared value.
  bit reset_since_sample = 1'b0;

  always @(negedge core_rst_n or negedge reg_rst_n) begin
    reset_since_sample = 1'b1;
  end

  always @(negedge reg_clk) begin
    host_ack = reg_ack;
    host_rdata = reg_rdata;
    reset_since_sample = 1'b0;
  end

  // The host process runs one transfer a job, started at the next rising
  // edge. A job without retry reports dropped when reg_rst_n interrupted
  // it; with retry the host waits for the port and starts it again.
  bit          job_start = 1'b0;
  bit          job_done = 1'b0;
  bit          job_retry = 1'b1;
  bit          job_we = 1'b0;
  logic [9:0]  job_addr = 10'd0;
  logic [31:0] job_wdata = 32'd0;
  logic [31:0] job_rdata = 32'd0;
  bit          job_dropped = 1'b0;

  initial begin
    int waited;
    forever begin
      wait (job_start);
      job_start = 1'b0;
      forever begin
        if (job_retry) begin
          while (!reg_rst_n) begin
            @(posedge reg_clk);
          end
        end
        job_dropped = 1'b0;
        job_rdata = 32'd0;
        @(posedge reg_clk);
        reg_we <= job_we;
        reg_addr <= job_addr;
        reg_wdata <= job_wdata;
        reg_req <= 1'b1;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (!reg_rst_n) begin
            job_dropped = 1'b1;
            break;
          end
          if (host_ack === 1'b1 && !(reset_since_sample && reg_ack !== 1'b1)) begin
            job_rdata = host_rdata;
            ack_seen_at = $realtime;
            break;
          end
          waited++;
          if (waited > reg_timeout) begin
            fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of 0x%03h",
                           reg_timeout, job_we ? "a write" : "a read", job_addr));
            $display("BENCH FAIL: register port stuck");
            $fatal(1, "register port stuck");
          end
        end
        reg_req <= 1'b0;
        if (!job_dropped) begin
          waited = 0;
          forever begin
            @(posedge reg_clk);
            if (!reg_rst_n || host_ack !== 1'b1 || (reset_since_sample && reg_ack !== 1'b1)) begin
              break;
            end
            waited++;
            if (waited > reg_timeout) begin
              fail($sformatf("reg_ack stayed high after reg_req fell, address 0x%03h", job_addr));
              $fatal(1, "register port stuck");
            end
          end
          transfers++;
        end
        if (!job_dropped || !job_retry) begin
          break;
        end
      end
      job_done = 1'b1;
    end
  end

  task automatic run_job(input bit we, input logic [9:0] addr, input logic [31:0] wdata, input bit retry,
                         output logic [31:0] rdata, output bit dropped);
    job_we = we;
    job_addr = addr;
    job_wdata = wdata;
    job_retry = retry;
    job_done = 1'b0;
    job_start = 1'b1;
    wait (job_done);
    rdata = job_rdata;
    dropped = job_dropped;
  endtask

  task automatic reg_transfer(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit dropped);
    run_job(we, addr, wdata, 1'b0, rdata, dropped);
  endtask

  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit dropped;
    run_job(we, addr, wdata, 1'b1, rdata, dropped);
  endtask

  task automatic reg_write(logic [9:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    note_write(addr, data);
    $display("[%0.3f ns] write %03h %08h", $realtime, addr, data);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic check_read(logic [9:0] addr, logic [31:0] wanted, string what);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal($sformatf("%s (0x%03h)", what, addr), data, wanted);
  endtask

  // ---------------------------------------------------------------------
  // Configuration as written, for the expected results

  logic [31:0] written_ctrl = 32'h0000_0600;
  logic [15:0] written_sat_enable = 16'd0;
  logic [31:0] written_doppler = 32'd0;
  logic [31:0] written_threshold = THRESHOLD_RESET;
  logic [31:0] written_delay [16];

  function automatic void note_write(logic [9:0] addr, logic [31:0] data);
    if (addr == ADDR_CTRL) begin
      written_ctrl = data;
    end else if (addr == ADDR_SAT_ENABLE) begin
      written_sat_enable = data[15:0];
    end else if (addr == ADDR_DOPPLER) begin
      written_doppler = data;
    end else if (addr == ADDR_THRESHOLD) begin
      written_threshold = data;
    end else if (addr >= ADDR_DELAY && addr <= ADDR_DELAY + 10'd15) begin
      written_delay[addr - ADDR_DELAY] = data;
    end
  endfunction

  function automatic void forget_configuration();
    written_ctrl = 32'h0000_0600;
    written_sat_enable = 16'd0;
    written_doppler = 32'd0;
    written_threshold = THRESHOLD_RESET;
    for (int s = 0; s < 16; s++) begin
      written_delay[s] = 32'd0;
    end
  endfunction

  function automatic bit bin_searched(int bin);
    int first;
    first = $signed(written_doppler[5:0]);
    for (int i = 0; i <= int'(written_doppler[12:8]); i++) begin
      if (6'(first + i) == 6'(bin)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int satellite_with_signal();
    for (int s = 0; s < 16; s++) begin
      if (truth_has[s] && written_sat_enable[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  // A narrowed search enables only a few of the case's satellites and the
  // bins from the first one's expected bin on. The cases enable more than
  // the runs can afford in simulated time, and each hypothesis costs about
  // 10,500 cycles.
  bit          narrowed = 1'b0;
  logic [15:0] narrow_enable = 16'd0;
  logic [31:0] narrow_doppler = 32'd0;

  function automatic void narrow_search(int primary, int extra_signal, int extra_noise, int bin_count);
    logic [15:0] case_enable;
    case_enable = 16'd0;
    for (int i = 0; i < case_write_addr.size(); i++) begin
      if (case_write_addr[i] == ADDR_SAT_ENABLE) begin
        case_enable = case_write_data[i][15:0];
      end
    end
    for (int s = 0; s < 16 && primary < 0; s++) begin
      if (case_enable[s] && truth_has[s]) begin
        primary = s;
      end
    end
    if (primary < 0 || !truth_has[primary]) begin
      $fatal(1, "case %s has no satellite with signal to search", case_dir);
    end
    // other satellites with signal, those with a searched bin first
    narrow_enable = 16'd1 << primary;
    for (int pass_index = 0; pass_index < 2; pass_index++) begin
      for (int s = 0; s < 16; s++) begin
        if (!narrow_enable[s] && case_enable[s] && truth_has[s] && extra_signal > 0
            && (pass_index == 1 || (truth_bin[s] >= truth_bin[primary]
                                    && truth_bin[s] < truth_bin[primary] + bin_count))) begin
          narrow_enable[s] = 1'b1;
          extra_signal--;
        end
      end
    end
    for (int s = 0; s < 16; s++) begin
      if (case_enable[s] && !truth_has[s] && extra_noise > 0) begin
        narrow_enable[s] = 1'b1;
        extra_noise--;
      end
    end
    narrow_doppler = {19'd0, 5'(bin_count - 1), 2'd0, 6'(truth_bin[primary])};
    narrowed = 1'b1;
  endfunction

  // A run may replace the case's qshift in every CTRL write (-1 keeps it).
  int case_qshift = -1;

  task automatic apply_case_writes();
    for (int i = 0; i < case_write_addr.size(); i++) begin
      if (case_write_addr[i] == ADDR_CTRL && case_qshift >= 0) begin
        reg_write(ADDR_CTRL, {case_write_data[i][31:12], 4'(case_qshift), case_write_data[i][7:0]});
      end else if (!narrowed) begin
        reg_write(case_write_addr[i], case_write_data[i]);
      end else if (case_write_addr[i] == ADDR_SAT_ENABLE) begin
        reg_write(ADDR_SAT_ENABLE, {16'd0, narrow_enable});
        reg_write(ADDR_DOPPLER, narrow_doppler);
      end else if (case_write_addr[i] != ADDR_DOPPLER) begin
        reg_write(case_write_addr[i], case_write_data[i]);
      end
    end
    $display("[%0.3f ns] configuration of %s written: SAT_ENABLE 0x%04h DOPPLER 0x%08h THRESHOLD 0x%08h CTRL 0x%08h",
             $realtime, case_dir, written_sat_enable, written_doppler, written_threshold, written_ctrl);
  endtask

  // ---------------------------------------------------------------------
  // Snapshots and their tags, per epoch (an epoch ends with a core reset)

  logic [47:0] snapshot_tag [int];
  int          snapshots_done = 0;
  int          key_schedule_sat [$];
  int          key_schedule_from [$];
  bit          key_schedule_right [$];
  longint      hypotheses_checked = 0;

  task automatic new_epoch();
    epoch++;
    $display("[%0.3f ns] epoch %0d", $realtime, epoch);
    snapshot_tag.delete();
    snapshots_done = 0;
    key_schedule_sat.delete();
    key_schedule_from.delete();
    key_schedule_right.delete();
    forget_configuration();
  endtask

  longint hold_ticks = -1;

  function automatic void record_tag(int snapshot, logic [47:0] tag);
    logic [47:0] now;
    now = tag_time;
    if (snapshot_tag.exists(snapshot)) begin
      if (snapshot_tag[snapshot] !== tag) begin
        fail($sformatf("TAG of snapshot %0d changed from %s to %s during its search",
                       snapshot, tag_text(snapshot_tag[snapshot]), tag_text(tag)));
      end
      return;
    end
    checks++;
    if (tag[17:5] > 13'd5114 || tag[4:0] > 5'd19) begin
      fail($sformatf("TAG of snapshot %0d out of range: %s", snapshot, tag_text(tag)));
    end
    if (tag_ticks(tag) > tag_ticks(now)) begin
      fail($sformatf("TAG of snapshot %0d (%s) lies in the future", snapshot, tag_text(tag)));
    end
    // Nested, because the simulator evaluates function calls in a condition ahead of the && that
    // guards them, and a read of a missing key adds it with an undefined tag
    if (snapshot > 0 && snapshot_tag.exists(snapshot - 1)) begin
      if (tag_ticks(tag) - tag_ticks(snapshot_tag[snapshot - 1]) < BLOCK_TICKS) begin
        fail($sformatf("snapshot %0d starts %0d ticks after snapshot %0d, less than a block",
                       snapshot, tag_ticks(tag) - tag_ticks(snapshot_tag[snapshot - 1]), snapshot - 1));
      end
    end
    snapshot_tag[snapshot] = tag;
    // The model has no gap in a block, so a block with dropped samples is
    // logged without its tag in parentheses and gets no model words.
    if (hold_ticks >= 0 && tag_ticks(tag) < hold_ticks && tag_ticks(tag) > hold_ticks - BLOCK_TICKS - 500) begin
      $display("[%0.3f ns] snapshot %0d searching, tag %s, samples dropped", $realtime, snapshot, tag_text(tag));
    end else begin
      $display("[%0.3f ns] snapshot %0d searching, tag %s (%012h)", $realtime, snapshot, tag_text(tag), tag);
    end
  endfunction

  // Reads the tag of the block being searched, with its snapshot number in
  // TAG_HI. Two TAG_HI reads that agree around TAG_LO make a consistent
  // pair, and SNAPSHOT before them names the block that should be searched.
  task automatic poll_search(output logic [31:0] status);
    logic [31:0] count;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] high_again;
    reg_read(ADDR_SNAPSHOT, count);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_TAG_HI, high);
    reg_read(ADDR_TAG_LO, low);
    reg_read(ADDR_TAG_HI, high_again);
    if (count[31:16] !== 16'd0) begin
      fail($sformatf("unused bits of SNAPSHOT set: 0x%08h", count));
    end
    if (int'(count[15:0]) < snapshots_done) begin
      fail($sformatf("SNAPSHOT went back from %0d to %0d", snapshots_done, count[15:0]));
    end
    if (status[8] && status[9] && status[12] == status[13]) begin
      fail($sformatf("STATUS 0x%08h: the same half is searched and captured", status));
    end
    snapshots_done = int'(count[15:0]);
    if (status[9] && high == high_again) begin
      checks++;
      if (high[31:16] != count[15:0] && high[31:16] != count[15:0] + 16'd1) begin
        fail($sformatf("TAG_HI names snapshot %0d while SNAPSHOT counts %0d searches ended",
                       high[31:16], count[15:0]));
      end
      record_tag(int'(high[31:16]), {high[15:0], low});
    end
  endtask

  task automatic run_until_snapshots(int target);
    logic [31:0] status;
    while (snapshots_done < target) begin
      poll_search(status);
    end
  endtask

  task automatic wait_for_status(int bit_index, bit level, int limit_us, string what);
    logic [31:0] status;
    real limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      poll_search(status);
      if (status[bit_index] == level) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d us", what, bit_index, level, limit_us));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Expected lag: segment start from the tag and DELAY (plan, "Code
  // segments"), and lag = 2 (segment start - (tag - tau)) in half chips

  int  last_segment_block = 0;
  real lag_offset_low = 1.0e9;
  real lag_offset_high = -1.0e9;

  function automatic real expected_lag(logic [47:0] tag, logic [31:0] delay, real tau);
    longint ms;
    longint chip;
    int     block;
    real    segment_from_tag;
    ms = 0;
    chip = longint'(tag[17:5]) - longint'(delay[12:0]);
    ms = ms - longint'(delay[22:16]);
    if (chip < 0) begin
      chip = chip + CHIPS_PER_MS;
      ms = ms - 1;
    end
    if (tag[4:0] != 5'd0) begin
      chip = chip + 1;
      if (chip == CHIPS_PER_MS) begin
        chip = 0;
        ms = ms + 1;
      end
    end
    block = int'((chip + 127) / 128);
    last_segment_block = block;
    if (block == 40) begin
      block = 0;
      ms = ms + 1;
    end
    segment_from_tag = real'(ms * CHIPS_PER_MS + 128 * block - longint'(tag[17:5]))
                     - real'(tag[4:0]) / TICKS_PER_CHIP;
    return 2.0 * (segment_from_tag + tau);
  endfunction

  function automatic bit signal_expected(int snapshot, int sat);
    bit right;
    int from;
    if (!truth_has[sat]) begin
      return 1'b0;
    end
    right = 1'b1;
    from = -1;
    for (int i = 0; i < key_schedule_sat.size(); i++) begin
      if (key_schedule_sat[i] == sat && key_schedule_from[i] <= snapshot && key_schedule_from[i] >= from) begin
        from = key_schedule_from[i];
        right = key_schedule_right[i];
      end
    end
    return right;
  endfunction

  function automatic int full_snapshot(logic [3:0] low);
    int found;
    found = -1;
    foreach (snapshot_tag[n]) begin
      if (4'(n) == low && n > found) begin
        found = n;
      end
    end
    return found;
  endfunction

  // Every hit of the epoch must fit the truth, and every satellite with
  // signal must be found in every snapshot whose search ended.
  task automatic check_epoch(int minimum_snapshots, bit require_found);
    bit  found [int][16];
    int  snapshot;
    int  sat;
    int  bin;
    int  pilot_lag;
    int  data_lag;
    int  hit_count;
    int  mode;
    real wanted;
    logic [31:0] delay;

    // results of ended searches leave the queue first
    mode = ready_mode;
    ready_mode = READY_ALWAYS;
    wait_core(60);
    ready_mode = mode;

    hit_count = 0;
    foreach (hits[i]) begin
      if (hits[i].epoch != epoch) begin
        continue;
      end
      hit_count++;
      checks++;
      snapshot = full_snapshot(hits[i].word[63:60]);
      sat = int'(hits[i].word[59:56]);
      bin = $signed(hits[i].word[55:50]);
      pilot_lag = int'(hits[i].word[49:41]);
      data_lag = int'(hits[i].word[40:32]);
      if (snapshot < 0) begin
        fail($sformatf("hit at %0.3f ns names a snapshot whose search was not seen: %s",
                       hits[i].time_ns, hit_text(hits[i].word)));
        continue;
      end
      if (!written_sat_enable[sat]) begin
        fail($sformatf("hit for a disabled satellite: %s", hit_text(hits[i].word)));
        continue;
      end
      if (!signal_expected(snapshot, sat)) begin
        fail($sformatf("false hit, satellite %0d has no signal in snapshot %0d: %s",
                       sat, snapshot, hit_text(hits[i].word)));
        continue;
      end
      if (6'(bin - truth_bin[sat]) != 6'd0 && 6'(bin - truth_bin[sat]) != 6'd1
          && 6'(bin - truth_bin[sat]) != 6'h3F) begin
        fail($sformatf("hit in bin %0d, expected bin %0d +/- 1: %s", bin, truth_bin[sat],
                       hit_text(hits[i].word)));
      end
      delay = written_delay[sat];
      wanted = expected_lag(snapshot_tag[snapshot], delay, truth_tau[sat]);
      if (pilot_lag - wanted < LAG_LOW || pilot_lag - wanted > LAG_HIGH) begin
        fail($sformatf("pilot lag %0d, expected %0.2f to %0.2f from the tag %s and DELAY 0x%08h: %s",
                       pilot_lag, wanted + LAG_LOW, wanted + LAG_HIGH, tag_text(snapshot_tag[snapshot]), delay,
                       hit_text(hits[i].word)));
      end
      if (pilot_lag - wanted < lag_offset_low) begin
        lag_offset_low = pilot_lag - wanted;
      end
      if (pilot_lag - wanted > lag_offset_high) begin
        lag_offset_high = pilot_lag - wanted;
      end
      if (data_lag < pilot_lag - 1 || data_lag > pilot_lag + 1) begin
        fail($sformatf("data lag %0d is not within one of pilot lag %0d", data_lag, pilot_lag));
      end
      found[snapshot][sat] = 1'b1;
      $display("hit ok: snapshot %0d satellite %0d bin %0d pilot lag %0d (%0.2f from the tag, segment block %0d) data lag %0d",
               snapshot, sat, bin, pilot_lag, wanted, last_segment_block, data_lag);
    end

    foreach (snapshot_tag[n]) begin
      if (case_loaded && n <= snapshots_done
          && (tag_ticks(snapshot_tag[n]) - tag0_ticks) * core_period / FE_PERIOD + 4096 > fe_length) begin
        fail($sformatf("snapshot %0d was captured past the last sample of %s", n, case_dir));
      end
    end

    checks++;
    if (snapshots_done < minimum_snapshots) begin
      fail($sformatf("only %0d snapshots searched in epoch %0d, expected %0d",
                     snapshots_done, epoch, minimum_snapshots));
    end
    if (require_found) begin
      for (int n = 0; n < snapshots_done; n++) begin
        if (!snapshot_tag.exists(n)) begin
          fail($sformatf("snapshot %0d ended without its tag being read", n));
          continue;
        end
        for (int s = 0; s < 16; s++) begin
          if (written_sat_enable[s] && signal_expected(n, s) && bin_searched(truth_bin[s])) begin
            checks++;
            if (!(found.exists(n) && found[n][s])) begin
              fail($sformatf("satellite %0d (bin %0d) not found in snapshot %0d", s, truth_bin[s], n));
            end
          end
        end
      end
    end
    for (int n = 0; n < snapshots_done; n++) begin
      if (snapshot_tag.exists(n)) begin
        check_exact_words(n);
      end
    end
    $display("[%0.3f ns] epoch %0d: %0d snapshots searched, %0d hits checked",
             $realtime, epoch, snapshots_done, hit_count);
  endtask

  // The hits of an ended search must be exactly the model's words for the
  // block tag that the search showed. The alignment of a block in the
  // front-end stream follows from its tag, so the model was run for the
  // tags of this run. A tag that the list does not hold is only an error
  // where the list marks the snapshot as required, because the tags of
  // blocks captured after a search with random res_ready stalls move with
  // the seed.
  int exact_snapshots = 0;

  task automatic check_exact_words(int snapshot);
    logic [63:0] seen [$];
    bit listed;
    bit required;
    int found;
    int wanted;

    foreach (hits[i]) begin
      if (hits[i].epoch == epoch && full_snapshot(hits[i].word[63:60]) == snapshot) begin
        seen.push_back(hits[i].word);
      end
    end
    listed = 1'b0;
    required = 1'b0;
    wanted = 0;
    for (int i = 0; i < expected_epoch.size(); i++) begin
      if (expected_epoch[i] != epoch || expected_snapshot[i] != snapshot) begin
        continue;
      end
      required |= expected_required[i];
      if (expected_tag[i] !== snapshot_tag[snapshot]) begin
        continue;
      end
      listed = 1'b1;
      if (!expected_has_word[i]) begin
        continue;
      end
      wanted++;
      checks++;
      found = -1;
      foreach (seen[j]) begin
        if (found < 0 && seen[j] === expected_word[i]) begin
          found = j;
        end
      end
      if (found < 0) begin
        fail($sformatf("snapshot %0d: the model's word 0x%016h (%s) is missing", snapshot, expected_word[i],
                       hit_text(expected_word[i])));
      end else begin
        seen.delete(found);
      end
    end
    if (!listed) begin
      checks++;
      if (required) begin
        fail($sformatf("snapshot %0d of epoch %0d has tag %s, not the one of the model's words",
                       snapshot, epoch, tag_text(snapshot_tag[snapshot])));
      end else begin
        $display("snapshot %0d: no model words for tag %s, hits checked against the truth only",
                 snapshot, tag_text(snapshot_tag[snapshot]));
      end
      return;
    end
    foreach (seen[j]) begin
      fail($sformatf("snapshot %0d: word 0x%016h (%s) is not one of the model's", snapshot, seen[j],
                     hit_text(seen[j])));
    end
    exact_snapshots++;
    $display("snapshot %0d: %0d result words equal the model's", snapshot, wanted);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // The lane count is a parameter of the design, so the bench takes it
  // from ID after the first reset and checks its range.
  task automatic reset_all(real length);
    logic [31:0] value;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg(4);
    if (id_value[7:0] == 8'd0) begin
      reg_read(ADDR_ID, value);
      checks++;
      if (value[31:8] !== ID_CODE || value[7:0] < 8'd1 || value[7:0] > 8'd3) begin
        fail($sformatf("ID 0x%08h, expected 0x%06hLL with LANES 1 to 3", value, ID_CODE));
      end
      id_value = value;
      $display("ID 0x%08h: %0d lanes", id_value, id_value[7:0]);
    end
  endtask

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic check_reset_values();
    check_read(ADDR_ID, id_value, "ID");
    check_read(ADDR_CTRL, 32'h0000_0600, "CTRL");
    check_read(ADDR_SAT_ENABLE, 32'd0, "SAT_ENABLE");
    check_read(ADDR_CARRIER_STEP, 32'd0, "CARRIER_STEP");
    check_read(ADDR_DOPPLER, 32'd0, "DOPPLER");
    check_read(ADDR_THRESHOLD, THRESHOLD_RESET, "THRESHOLD");
    check_read(ADDR_SNAPSHOT, 32'd0, "SNAPSHOT");
    check_read(ADDR_HYP_CYCLES, 32'd0, "HYP_CYCLES");
    check_read(ADDR_TAG_LO, 32'd0, "TAG_LO");
    check_read(ADDR_TAG_HI, 32'd0, "TAG_HI");
    for (int s = 0; s < 16; s++) begin
      check_read(ADDR_KEY_STATUS + 10'(s), 32'd0, $sformatf("KEY_STATUS%0d", s));
      check_read(ADDR_DELAY + 10'(s), 32'd0, $sformatf("DELAY%0d", s));
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] last_count;
    real  last_change;
    bit   held;
    int   pilots;
    int   distinct;
    int   count;
    bit   seen [int][16][64];

    load_case("workload");
    narrow_search(-1, 1, 0, 2);
    watchdog_ns = 2.5e6;
    ready_mode = READY_HOLD;
    reset_all(300.0);

    // The data code of satellite 12 peaks near 4.0 times the mean in some
    // blocks of this case, so the data threshold is lowered to 3.5 times.
    reg_write(ADDR_THRESHOLD, 32'h0000_3844);
    apply_case_writes();

    // Back-pressure: res_ready stays low until the queue is full and the
    // lanes wait with their results, seen as no new hypothesis for
    // 17,000 cycles of a running search (more than a hypothesis and a
    // spectrum transform).
    held = 1'b0;
    last_count = 16'd0;
    last_change = $realtime;
    while (!held && snapshots_done < 3) begin
      poll_search(status);
      reg_read(ADDR_HYP_CYCLES, value);
      if (value[31:16] != last_count || !status[9] || valid_high_cycles == 0) begin
        last_count = value[31:16];
        last_change = $realtime;
      end else if ($realtime - last_change > 17000.0 * core_period) begin
        held = 1'b1;
      end
    end
    checks++;
    if (held) begin
      pass("back-pressure: the search stopped while results waited for res_ready");
    end else begin
      fail("res_ready held low through three snapshots without stopping the search");
    end
    ready_mode = READY_RANDOM;
    run_until_snapshots(3);

    reg_read(ADDR_HYP_CYCLES, value);
    $display("FIGURE hypothesis_cycles %0d", value[15:0]);
    checks++;
    if (value[15:0] < MIN_HYPOTHESIS) begin
      fail($sformatf("HYP_CYCLES %0d is below the %0d butterflies of a hypothesis", value[15:0], MIN_HYPOTHESIS));
    end
    ready_mode = READY_ALWAYS;
    wait_core(50);
    check_epoch(3, 1'b1);

    pilots = 0;
    for (int s = 0; s < 16; s++) begin
      pilots += written_sat_enable[s] ? int'(written_doppler[12:8]) + 1 : 0;
    end
    distinct = 0;
    foreach (hits[i]) begin
      if (hits[i].epoch == epoch && int'(hits[i].word[63:60]) < 3
          && !seen[int'(hits[i].word[63:60])][hits[i].word[59:56]][hits[i].word[55:50]]) begin
        seen[int'(hits[i].word[63:60])][hits[i].word[59:56]][hits[i].word[55:50]] = 1'b1;
        distinct++;
      end
    end
    count = int'(value[31:16]);
    checks++;
    if (count < pilots * 3 + distinct) begin
      fail($sformatf("HYP_CYCLES counts %0d hypotheses, fewer than %0d pilots and %0d data hypotheses of three snapshots",
                     count, pilots * 3, distinct));
    end else begin
      pass($sformatf("%0d hypotheses run (%0d pilots a snapshot), worst %0d cycles", count, pilots, value[15:0]));
    end

    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h: fe_lost or key_error set in a clean run", status));
    end
    $display("result port: %0d words, res_valid high %0d cycles of which %0d waited for res_ready",
             hits.size(), valid_cycles_total, stalled_cycles);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] pattern [16];
    logic [31:0] masks [LAST_REGISTER + 1];
    logic [31:0] reset_values [LAST_REGISTER + 1];
    logic [31:0] key_status;
    bit   writable [LAST_REGISTER + 1];
    int   commit_order [15] = '{12, 1, 6, 0, 2, 3, 4, 7, 8, 9, 10, 11, 13, 14, 15};

    watchdog_ns = 2.0e6;
    reset_all(300.0);

    // reset values, write-only words read as 0
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      masks[a] = 32'd0;
      reset_values[a] = 32'd0;
      writable[a] = 1'b0;
    end
    reset_values[ADDR_ID] = id_value;
    reset_values[ADDR_CTRL] = 32'h0000_0600;
    reset_values[ADDR_THRESHOLD] = THRESHOLD_RESET;
    masks[ADDR_CTRL] = 32'h0000_0F00;
    masks[ADDR_SAT_ENABLE] = 32'h0000_FFFF;
    masks[ADDR_CARRIER_STEP] = 32'hFFFF_FFFF;
    masks[ADDR_DOPPLER] = 32'h0000_1F3F;
    masks[ADDR_THRESHOLD] = 32'h0000_FFFF;
    for (int s = 0; s < 16; s++) begin
      masks[ADDR_DELAY + s] = 32'h007F_1FFF;
    end
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      writable[a] = masks[a] != 32'd0;
    end

    for (int a = 0; a <= LAST_REGISTER; a++) begin
      check_read(10'(a), reset_values[a], "reset value");
    end
    pass($sformatf("reset values of every register, ID.LANES = %0d", id_value[7:0]));

    // unused addresses read 0 and ignore writes, including the aliases of
    // every register in the upper address bits
    for (int a = LAST_REGISTER + 1; a < 'h040; a++) begin
      reg_write(10'(a), 32'hFFFF_FFFF);
      check_read(10'(a), 32'd0, "unused address");
    end
    for (int k = 6; k < 10; k++) begin
      for (int a = 0; a <= LAST_REGISTER; a++) begin
        reg_write(10'(a) | (10'd1 << k), (a == ADDR_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      end
    end
    for (int k = 6; k < 10; k++) begin
      for (int a = 0; a <= LAST_REGISTER; a += 3) begin
        check_read(10'(a) | (10'd1 << k), 32'd0, "unused address");
      end
    end
    check_read(10'h3FF, 32'd0, "unused address");
    forget_configuration();
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      check_read(10'(a), reset_values[a], "after writes to unused addresses");
    end
    pass("unused addresses read 0 and writes to them change nothing");

    // read-write fields: all ones, alternating, unique values
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      if (writable[a]) begin
        reg_write(10'(a), 32'hFFFF_FFFE);
      end
    end
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      if (writable[a]) begin
        check_read(10'(a), 32'hFFFF_FFFE & masks[a], "all ones");
      end
    end
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      if (writable[a]) begin
        reg_write(10'(a), (a % 2 == 1) ? 32'h5555_5554 : 32'hAAAA_AAAA);
      end
    end
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      if (writable[a]) begin
        check_read(10'(a), ((a % 2 == 1) ? 32'h5555_5554 : 32'hAAAA_AAAA) & masks[a], "alternating bits");
      end
    end
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      if (writable[a]) begin
        reg_write(10'(a), {a[7:0], ~a[7:0], a[7:0] ^ 8'h5A, a[6:0], 1'b0});
      end
    end
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      if (writable[a]) begin
        check_read(10'(a), {a[7:0], ~a[7:0], a[7:0] ^ 8'h5A, a[6:0], 1'b0} & masks[a], "unique value");
      end
    end
    pass("read-write fields hold what was written, other bits read 0");

    // read-only registers ignore writes
    for (int a = 0; a <= LAST_REGISTER; a++) begin
      if (!writable[a] && a != ADDR_STATUS && a != ADDR_KEY_COMMIT) begin
        reg_write(10'(a), 32'hFFFF_FFFF);
        check_read(10'(a), reset_values[a], "read-only register after a write");
      end
    end
    check_read(ADDR_STATUS, 32'd0, "STATUS after writes to read-only registers");
    pass("read-only registers and key words ignore writes and read 0");

    // key staging and commit
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_KEY_STAGE + 10'(w), 32'h0123_4567 + w);
    end
    reg_write(ADDR_KEY_COMMIT, 32'd5);
    check_read(ADDR_STATUS, 32'd0, "STATUS after a complete commit");
    check_read(ADDR_KEY_STATUS + 10'd5, 32'h8000_0000, "KEY_STATUS5 after a commit");
    for (int s = 0; s < 16; s++) begin
      if (s != 5) begin
        check_read(ADDR_KEY_STATUS + 10'(s), 32'd0, "KEY_STATUS of another satellite");
      end
    end
    for (int w = 0; w < 4; w++) begin
      check_read(ADDR_KEY_STAGE + 10'(w), 32'd0, "staged key word");
    end

    // a commit with all valid bits clear, right after a good one
    reg_write(ADDR_KEY_COMMIT, 32'd7);
    check_read(ADDR_STATUS, 32'h0000_0002, "STATUS.key_error after a commit without staged words");
    check_read(ADDR_KEY_STATUS + 10'd7, 32'd0, "KEY_STATUS7 after a failed commit");

    // W1C: writing 0 clears nothing, writing 1 clears
    reg_write(ADDR_STATUS, 32'hFFFF_FFFC);
    check_read(ADDR_STATUS, 32'h0000_0002, "STATUS after writing 0 to the sticky bits");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_read(ADDR_STATUS, 32'd0, "STATUS after W1C of key_error");

    // each staged word missing in turn
    for (int missing = 0; missing < 4; missing++) begin
      for (int w = 0; w < 4; w++) begin
        if (w != missing) begin
          reg_write(ADDR_KEY_STAGE + 10'(w), 32'hFEDC_BA98 ^ w);
        end
      end
      reg_write(ADDR_KEY_COMMIT, 32'd6);
      check_read(ADDR_STATUS, 32'h0000_0002, $sformatf("STATUS.key_error, word %0d not staged", missing));
      check_read(ADDR_KEY_STATUS + 10'd6, 32'd0, "KEY_STATUS6 after an incomplete commit");
      reg_write(ADDR_STATUS, 32'h0000_0002);
    end

    // the failed commit cleared the other valid bits as well
    reg_write(ADDR_KEY_STAGE + 10'd3, 32'h1111_1111);
    reg_write(ADDR_KEY_COMMIT, 32'd6);
    check_read(ADDR_STATUS, 32'h0000_0002, "STATUS.key_error, valid bits cleared by the failed commit");
    check_read(ADDR_KEY_STATUS + 10'd6, 32'd0, "KEY_STATUS6");
    reg_write(ADDR_STATUS, 32'h0000_0003);
    check_read(ADDR_STATUS, 32'd0, "STATUS cleared");
    pass("key staging, commit, key_error and W1C");

    // used flag and snapshot number of KEY_STATUS, with a search of random
    // samples that qshift 15 turns into a block of zeros. Its sum is 0, so
    // no hypothesis may detect even at a threshold of 0, and a nonzero
    // Doppler product in any lane shows up as an extra data hypothesis.
    // Every satellite gets a key of its own, committed in the order
    // 12, 1, 6 and then the rest, and all sixteen are searched, so each
    // key register, its first-use record and the search order are used.
    foreach (commit_order[n]) begin
      int sat;
      sat = commit_order[n];
      for (int w = 0; w < 4; w++) begin
        reg_write(ADDR_KEY_STAGE + 10'(w), {8'(sat), 8'(w), 16'hBEEF});
      end
      reg_write(ADDR_KEY_COMMIT, 32'(sat));
    end
    reg_write(ADDR_SAT_ENABLE, 32'h0000_FFFF);
    reg_write(ADDR_DOPPLER, 32'h0000_0000);
    reg_write(ADDR_THRESHOLD, 32'h0000_0000);
    reg_write(ADDR_CARRIER_STEP, 32'h1234_5678);
    reg_write(ADDR_CTRL, 32'h0000_0F01);
    wait_for_status(8, 1'b1, 20, "capture after CTRL.run");
    for (int s = 0; s < 16; s++) begin
      key_status = 32'd0;
      for (int tries = 0; tries < 2000 && !key_status[30]; tries++) begin
        reg_read(ADDR_KEY_STATUS + 10'(s), key_status);
      end
      expect_equal($sformatf("KEY_STATUS%0d once the first chunk latched the key", s), key_status, 32'hC000_0000);
    end

    // recommit during capture of block 0: used clears, snapshot kept
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_KEY_STAGE + 10'(w), 32'h7654_3210 + w);
    end
    reg_write(ADDR_KEY_COMMIT, 32'd5);
    check_read(ADDR_KEY_STATUS + 10'd5, 32'h8000_0000, "KEY_STATUS5 after a second commit");
    key_status = 32'd0;
    for (int tries = 0; tries < 2000 && !key_status[30]; tries++) begin
      reg_read(ADDR_KEY_STATUS + 10'd5, key_status);
    end
    expect_equal("KEY_STATUS5 once the next chunk latched the new key", key_status, 32'hC000_0001);

    // front end stops: 32 cycles without a sample while capturing
    wait_for_status(8, 1'b1, 200, "capture before the front end stops");
    fe_running = 1'b0;
    wait_ns(1000.0);
    fe_running = 1'b1;
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h: fe_lost not set after a 1 us stop of fe_clk while capturing", status));
    end
    reg_write(ADDR_STATUS, 32'h0000_0002);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h: writing key_error must leave fe_lost", status));
    end
    reg_write(ADDR_STATUS, 32'h0000_0001);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h: fe_lost not cleared by W1C", status));
    end
    pass("fe_lost set by a stop of fe_clk and cleared by W1C");

    // one search, then HYP_CYCLES
    run_until_snapshots(1);
    reg_read(ADDR_HYP_CYCLES, value);
    checks++;
    if (value[31:16] != 16'd16) begin
      fail($sformatf("HYP_CYCLES counts %0d hypotheses after a search of 16 satellites in one bin without detection",
                     value[31:16]));
    end
    if (value[31:16] == 16'd0 || value[15:0] < MIN_HYPOTHESIS) begin
      fail($sformatf("HYP_CYCLES 0x%08h after one search", value));
    end else begin
      pass($sformatf("HYP_CYCLES after one search: %0d hypotheses, worst %0d cycles", value[31:16], value[15:0]));
    end

    // clearing run stops capture
    reg_write(ADDR_CTRL, 32'h0000_0F00);
    wait_core(20);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[8] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h: still capturing after CTRL.run was cleared", status));
    end
    run_until_snapshots(1);
    wait_core(200);
    checks++;
    if (hits.size() != 0) begin
      fail($sformatf("%0d results from a block of zeros", hits.size()));
    end
    pass("capture stops with CTRL.run, no result from a block of zeros at threshold 0");
  endtask

  // Core reset in each reg_clk cycle of a transfer. A transfer that the
  // reset interrupts is performed after it, so a write lands in the reset
  // register file and a read returns the value after the reset.
  task automatic core_reset_in_transfer(bit we, int cycle, real length, real phase);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit   dropped;
    real  acked_at;
    real  reset_at;

    old_value = 32'h0055_0A00 + cycle;
    new_value = 32'h0022_1300 + cycle;
    reg_write(ADDR_DELAY + 10'd9, old_value);
    reset_at = 0.0;
    fork
      begin
        reg_transfer(we, ADDR_DELAY + 10'd9, new_value, value, dropped);
        acked_at = ack_seen_at;
      end
      begin
        @(posedge reg_clk);
        repeat (cycle) @(posedge reg_clk);
        #(phase);
        reset_at = $realtime;
        pulse_core_reset(length);
      end
    join
    checks++;
    if (dropped) begin
      fail("transfer dropped by a core reset");
    end
    // acknowledged before the reset: done before it, and then reset
    if (acked_at < reset_at) begin
      if (!we) begin
        expect_equal($sformatf("read acknowledged before a core reset in cycle %0d", cycle), value, old_value);
      end
      check_read(ADDR_DELAY + 10'd9, 32'd0, $sformatf("DELAY9 reset after a transfer done in cycle %0d", cycle));
    end else if (we) begin
      check_read(ADDR_DELAY + 10'd9, new_value,
                 $sformatf("DELAY9 written after a core reset in cycle %0d of the write", cycle));
    end else begin
      expect_equal($sformatf("read interrupted by a core reset in cycle %0d (value after the reset)", cycle),
                   value, 32'd0);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] value;

    load_case("workload");
    narrow_search(-1, 0, 1, 1);
    watchdog_ns = 2.0e6;
    ready_mode = READY_HOLD;
    reset_all(300.0);
    apply_case_writes();

    // stage a key without committing it; the reset must clear the words
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_KEY_STAGE + 10'(w), 32'hC0DE_0000 + w);
    end

    // Mid-traffic, a result waits against res_ready low, and the core
    // reset falls between two edges. The word must still wait at the first
    // two edges after the fall. The consumer raises res_ready for the
    // third, which may take the waiting word whole or find res_valid cleared.
    while (valid_high_cycles < 20) begin
      poll_search(status);
    end
    @(posedge core_clk);
    #(3.7);
    checks++;
    if (res_valid !== 1'b1 || res_ready !== 1'b0) begin
      fail("no result waits against res_ready low when the core reset falls");
    end
    core_rst_n = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    ready_mode = READY_ALWAYS;
    @(negedge core_clk);
    if (res_valid === 1'b1) begin
      pass("the waiting word held at the first two edges after the core reset fell");
    end
    wait_until(core_fall_time + 280.0);
    core_rst_n = 1'b1;
    wait_core(2);
    check_epoch(0, 1'b0);
    new_epoch();
    pass("core reset with res_valid waiting: no word changed, res_valid low in reset");

    check_reset_values();
    check_read(ADDR_STATUS, 32'd0, "STATUS after a core reset");
    reg_write(ADDR_KEY_COMMIT, 32'd9);
    check_read(ADDR_STATUS, 32'h0000_0002, "STATUS.key_error: the reset cleared the staged words");
    check_read(ADDR_KEY_STATUS + 10'd9, 32'd0, "KEY_STATUS9");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    pass("core reset clears registers, keys and staged words");

    // a core reset in each reg_clk cycle of a write and of a read
    reg_timeout = 400;
    for (int cycle = 0; cycle < 10; cycle++) begin
      core_reset_in_transfer(1'b1, cycle, 230.0, 7.1 + cycle * 0.9);
      core_reset_in_transfer(1'b0, cycle, 230.0, 4.3 + cycle * 1.3);
    end
    pass("core reset in every cycle of a register transfer");

    // access in the first reg_clk cycle after a core reset ends
    for (int phase = 0; phase < 4; phase++) begin
      reg_write(ADDR_SAT_ENABLE, 32'h0000_0F0F);
      #(2.3 + phase * 4.7);
      pulse_core_reset(RESET_MIN + 17.0);
      reg_write(ADDR_DOPPLER, 32'h0000_0A05 + phase);
      check_read(ADDR_DOPPLER, 32'h0000_0A05 + phase, "write in the first cycle after a core reset");
      check_read(ADDR_SAT_ENABLE, 32'd0, "SAT_ENABLE reset");
    end
    forget_configuration();
    pass("access in the first cycle after a core reset");

    // after the reset the engine works again
    ready_mode = READY_RANDOM;
    apply_case_writes();
    run_until_snapshots(1);
    check_epoch(1, 1'b1);
  endtask

  // Register-port reset in cycle "cycle" of a transfer: the transfer is
  // dropped and the host starts it again in the first cycle after.
  task automatic reg_reset_in_transfer(bit we, int cycle, real length, real phase);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit   dropped;
    bit   reset_done;

    old_value = 32'h0033_0100 + cycle;
    new_value = 32'h0044_0200 + cycle;
    reg_write(ADDR_DELAY + 10'd15, old_value);
    reset_done = 1'b0;
    fork
      begin
        reg_transfer(we, ADDR_DELAY + 10'd15, new_value, value, dropped);
      end
      begin
        @(posedge reg_clk);
        repeat (cycle) @(posedge reg_clk);
        #(phase);
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
        reset_done = 1'b1;
      end
    join
    if (dropped) begin
      // restart in the first cycle after the release
      wait (reset_done);
      reg_transfer(we, ADDR_DELAY + 10'd15, new_value, value, dropped);
    end
    checks++;
    if (dropped) begin
      fail("restarted transfer dropped");
    end
    if (we) begin
      check_read(ADDR_DELAY + 10'd15, new_value, $sformatf("DELAY15 after a register-port reset in cycle %0d", cycle));
    end else begin
      expect_equal($sformatf("read with a register-port reset in cycle %0d", cycle), value, old_value);
    end
  endtask

  // Register-port reset that reaches the core side in the access cycle of a read. The request
  // and the reset each reach the core side at the second core_clk edge after the edge that takes
  // them, so a fall halfway between the first and second core_clk edges after the reg_clk edge
  // that takes reg_req does so. The read is then not performed: it ends without an acknowledge
  // and reg_rdata keeps the data of the last completed read (interface, Register port). The
  // reg_clk cycles waited before the read set the phase of reg_clk against core_clk.
  bit watch_reg_ack = 1'b0;

  always @(posedge reg_clk) begin
    if (watch_reg_ack && reg_ack !== 1'b0) begin
      fail("reg_ack high in a read that a register-port reset ended in its access cycle");
    end
  end

  task automatic reg_reset_in_access(int round, int wait_cycles);
    logic [31:0] last_read;

    reg_read(ADDR_ID, last_read);
    wait_reg(wait_cycles);
    // The request is driven here, 1 ns after a rising edge, so the next edge takes it without a
    // race between the bench's assignment and the port's flop at the same edge.
    @(posedge reg_clk);
    #1.0;
    reg_we = 1'b0;
    reg_addr = ADDR_DELAY + 10'd15;
    reg_req = 1'b1;
    watch_reg_ack = 1'b1;
    @(posedge reg_clk);
    @(posedge core_clk);
    #(core_period / 2.0);
    reg_rst_n = 1'b0;
    #20.0;
    reg_req = 1'b0;
    #(RESET_MIN + 80.0);
    reg_rst_n = 1'b1;
    wait_ns(300.0);
    watch_reg_ack = 1'b0;
    checks++;
    if (reg_rdata !== last_read) begin
      fail($sformatf("round %0d: reg_rdata 0x%08h after a read that a register-port reset ended in its access cycle, expected the last read's 0x%08h",
                     round, reg_rdata, last_read));
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] status;
    int sat;

    load_case("workload");
    narrow_search(-1, 0, 1, 1);
    watchdog_ns = 2.0e6;
    ready_mode = READY_RANDOM;
    reset_all(300.0);
    apply_case_writes();
    sat = satellite_with_signal();

    // wait for the first search, then reset the port during it
    while (!snapshot_tag.exists(0)) begin
      poll_search(status);
    end
    for (int cycle = 0; cycle < 9; cycle++) begin
      reg_reset_in_transfer(1'b1, cycle, 260.0, 3.1 + cycle * 1.7);
      reg_reset_in_transfer(1'b0, cycle, 260.0, 8.9 + cycle * 0.7);
    end
    pass("register-port reset in every cycle of a transfer, restarted in the first cycle after");
    for (int round = 0; round < 8; round++) begin
      reg_reset_in_access(round, 3 * round);
    end
    pass("register-port reset in the access cycle of a read at eight phases of reg_clk, reg_rdata kept");

    // the register file and the search are left alone
    check_read(ADDR_CTRL, written_ctrl, "CTRL after register-port resets");
    check_read(ADDR_SAT_ENABLE, {16'd0, written_sat_enable}, "SAT_ENABLE after register-port resets");
    check_read(ADDR_DOPPLER, written_doppler, "DOPPLER after register-port resets");
    check_read(ADDR_THRESHOLD, written_threshold, "THRESHOLD after register-port resets");
    check_read(ADDR_DELAY + 10'(sat), written_delay[sat], "DELAY after register-port resets");
    check_read(ADDR_ID, id_value, "ID");
    reg_read(ADDR_KEY_STATUS + 10'(sat), status);
    checks++;
    if (status[31] !== 1'b1) begin
      fail($sformatf("KEY_STATUS%0d 0x%08h: the committed key was lost", sat, status));
    end

    // a reset with no transfer, then an access in the first cycle after
    for (int phase = 0; phase < 3; phase++) begin
      #(1.9 + phase * 6.1);
      reg_rst_n = 1'b0;
      #(RESET_MIN + 11.0);
      reg_rst_n = 1'b1;
      check_read(ADDR_SAT_ENABLE, {16'd0, written_sat_enable}, "read in the first cycle after a register-port reset");
    end

    run_until_snapshots(1);
    check_epoch(1, 1'b1);
  endtask

  task automatic test_fe_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] released;
    int half;
    int sat;

    load_case("workload");
    narrow_search(-1, 0, 1, 1);
    watchdog_ns = 2.0e6;
    ready_mode = READY_RANDOM;
    reset_all(300.0);

    // The other case runs keep qshift 6, so this one checks the rounding
    // of a short shift: with qshift 2 about one decimated sample in thirty
    // is an exact tie in I and in Q.
    case_qshift = 2;
    apply_case_writes();
    sat = satellite_with_signal();

    // mid-block: snapshot 0 searched while block 1 is captured
    status = 32'd0;
    while (!(snapshot_tag.exists(0) && status[8])) begin
      poll_search(status);
    end
    half = status[13];
    wait_ns(30000.0);
    #(3.3);
    fe_rst_n = 1'b0;
    wait_ns(300.0);
    fe_rst_n = 1'b1;
    released = tag_time;
    check_read(ADDR_ID, id_value, "ID read in the first cycle after fe_rst_n");
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h: fe_rst_n set fe_lost", status));
    end
    if (status[8] !== 1'b1 || status[13] !== half[0]) begin
      fail($sformatf("STATUS 0x%08h: capture of half %0d not restarted after fe_rst_n", status, half));
    end
    check_read(ADDR_CTRL, written_ctrl, "CTRL after fe_rst_n");
    check_read(ADDR_SAT_ENABLE, {16'd0, written_sat_enable}, "SAT_ENABLE after fe_rst_n");
    check_read(ADDR_DELAY + 10'(sat), written_delay[sat], "DELAY after fe_rst_n");

    // the search of snapshot 0 ends with its hits, and the restarted block
    // starts its own search with a new tag
    while (!snapshot_tag.exists(1) || snapshots_done < 1) begin
      poll_search(status);
    end
    checks++;
    if (tag_ticks(snapshot_tag[1]) < tag_ticks(released)
                 || tag_ticks(snapshot_tag[1]) > tag_ticks(released) + 205) begin
      fail($sformatf("snapshot 1 tag %s, expected a new tag within 2 us after fe_rst_n rose at %s",
                     tag_text(snapshot_tag[1]), tag_text(released)));
    end else begin
      pass($sformatf("capture restarted %0d ticks after fe_rst_n", tag_ticks(snapshot_tag[1]) - tag_ticks(released)));
    end
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h: fe_lost set", status));
    end
    check_epoch(1, 1'b1);
  endtask

  task automatic test_resets_min();
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] released;
    bit   dropped;
    real  release_at;

    load_case("workload");
    narrow_search(-1, 0, 1, 1);
    watchdog_ns = 2.0e6;
    ready_mode = READY_RANDOM;

    // all three together, exactly the minimum
    reset_all(RESET_MIN);
    check_read(ADDR_ID, id_value, "ID after all resets of 200 ns");
    check_read(ADDR_CTRL, 32'h0000_0600, "CTRL after all resets of 200 ns");

    // each alone
    reg_write(ADDR_CTRL, 32'h0000_0700);
    reg_write(ADDR_DELAY + 10'd4, 32'h0011_0222);
    #(5.5);
    reg_rst_n = 1'b0;
    #(RESET_MIN);
    reg_rst_n = 1'b1;
    check_read(ADDR_CTRL, 32'h0000_0700, "CTRL kept by a 200 ns reg_rst_n");
    #(2.5);
    fe_rst_n = 1'b0;
    #(RESET_MIN);
    fe_rst_n = 1'b1;
    check_read(ADDR_DELAY + 10'd4, 32'h0011_0222, "DELAY4 kept by a 200 ns fe_rst_n");
    #(6.6);
    pulse_core_reset(RESET_MIN);
    check_read(ADDR_CTRL, 32'h0000_0600, "CTRL cleared by a 200 ns core_rst_n");
    check_read(ADDR_DELAY + 10'd4, 32'd0, "DELAY4 cleared by a 200 ns core_rst_n");
    forget_configuration();

    // core reset of the minimum length released in each cycle of a
    // register transfer that was requested during it
    reg_timeout = 400;
    for (int cycle = 0; cycle < 8; cycle++) begin
      for (int read = 0; read < 2; read++) begin
        @(posedge reg_clk);
        #(3.0 + cycle * 2.1 + read * 5.3);
        core_rst_n = 1'b0;
        release_at = $realtime + RESET_MIN;
        fork
          begin
            wait_until(release_at - (cycle + 1) * REG_PERIOD);
            reg_transfer(read == 0, read == 0 ? ADDR_DELAY + 10'd4 : ADDR_ID, 32'h0020_0200 + cycle, value, dropped);
          end
          begin
            wait_until(release_at);
            core_rst_n = 1'b1;
          end
        join
        if (read == 0) begin
          check_read(ADDR_DELAY + 10'd4, 32'h0020_0200 + cycle,
                     $sformatf("write requested %0d cycles before a 200 ns core_rst_n ended", cycle + 1));
        end else begin
          expect_equal($sformatf("ID read requested %0d cycles before a 200 ns core_rst_n ended", cycle + 1),
                       value, id_value);
        end
      end
    end
    // register-port reset of the minimum length in each cycle
    for (int cycle = 0; cycle < 8; cycle++) begin
      reg_reset_in_transfer(1'b1, cycle, RESET_MIN, 2.2 + cycle * 2.3);
    end
    pass("resets of 200 ns released in each cycle of a register transfer");

    // fe_rst_n of the minimum length released at eight phases during capture
    apply_case_writes();
    status = 32'd0;
    while (!status[8]) begin
      poll_search(status);
    end
    for (int step = 0; step < 8; step++) begin
      @(posedge fe_clk);
      #(step * FE_PERIOD / 8.0 + 0.37);
      fe_rst_n = 1'b0;
      #(RESET_MIN);
      fe_rst_n = 1'b1;
      wait_ns(1500.0);
      reg_read(ADDR_STATUS, status);
      checks++;
      if (status[0] !== 1'b0 || status[8] !== 1'b1) begin
        fail($sformatf("STATUS 0x%08h after fe_rst_n released at phase %0d: capture not running cleanly", status, step));
      end
    end
    released = tag_time;
    pass("fe_rst_n of 200 ns released at eight phases of a FIFO transfer");

    run_until_snapshots(1);
    checks++;
    if (tag_ticks(snapshot_tag[0]) < tag_ticks(released) - 160) begin
      fail($sformatf("snapshot 0 tag %s predates the last fe_rst_n", tag_text(snapshot_tag[0])));
    end
    check_epoch(1, 1'b1);
  endtask

  // fe_clk stops for 2 us in the middle of block 0, so the block is
  // discarded and snapshot 0 is the block captured after fe_clk returns.
  task automatic test_fe_stop();
    logic [31:0] status;
    logic [47:0] returned;
    int half;

    load_case("fe_stop");
    narrow_search(-1, 1, 0, 1);
    watchdog_ns = 1.5e6;
    ready_mode = READY_RANDOM;
    reset_all(300.0);
    apply_case_writes();

    // A key for a satellite that is not searched, staged and committed
    // after the case's own commits, must leave every other key alone.
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_KEY_STAGE + 10'(w), 32'h5A5A_0F0F ^ (32'h1111_1111 * w));
    end
    reg_write(ADDR_KEY_COMMIT, 32'd15);
    check_read(ADDR_KEY_STATUS + 10'd15, 32'h8000_0000, "KEY_STATUS15 after its commit");
    for (int w = 0; w < 3; w++) begin
      reg_write(ADDR_KEY_STAGE + 10'(w), 32'hA5A5_F0F0 ^ (32'h0101_0101 * w));
    end

    status = 32'd0;
    while (!status[8]) begin
      poll_search(status);
    end
    half = status[13];
    wait_ns(40000.0);
    fe_running = 1'b0;
    wait_ns(2000.0);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h: fe_lost not set 2 us after fe_clk stopped", status));
    end
    fe_running = 1'b1;
    returned = tag_time;
    wait_ns(2000.0);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b1 || status[8] !== 1'b1 || status[13] !== half[0]) begin
      fail($sformatf("STATUS 0x%08h: expected fe_lost and capture of half %0d again", status, half));
    end else begin
      pass("fe_lost set and capture of the same half restarted");
    end

    run_until_snapshots(1);
    checks++;
    if (tag_ticks(snapshot_tag[0]) < tag_ticks(returned)
        || tag_ticks(snapshot_tag[0]) > tag_ticks(returned) + 205) begin
      fail($sformatf("snapshot 0 tag %s, expected a new tag within 2 us after fe_clk returned at %s",
                     tag_text(snapshot_tag[0]), tag_text(returned)));
    end else begin
      pass($sformatf("capture restarted %0d ticks after fe_clk returned", tag_ticks(snapshot_tag[0]) - tag_ticks(returned)));
    end
    reg_write(ADDR_STATUS, 32'h0000_0001);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h: fe_lost not cleared by W1C", status));
    end
    check_epoch(1, 1'b1);
    core_reset_with_fe_stopped();
  endtask

  // A core reset while fe_clk is stopped clears the fe_clk side of the sample FIFO as soon as the
  // pin falls (interface, Resets), so after fe_clk restarts the first block starts with the first
  // new sample. The fe_clk side leaves reset at the second edge after the restart and the sample
  // register's synchronizer passes fe_rst_n at the fourth, so the first new sample is written at
  // the fifth edge (12.5 ticks) and the tag needs three more input samples (7.5 ticks) at least.
  task automatic core_reset_with_fe_stopped();
    logic [31:0] status;
    logic [31:0] high;
    logic [31:0] low;
    logic [47:0] returned;
    longint ticks;

    fe_running = 1'b0;
    wait_ns(100.0);
    pulse_core_reset(RESET_MIN + 100.0);
    forget_configuration();
    wait_ns(500.0);
    reg_write(ADDR_CTRL, 32'h0000_0601);
    wait_ns(2000.0);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b0 || status[8] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h with fe_clk stopped after a core reset: expected capture armed, fe_lost clear", status));
    end
    @(posedge core_clk);
    returned = tag_time;
    fe_running = 1'b1;
    wait_ns(30000.0);
    reg_read(ADDR_TAG_HI, high);
    reg_read(ADDR_TAG_LO, low);
    ticks = tag_ticks({high[15:0], low}) - tag_ticks(returned);
    checks++;
    if (ticks < 20 || ticks > 200) begin
      fail($sformatf("block tag %s, %0d ticks after fe_clk restarted at %s following a core reset, expected 20 to 200",
                     tag_text({high[15:0], low}), ticks, tag_text(returned)));
    end else begin
      pass($sformatf("core reset with fe_clk stopped: the first block's tag is %0d ticks after the restart", ticks));
    end
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h: fe_lost after fe_clk restarted", status));
    end
  endtask

  // core_clk stops for 700 ns late in block 0 while fe_clk runs on. The
  // FIFO fills after 16 samples and drops the rest, so block 0 ends later
  // by the dropped samples and block 1 follows it without a gap.
  task automatic test_fifo_full();
    logic [31:0] status;
    longint gap;
    real    dropped_low;
    real    dropped_high;
    real    block_span;
    int half;

    load_case("workload");
    narrow_search(-1, 0, 1, 1);
    watchdog_ns = 2.0e6;
    ready_mode = READY_RANDOM;
    reset_all(300.0);
    apply_case_writes();

    status = 32'd0;
    while (!status[8]) begin
      poll_search(status);
    end
    half = status[13];
    wait_ns(80000.0);
    repeat (2) @(posedge fe_clk);
    @(negedge core_clk);
    hold_ticks = tag_ticks(tag_time);
    core_hold = 1'b1;
    wait_ns(HOLD_NS);
    core_hold = 1'b0;
    wait_core(60);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[0] !== 1'b0 || status[8] !== 1'b1 || status[13] !== half[0]) begin
      fail($sformatf("STATUS 0x%08h: expected capture of half %0d to go on without fe_lost after core_clk stopped",
                     status, half));
    end

    run_until_snapshots(2);
    checks++;
    gap = tag_ticks(snapshot_tag[1]) - tag_ticks(snapshot_tag[0]);
    // Back-to-back blocks lie 4,098 samples apart (two are lost while the
    // next block arms), and the pointer synchronizers hold off writes for a
    // few more samples after core_clk returns.
    dropped_low = $floor(HOLD_NS / FE_PERIOD) - 17.0;
    dropped_high = $ceil(HOLD_NS / FE_PERIOD) - 8.0;
    block_span = 4098.0 * FE_PERIOD / core_period;
    if (gap < block_span + dropped_low * FE_PERIOD / core_period
        || gap > block_span + dropped_high * FE_PERIOD / core_period) begin
      fail($sformatf("snapshot 1 starts %0d ticks after snapshot 0, expected %0.1f to %0.1f with %0.0f to %0.0f samples dropped",
                     gap, block_span + dropped_low * FE_PERIOD / core_period,
                     block_span + dropped_high * FE_PERIOD / core_period, dropped_low, dropped_high));
    end else begin
      pass($sformatf("snapshot 1 starts %0d ticks after snapshot 0 across a %0.0f ns core_clk stop", gap, HOLD_NS));
    end
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h: fe_lost or key_error set", status));
    end
    check_epoch(2, 1'b1);
  endtask

  task automatic test_case_search(string name, int noise_satellites);
    logic [31:0] status;
    load_case(name);
    narrow_search(-1, 0, noise_satellites, 1);
    watchdog_ns = 1.0e6;
    ready_mode = READY_RANDOM;
    reset_all(300.0);
    apply_case_writes();
    run_until_snapshots(1);
    check_epoch(1, 1'b1);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h: fe_lost or key_error set", status));
    end
  endtask

  // The satellite of commit.txt transmits under that key, and regs.txt
  // loads another. The run commits the right key before capture, then
  // commits the other key while the cipher works on the satellite for
  // block 0: that chunk must keep the right key throughout, so snapshot 0
  // hits and the snapshot that KEY_STATUS names does not.
  task automatic test_key_commit();
    logic [31:0] status;
    logic [31:0] key_status;
    logic [9:0]  commit_addr [$];
    logic [31:0] commit_data [$];
    logic [31:0] wrong_key [4];
    logic [31:0] value_a;
    logic [31:0] value_b;
    string line;
    int    fd;
    int    sat;
    int    first;
    int    found;
    real   latched;

    load_case("key_commit");
    fd = $fopen({case_dir, "/commit.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "missing %s/commit.txt", case_dir);
    end
    sat = -1;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if ($sscanf(line, "%h %h", value_a, value_b) == 2) begin
        commit_addr.push_back(value_a[9:0]);
        commit_data.push_back(value_b);
        if (value_a[9:0] == ADDR_KEY_COMMIT) begin
          sat = int'(value_b[3:0]);
        end
      end
    end
    $fclose(fd);
    if (sat < 0 || commit_addr.size() != 5 || commit_addr[4] != ADDR_KEY_COMMIT) begin
      $fatal(1, "%s/commit.txt must stage four words and commit one satellite", case_dir);
    end

    // the key that regs.txt commits for the satellite
    found = 0;
    for (int i = 0; i < case_write_addr.size(); i++) begin
      if (case_write_addr[i] == ADDR_KEY_COMMIT && case_write_data[i][3:0] == 4'(sat)) begin
        for (int w = 0; w < 4; w++) begin
          if (i >= 4 - w && case_write_addr[i - 4 + w] == ADDR_KEY_STAGE + 10'(w)) begin
            wrong_key[w] = case_write_data[i - 4 + w];
            found++;
          end
        end
      end
    end
    if (found != 4) begin
      $fatal(1, "%s/regs.txt must stage and commit a key for satellite %0d", case_dir, sat);
    end

    narrow_search(sat, 1, 0, 1);
    watchdog_ns = 1.5e6;
    ready_mode = READY_RANDOM;
    reset_all(300.0);

    // the case's writes with the right key committed before CTRL.run
    for (int i = 0; i < case_write_addr.size(); i++) begin
      if (case_write_addr[i] == ADDR_CTRL && case_write_data[i][0]) begin
        for (int c = 0; c < 5; c++) begin
          reg_write(commit_addr[c], commit_data[c]);
        end
        for (int w = 0; w < 4; w++) begin
          reg_write(ADDR_KEY_STAGE + 10'(w), wrong_key[w]);
        end
      end
      if (case_write_addr[i] == ADDR_SAT_ENABLE) begin
        reg_write(ADDR_SAT_ENABLE, {16'd0, narrow_enable});
        reg_write(ADDR_DOPPLER, narrow_doppler);
      end else if (case_write_addr[i] != ADDR_DOPPLER) begin
        reg_write(case_write_addr[i], case_write_data[i]);
      end
    end
    check_read(ADDR_KEY_STATUS + 10'(sat), 32'h8000_0000, $sformatf("KEY_STATUS%0d before capture", sat));

    // the cipher latches the right key for block 0; the other key, staged
    // already, is committed as soon as KEY_STATUS shows the latch
    key_status = 32'd0;
    while (!key_status[30]) begin
      reg_read(ADDR_KEY_STATUS + 10'(sat), key_status);
      latched = $realtime;
      if ($realtime > 200000.0) begin
        fail($sformatf("KEY_STATUS%0d 0x%08h: the chunk of block 0 never latched the key", sat, key_status));
        break;
      end
    end
    reg_write(ADDR_KEY_COMMIT, 32'(sat));
    $display("[%0.3f ns] KEY_STATUS%0d showed the latch of block 0, and the other key was committed %0.0f ns later",
             $realtime, sat, $realtime - latched);
    expect_equal($sformatf("KEY_STATUS%0d when the chunk of block 0 latched the key", sat), key_status, 32'hC000_0000);
    check_read(ADDR_KEY_STATUS + 10'(sat), 32'h8000_0000,
               $sformatf("KEY_STATUS%0d after the commit during the cipher pass", sat));
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h after two complete commits", status));
    end
    key_schedule_sat.push_back(sat);
    key_schedule_from.push_back(0);
    key_schedule_right.push_back(1'b1);

    key_status = 32'd0;
    while (!key_status[30]) begin
      poll_search(status);
      reg_read(ADDR_KEY_STATUS + 10'(sat), key_status);
    end
    first = int'(key_status[15:0]);
    expect_equal($sformatf("KEY_STATUS%0d once a chunk used the second commit", sat), key_status, 32'hC000_0001);
    key_schedule_sat.push_back(sat);
    key_schedule_from.push_back(first);
    key_schedule_right.push_back(1'b0);

    for (int s = 0; s < 16; s++) begin
      if (s != sat && written_sat_enable[s]) begin
        check_read(ADDR_KEY_STATUS + 10'(s), 32'hC000_0000, $sformatf("KEY_STATUS%0d", s));
      end
    end
    run_until_snapshots(2);
    check_epoch(2, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    int seed;
    for (int s = 0; s < 16; s++) begin
      written_delay[s] = 32'd0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test_name);

    case (test_name)
      "workload":   test_workload();
      "regs":       test_regs();
      "key_commit": test_key_commit();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "fe_reset":   test_fe_reset();
      "resets_min": test_resets_min();
      "fe_stop":    test_fe_stop();
      "fifo_full":  test_fifo_full();
      "period_end": test_case_search("period_end", 1);
      "weak":       test_case_search("weak", 2);
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test %s", test_name);
      end
    endcase

    wait_core(10);
    $display("test %s: %0d checks, %0d failed, trk_out checked in %0d cycles, %0d register transfers, %0.3f us simulated",
             test_name, checks, errors, trk_checked, transfers, $realtime / 1000.0);
    if (case_loaded && exact_snapshots == 0) begin
      fail("no search was checked word for word against the model");
    end
    if (trk_checked < 100) begin
      fail("trk feedthrough hardly checked");
    end
    if (lag_offset_high > lag_offset_low) begin
      checks++;
      $display("lags lie %0.2f to %0.2f half chips above the value from the tag", lag_offset_low, lag_offset_high);
      if (lag_offset_high - lag_offset_low > LAG_SPREAD) begin
        fail($sformatf("lags spread over %0.2f half chips against their tags, more than rounding",
                       lag_offset_high - lag_offset_low));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
