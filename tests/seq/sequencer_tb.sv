// Sequencer with behavioural lanes that return scripted results: issue order,
// data priority, the pilot limit, threshold and lag decisions at their
// boundaries, result words, back-pressure and the search counters.
`timescale 1ns / 1ps
module sequencer_tb #(
  parameter int LANES = 2
);

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 search_req = 1'b0;
  logic                 search_half = 1'b0;
  logic [47:0]          search_tag = 48'd0;
  logic [15:0]          search_snap = 16'd0;
  logic                 search_ack;
  logic                 search_end;
  logic [15:0]          sat_enable = 16'd0;
  logic [5:0]           doppler_first = 6'd0;
  logic [4:0]           doppler_count_m1 = 5'd0;
  logic [7:0]           thr_pilot = 8'h40;
  logic [7:0]           thr_data = 8'h40;
  logic                 spec_start;
  logic                 spec_half;
  logic                 spec_done = 1'b0;
  logic [3:0]           spec_exp = 4'd0;
  logic [LANES-1:0]     hyp_valid;
  logic [LANES-1:0]     hyp_ready;
  logic [3:0]           hyp_sat;
  logic                 hyp_code;
  logic [5:0]           hyp_bin;
  logic                 hyp_half;
  logic [LANES-1:0]     lres_valid;
  logic [LANES-1:0]     lres_ready;
  logic [LANES*64-1:0]  lres_mag;
  logic [LANES*36-1:0]  lres_lag;
  logic [LANES*25-1:0]  lres_sum;
  logic [LANES*5-1:0]   lres_exp;
  logic [LANES*16-1:0]  lres_cycles;
  logic                 push_valid;
  logic                 push_ready = 1'b1;
  logic [63:0]          push_data;
  logic                 searching;
  logic [15:0]          snapshot_count;
  logic [15:0]          hyp_cycles_max;
  logic [15:0]          hyp_count;

  sequencer #(.LANES(LANES)) dut (.*);

  always #5 clk = !clk;

  int     errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // settings of the search in progress, as the sequencer should have taken them
  int  cfg_enable;
  int  cfg_first;
  int  cfg_count;
  int  cfg_thr_pilot;
  int  cfg_thr_data;
  int  cfg_half;
  int  cfg_snap;

  // scenario knobs
  int  duration_min = 5;
  int  duration_spread = 60;
  bit  aligned_finish = 1'b0;
  int  ready_percent = 100;
  bit  hold_push = 1'b0;
  int  detect_percent = 50;

  // lanes
  typedef enum int {LANE_IDLE, LANE_SPECTRUM, LANE_WORK, LANE_RESULT} lane_state_t;
  lane_state_t lane_state [LANES];
  longint lane_finish [LANES];
  int     lane_sat [LANES];
  int     lane_code [LANES];
  int     lane_bin [LANES];
  int     lane_mag [LANES][4];
  int     lane_lag [LANES][4];
  int     lane_sum [LANES];
  int     lane_exp [LANES];
  int     lane_cycles [LANES];
  longint lane_valid_since [LANES];

  // reference
  int     pilot_order [$];
  int     data_queue [$];
  int     pilots_in_flight = 0;
  int     pilot_lag_of [int];
  int     pilot_mag_of [int];
  int     pilot_exp_of [int];
  bit     pilot_seen [int];
  logic [63:0] pushed [$];
  int     results_seen = 0;
  int     longest = 0;
  int     ended = 0;
  bit     in_search = 1'b0;
  bit     spectrum_done = 1'b0;
  int     idle_wait = 0;
  int     end_wait = 0;
  logic [63:0] held_word;
  bit     push_held = 1'b0;

  // coverage
  int     cover_pilot_exact = 0;
  int     cover_pilot_short = 0;
  int     cover_data_exact = 0;
  int     cover_data_short = 0;
  int     cover_later_entry = 0;
  int     cover_lag_minus = 0;
  int     cover_lag_plus = 0;
  int     cover_lag_two = 0;
  int     cover_hits = 0;
  int     cover_pushes_held = 0;
  int     cover_together = 0;
  int     cover_queue_full = 0;
  int     cover_data_first = 0;
  int     cover_zero_block = 0;

  function automatic bit above(longint magnitude, longint total, longint threshold);
    return total != 0 && magnitude * 8192 >= threshold * total;
  endfunction

  // fails, and would pass with one more unit of magnitude
  function automatic bit just_below(longint magnitude, longint total, longint threshold);
    return !above(magnitude, total, threshold) && above(magnitude + 1, total, threshold);
  endfunction

  function automatic int key(int sat, int bin);
    return sat * 64 + bin;
  endfunction

  // scripted result of one hypothesis
  task automatic make_result(int lane);
    int threshold;
    int base;
    int mode;
    int pilot_lag;
    threshold = lane_code[lane] ? cfg_thr_data : cfg_thr_pilot;
    lane_exp[lane] = $urandom % 32;
    lane_cycles[lane] = $urandom % 65536;
    base = 1 + $urandom % ((threshold > 16) ? 65535 / threshold : 4095);
    mode = $urandom % 4;
    lane_sum[lane] = (mode == 3) ? $urandom % (1 << 25) : base * 8192 + ((mode == 2) ? 1 : 0);
    if (lane_code[lane] == 0) begin
      lane_mag[lane][0] = ($urandom % 100 < detect_percent) ? threshold * base : threshold * base - 1;
      if (mode == 3) lane_mag[lane][0] = $urandom % 65536;
      if (lane_mag[lane][0] < 0) lane_mag[lane][0] = 0;
      for (int e = 0; e < 4; e++) begin
        lane_lag[lane][e] = $urandom % 512;
        if (e > 0) lane_mag[lane][e] = $urandom % (lane_mag[lane][0] + 1);
      end
      case ($urandom % 6)
        0: lane_lag[lane][0] = 0;
        1: lane_lag[lane][0] = 511;
        default: ;
      endcase
    end else begin
      pilot_lag = pilot_lag_of[key(lane_sat[lane], lane_bin[lane])];
      for (int e = 0; e < 4; e++) begin
        int offset;
        case ($urandom % 6)
          0: offset = -1;
          1: offset = 1;
          2: offset = 0;
          3: offset = ($urandom % 2) ? 2 : -2;
          default: offset = int'($urandom % 512) - pilot_lag;
        endcase
        lane_lag[lane][e] = pilot_lag + offset;
        if (lane_lag[lane][e] < 0 || lane_lag[lane][e] > 511) lane_lag[lane][e] = pilot_lag;
        case ($urandom % 4)
          0: lane_mag[lane][e] = threshold * base;
          1: lane_mag[lane][e] = (threshold * base > 0) ? threshold * base - 1 : 0;
          2: lane_mag[lane][e] = threshold * base + 1;
          default: lane_mag[lane][e] = $urandom % 65536;
        endcase
        if (lane_mag[lane][e] > 65535) lane_mag[lane][e] = 65535;
      end
    end

    // a block of zeros (review DR17): sum 0 and every magnitude 0
    if ($urandom % 8 == 0) begin
      lane_sum[lane] = 0;
      for (int e = 0; e < 4; e++) begin
        lane_mag[lane][e] = 0;
        if (lane_code[lane] == 0) lane_lag[lane][e] = 0;
      end
      cover_zero_block++;
    end
  endtask

  // expected word of a finished data hypothesis, or none
  function automatic bit expected_hit(int lane, output logic [63:0] word);
    int k;
    int pilot_lag;
    int difference;
    k = key(lane_sat[lane], lane_bin[lane]);
    pilot_lag = pilot_lag_of[k];
    word = 64'd0;
    for (int e = 0; e < 4; e++) begin
      difference = lane_lag[lane][e] - pilot_lag;
      if (above(lane_mag[lane][e], lane_sum[lane], cfg_thr_data) && difference >= -1 && difference <= 1) begin
        word[63:60] = 4'(cfg_snap);
        word[59:56] = 4'(lane_sat[lane]);
        word[55:50] = 6'(lane_bin[lane]);
        word[49:41] = 9'(pilot_lag);
        word[40:32] = 9'(lane_lag[lane][e]);
        word[31:27] = 5'(pilot_exp_of[k]);
        word[26:16] = 11'(pilot_mag_of[k] >> 5);
        word[15:11] = 5'(lane_exp[lane]);
        word[10:0] = 11'(lane_mag[lane][e] >> 5);
        if (e > 0) cover_later_entry++;
        if (difference == -1) cover_lag_minus++;
        if (difference == 1) cover_lag_plus++;
        if (longint'(lane_mag[lane][e]) * 8192 == longint'(cfg_thr_data) * lane_sum[lane]) cover_data_exact++;
        return 1'b1;
      end
      if (above(lane_mag[lane][e], lane_sum[lane], cfg_thr_data) && (difference == 2 || difference == -2)) cover_lag_two++;
      if (just_below(lane_mag[lane][e], lane_sum[lane], cfg_thr_data)) cover_data_short++;
    end
    return 1'b0;
  endfunction

  // lane outputs, driven after each edge so that the design samples the old ones
  task automatic drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      hyp_ready[lane] = lane_state[lane] == LANE_IDLE;
      lres_valid[lane] = lane_state[lane] == LANE_RESULT;
      for (int e = 0; e < 4; e++) begin
        lres_mag[lane*64 + e*16 +: 16] = 16'(lane_mag[lane][e]);
        lres_lag[lane*36 + e*9 +: 9] = 9'(lane_lag[lane][e]);
      end
      lres_sum[lane*25 +: 25] = 25'(lane_sum[lane]);
      lres_exp[lane*5 +: 5] = 5'(lane_exp[lane]);
      lres_cycles[lane*16 +: 16] = 16'(lane_cycles[lane]);
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = LANE_IDLE;
      for (int e = 0; e < 4; e++) begin
        lane_mag[lane][e] = 0;
        lane_lag[lane][e] = 0;
      end
      lane_sum[lane] = 0;
      lane_exp[lane] = 0;
      lane_cycles[lane] = 0;
    end
    drive_lanes();
  end

  // checks and lane behaviour at each edge
  always @(posedge clk) begin
    int taken;
    int released;
    int ready_count;
    bit offerable;
    logic [63:0] word;
    bit hit;

    cycle <= cycle + 1;
    if (rst_n) begin
      // state during the cycle that ends here
      ready_count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] == LANE_IDLE) ready_count++;
      end
      offerable = data_queue.size() > 0 || (pilot_order.size() > 0 && data_queue.size() + pilots_in_flight < 4);

      // interface rules
      if ($countones(hyp_valid) > 1) fail("hypothesis offered to several lanes");
      if ($countones(lres_ready) > 1) fail("several results taken at once");
      if ((lres_ready & ~lres_valid) != '0) fail("result taken from a lane without one");
      if ((hyp_valid & ~hyp_ready) != '0) fail("hypothesis offered to a busy lane");
      if (push_held && !push_valid) fail("push withdrawn before it was taken");
      if (push_held && push_data !== held_word) fail("push word changed while held");
      push_held = push_valid && !push_ready;
      held_word = push_data;

      // spectrum transform
      if (spec_start) begin
        if (!in_search) fail("spectrum start outside a search");
        if (spec_half !== 1'(cfg_half)) fail("spectrum of the wrong half");
        if (lane_state[0] != LANE_IDLE) fail("spectrum start with lane 0 busy");
        lane_state[0] = LANE_SPECTRUM;
        lane_finish[0] = cycle + 30 + $urandom % 70;
      end

      // issue, checked against the reference before this edge's results
      taken = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (hyp_valid[lane] && hyp_ready[lane]) taken = lane;
      end
      if (taken >= 0) begin
        if (!spectrum_done) fail("hypothesis before the spectrum transform");
        for (int lane = 0; lane < taken; lane++) begin
          if (hyp_ready[lane]) fail("a lower free lane was passed over");
        end
        if (hyp_half !== 1'(cfg_half)) fail("hypothesis of the wrong half");
        if (data_queue.size() > 0) begin
          if (hyp_code !== 1'b1 || key(int'(hyp_sat), int'(hyp_bin)) != data_queue[0]) begin
            fail($sformatf("issued sat %0d code %0d bin %0d, expected data %0d", hyp_sat, hyp_code, hyp_bin, data_queue[0]));
          end
          void'(data_queue.pop_front());
          if (pilot_order.size() > 0) cover_data_first++;
        end else if (pilot_order.size() > 0) begin
          if (hyp_code !== 1'b0 || key(int'(hyp_sat), int'(hyp_bin)) != pilot_order[0]) begin
            fail($sformatf("issued sat %0d code %0d bin %0d, expected pilot %0d", hyp_sat, hyp_code, hyp_bin, pilot_order[0]));
          end
          if (data_queue.size() + pilots_in_flight >= 4) fail("pilot issued over the limit");
          // data goes first, so with three lanes or fewer this count stays 0
          if (data_queue.size() + pilots_in_flight == 3) cover_queue_full++;
          void'(pilot_order.pop_front());
          pilots_in_flight++;
        end else begin
          fail("hypothesis issued with none left");
        end
        lane_state[taken] = LANE_WORK;
        lane_sat[taken] = int'(hyp_sat);
        lane_code[taken] = int'(hyp_code);
        lane_bin[taken] = int'(hyp_bin);
        lane_finish[taken] = aligned_finish ? ((cycle / 128) + 1) * 128 + 64
                                            : cycle + duration_min + $urandom % duration_spread;
        make_result(taken);
      end

      // pushes
      if (push_valid && push_ready) begin
        pushed.push_back(push_data);
        if (!in_search) fail("push outside a search");
      end

      // results
      released = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lres_valid[lane] && lres_ready[lane]) released = lane;
      end
      if (released >= 0) begin
        for (int lane = 0; lane < released; lane++) begin
          if (lane_state[lane] == LANE_RESULT && lane_valid_since[lane] <= lane_valid_since[released]) begin
            fail("a lower lane's result was passed over");
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane != released && lane_state[lane] == LANE_RESULT
              && lane_valid_since[lane] == lane_valid_since[released]) cover_together++;
        end
        results_seen++;
        if (lane_cycles[released] > longest) longest = lane_cycles[released];
        if (lane_code[released] == 0) begin
          int k;
          k = key(lane_sat[released], lane_bin[released]);
          pilots_in_flight--;
          pilot_lag_of[k] = lane_lag[released][0];
          pilot_mag_of[k] = lane_mag[released][0];
          pilot_exp_of[k] = lane_exp[released];
          if (longint'(lane_mag[released][0]) * 8192 == longint'(cfg_thr_pilot) * lane_sum[released]) cover_pilot_exact++;
          if (just_below(lane_mag[released][0], lane_sum[released], cfg_thr_pilot)) cover_pilot_short++;
          if (above(lane_mag[released][0], lane_sum[released], cfg_thr_pilot)) begin
            data_queue.push_back(k);
          end
          if (pushed.size() > 0) fail("push during a pilot result");
        end else begin
          hit = expected_hit(released, word);
          if (hit) begin
            cover_hits++;
            if (pushed.size() != 1) fail($sformatf("%0d pushes for one hit", pushed.size()));
            else if (pushed[0] !== word) fail($sformatf("result %016h, expected %016h", pushed[0], word));
          end else if (pushed.size() > 0) begin
            fail($sformatf("push %016h for a data result without a hit", pushed[0]));
          end
          pushed.delete();
        end
        lane_state[released] = LANE_IDLE;
      end

      // lanes finish
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] == LANE_WORK && cycle >= lane_finish[lane]) begin
          lane_state[lane] = LANE_RESULT;
          lane_valid_since[lane] = cycle;
        end
      end

      // a free lane never waits while something can go
      if (in_search && spectrum_done && ready_count > 0 && offerable && taken < 0) begin
        idle_wait++;
        if (idle_wait > 1) fail("free lane left idle");
      end else begin
        idle_wait = 0;
      end

      // search end
      if (search_end) begin
        if (!in_search) fail("search end outside a search");
        if (pilot_order.size() > 0 || data_queue.size() > 0 || pilots_in_flight > 0) fail("search ended early");
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_state[lane] != LANE_IDLE) fail("search ended with a lane busy");
        end
        in_search = 1'b0;
        ended++;
      end
      if (in_search && spectrum_done && pilot_order.size() == 0 && data_queue.size() == 0
          && pilots_in_flight == 0 && ready_count == LANES) begin
        end_wait++;
        if (end_wait > 4) fail("search did not end");
      end else begin
        end_wait = 0;
      end
    end

    #1;
    drive_lanes();
    spec_done = 1'b0;
    if (lane_state[0] == LANE_SPECTRUM && cycle >= lane_finish[0]) begin
      lane_state[0] = LANE_IDLE;
      spec_done = 1'b1;
      spectrum_done = 1'b1;
    end
    push_ready = hold_push ? 1'b0 : ($urandom % 100 < ready_percent);
    if (push_valid && !push_ready) cover_pushes_held++;
  end

  // one search with the given settings; settings change after the start
  task automatic run_search(int enable, int first, int count_m1, int pilot_threshold, int data_threshold);
    int snap;
    snap = ended + 5;
    sat_enable = 16'(enable);
    doppler_first = 6'(first);
    doppler_count_m1 = 5'(count_m1);
    thr_pilot = 8'(pilot_threshold);
    thr_data = 8'(data_threshold);
    search_half = 1'(ended % 2);
    search_snap = 16'(snap);
    search_tag = {16'hbeef, 32'(snap)};
    @(posedge clk);
    #2;
    search_req = 1'b1;
    #1;
    while (!search_ack) begin
      @(posedge clk);
      #2;
    end
    cfg_enable = enable;
    cfg_first = first;
    cfg_count = count_m1 + 1;
    cfg_thr_pilot = pilot_threshold;
    cfg_thr_data = data_threshold;
    cfg_half = ended % 2;
    cfg_snap = snap;
    pilot_order.delete();
    pilot_lag_of.delete();
    for (int sat = 0; sat < 16; sat++) begin
      if (enable[sat]) begin
        for (int n = 0; n < cfg_count; n++) begin
          pilot_order.push_back(key(sat, (first + n) % 64));
        end
      end
    end
    in_search = 1'b1;
    spectrum_done = 1'b0;
    @(posedge clk);
    #2;
    search_req = 1'b0;
    sat_enable = 16'($urandom);
    doppler_first = 6'($urandom);
    doppler_count_m1 = 5'($urandom);
    thr_pilot = 8'($urandom);
    thr_data = 8'($urandom);
    search_half = !search_half;
    search_snap = 16'($urandom);
    while (in_search) begin
      @(posedge clk);
      #2;
    end
    if (searching) fail("searching after the end");
    if (snapshot_count !== 16'(ended)) fail($sformatf("snapshot count %0d, expected %0d", snapshot_count, ended));
    if (hyp_count !== 16'(results_seen)) fail($sformatf("hypothesis count %0d, expected %0d", hyp_count, results_seen));
    if (hyp_cycles_max !== 16'(longest)) fail($sformatf("longest hypothesis %0d, expected %0d", hyp_cycles_max, longest));
  endtask

  // time limit
  initial begin
    #20ms;
    $display("FAIL sequencer_tb LANES=%0d: time limit at cycle %0d, %0d searches ended", LANES, cycle, ended);
    $fatal(1);
  end

  initial begin
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2;
    if (searching || search_ack || spec_start || hyp_valid != '0) fail("activity after reset");

    // mixed lengths and thresholds
    for (int trial = 0; trial < 30; trial++) begin
      run_search($urandom % 65536 & $urandom % 65536, $urandom % 64, $urandom % 6,
                 (trial % 3 == 0) ? 64 : 1 + $urandom % 255, (trial % 3 == 0) ? 64 : 1 + $urandom % 255);
    end

    // bins wrap from 31 to -32, every satellite, threshold 0 and 255
    run_search(16'hffff, 30, 3, 0, 0);
    run_search(16'h8001, 62, 4, 255, 255);

    // nothing enabled: the transform runs and the search ends
    run_search(0, 0, 31, 64, 64);

    // results together, every pilot detected, slow result port
    aligned_finish = 1'b1;
    detect_percent = 100;
    ready_percent = 30;
    run_search(16'h0f0f, 5, 7, 40, 40);
    run_search(16'h3003, 0, 2, 200, 17);
    aligned_finish = 1'b0;

    // result port stalled for a long time
    ready_percent = 100;
    duration_min = 1;
    duration_spread = 3;
    fork
      run_search(16'h00f0, 60, 9, 64, 64);
      begin
        repeat (200) @(posedge clk);
        #3;
        hold_push = 1'b1;
        repeat (3000) @(posedge clk);
        #3;
        hold_push = 1'b0;
      end
    join

    // long hypotheses against short ones
    duration_min = 5;
    duration_spread = 400;
    detect_percent = 70;
    ready_percent = 60;
    for (int trial = 0; trial < 10; trial++) begin
      run_search($urandom % 65536, $urandom % 64, $urandom % 32, 1 + $urandom % 255, 1 + $urandom % 255);
    end

    $display("coverage: pilot exact %0d short %0d, data exact %0d short %0d, later entry %0d, lag -1 %0d +1 %0d, lag 2 rejected %0d",
             cover_pilot_exact, cover_pilot_short, cover_data_exact, cover_data_short, cover_later_entry,
             cover_lag_minus, cover_lag_plus, cover_lag_two);
    $display("coverage: hits %0d, pushes held %0d, results together %0d, pilots at the limit %0d, data before pilots %0d",
             cover_hits, cover_pushes_held, cover_together, cover_queue_full, cover_data_first);
    $display("coverage: blocks of zeros %0d", cover_zero_block);
    if (cover_pilot_exact == 0 || cover_pilot_short == 0 || cover_data_exact == 0 || cover_data_short == 0
        || cover_later_entry == 0 || cover_lag_minus == 0 || cover_lag_plus == 0 || cover_lag_two == 0
        || cover_pushes_held == 0 || (LANES > 1 && cover_together == 0) || cover_data_first == 0
        || cover_zero_block == 0) begin
      fail("a case was not reached");
    end
    if (errors == 0) begin
      $display("PASS sequencer_tb LANES=%0d: %0d searches, %0d hypotheses, %0d hits", LANES, ended, results_seen, cover_hits);
    end else begin
      $display("FAIL sequencer_tb LANES=%0d: %0d errors", LANES, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
