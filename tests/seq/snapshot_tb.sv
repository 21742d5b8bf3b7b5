// Ping-pong control: block order, tags, chunk requests, watchdog, front-end
// reset and run cleared, with stand-ins for the carrier, builder and search.
`timescale 1ns / 1ps
module snapshot_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [47:0] tag_time = 48'h1234_0000_0000;
  logic        fe_in_reset = 1'b0;
  logic        arm;
  logic        dec_valid = 1'b0;
  logic [7:0]  dec_sample = 8'd0;
  logic        sample_seen = 1'b0;
  logic        pp_wr_en;
  logic        pp_wr_half;
  logic [9:0]  pp_wr_addr;
  logic [7:0]  pp_wr_data;
  logic        chunk_start;
  logic        chunk_half;
  logic [47:0] chunk_tag;
  logic [15:0] chunk_snap;
  logic        chunk_abort;
  logic        chunk_done = 1'b0;
  logic        chunk_done_half = 1'b0;
  logic        search_req;
  logic        search_half;
  logic [47:0] search_tag;
  logic [15:0] search_snap;
  logic        search_ack = 1'b0;
  logic        search_end = 1'b0;
  logic        fe_lost_set;
  logic        capturing;
  logic        capture_half;

  snapshot dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // sample source: reads on a 2, 3 cadence, a group of four gives one
  // decimated sample five cycles later, arm restarts the group
  bit     source_on = 1'b1;
  int     cadence = 0;
  int     position = 0;
  int     decimated = 0;
  longint due [$];
  int     due_data [$];
  int     silent_run = 0;

  always @(posedge clk) begin
    bit read;
    cycle <= cycle + 1;
    tag_time <= tag_time + 48'd1;
    read = 1'b0;
    if (source_on && !fe_in_reset) begin
      cadence++;
      if (cadence >= ((position % 2 == 0) ? 2 : 3)) begin
        cadence = 0;
        read = 1'b1;
      end
    end
    if (arm) begin
      position = 0;
      decimated = 0;
      due.delete();
      due_data.delete();
    end
    if (read) begin
      position++;
      if (position == 4) begin
        position = 0;
        due.push_back(cycle + 5);
        due_data.push_back(decimated % 256);
        decimated++;
      end
    end
    #1;
    sample_seen = read;
    dec_valid = 1'b0;
    if (due.size() > 0 && due[0] == cycle) begin
      void'(due.pop_front());
      dec_valid = 1'b1;
      dec_sample = 8'(due_data.pop_front());
    end
    // a stale sample from before the arm, which must not be written
    if (arm) begin
      dec_valid = 1'b1;
      dec_sample = 8'hee;
    end
  end

  // code builder stand-in
  int     builder_delay = 9500;
  bit     builder_busy = 1'b0;
  bit     builder_half;
  longint builder_finish;
  bit     chunk_built [2] = '{1'b0, 1'b0};
  logic [47:0] chunk_built_tag [2];
  int     starts = 0;
  int     aborts = 0;

  // search stand-in
  int     search_time = 8000;
  bit     search_running = 1'b0;
  longint search_finish;
  int     next_number = 0;
  int     searches = 0;
  bit     last_search_half = 1'b1;

  // capture scoreboard
  logic [47:0] written_tag [2];
  int     written_count [2] = '{0, 0};
  longint written_cycle [2];
  int     block_number [2];
  int     completed = 0;
  int     deferred = 0;
  int     next_address = 0;
  bit     armed_half = 1'b0;
  int     arms = 0;
  int     lost = 0;
  longint last_arm = 0;
  bit     stopped_before = 1'b1;
  bit     capturing_before = 1'b0;
  bit     tag_live [2] = '{1'b0, 1'b0};
  bit     tag_started [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    if (rst_n) begin
      if (capturing_before && !capturing && written_count[capture_half] < 1024) begin
        tag_live[capture_half] = 1'b0;
      end
      capturing_before = capturing;
      if (arm) begin
        tag_live[capture_half] = 1'b0;
        arms++;
        last_arm = cycle;
        next_address = 0;
        armed_half = capture_half;
        if (!capturing) fail("arm without capturing");
        if (stopped_before) fail("arm while stopped");
      end
      stopped_before = !run || fe_in_reset;
      if (fe_lost_set) begin
        lost++;
      end

      if (pp_wr_en) begin
        if (pp_wr_half !== armed_half) fail("write to the wrong half");
        if (pp_wr_addr !== 10'(next_address)) fail($sformatf("address %0d, expected %0d", pp_wr_addr, next_address));
        if (pp_wr_data !== pp_wr_addr[7:0]) fail("write data out of order");
        next_address++;
        if (pp_wr_addr == 10'd0) begin
          tag_live[pp_wr_half] = 1'b1;
          tag_started[pp_wr_half] = 1'b0;
          written_tag[pp_wr_half] = tag_time;
          written_cycle[pp_wr_half] = cycle;
          written_count[pp_wr_half] = 1;
          block_number[pp_wr_half] = completed;
        end else begin
          written_count[pp_wr_half]++;
        end
        if (written_count[pp_wr_half] == 1024) begin
          completed++;
        end
      end

      // builder
      if (chunk_abort) begin
        aborts++;
        if (!builder_busy) fail("abort with no chunk running");
        else if (builder_half !== capture_half) fail("abort of the other half's chunk");
        builder_busy = 1'b0;
      end
      if (chunk_start) begin
        starts++;
        if (builder_busy) fail("chunk start while the builder is busy");
        if (!tag_live[chunk_half]) fail("chunk start for a discarded block");
        if (tag_started[chunk_half]) fail("second chunk start for one block");
        tag_started[chunk_half] = 1'b1;
        if (chunk_tag !== written_tag[chunk_half]) fail("chunk tag differs from the sample 0 tag");
        if (chunk_snap !== 16'(block_number[chunk_half]))
          fail($sformatf("chunk number %0d, expected %0d", chunk_snap, block_number[chunk_half]));
        if (cycle - written_cycle[chunk_half] > 10) begin
          deferred++;
        end
        builder_busy = 1'b1;
        builder_half = chunk_half;
        builder_finish = cycle + builder_delay;
        chunk_built[chunk_half] = 1'b0;
        chunk_built_tag[chunk_half] = chunk_tag;
      end

      // search
      if (search_ack) begin
        searches++;
        if (search_half == last_search_half) fail("halves searched out of turn");
        last_search_half = search_half;
        if (written_count[search_half] != 1024) fail($sformatf("search of a block of %0d samples", written_count[search_half]));
        if (search_tag !== written_tag[search_half]) fail("search tag differs from the sample 0 tag");
        if (!chunk_built[search_half] || chunk_built_tag[search_half] !== search_tag) fail("search before its chunk");
        if (search_snap !== 16'(block_number[search_half])) fail("search number differs from the block's");
        if (search_snap !== 16'(next_number)) fail($sformatf("snapshot %0d, expected %0d", search_snap, next_number));
        next_number++;
        search_running = 1'b1;
        search_finish = cycle + search_time;
      end
    end

    #1;
    chunk_done = 1'b0;
    search_end = 1'b0;
    search_ack = 1'b0;
    if (builder_busy && cycle >= builder_finish) begin
      chunk_done = 1'b1;
      chunk_done_half = builder_half;
      chunk_built[builder_half] = 1'b1;
      builder_busy = 1'b0;
    end
    if (search_running && cycle >= search_finish) begin
      search_end = 1'b1;
      search_running = 1'b0;
    end else if (!search_running && search_req && ($urandom % 3 == 0)) begin
      search_ack = 1'b1;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  task automatic wait_address(int address);
    while (!(pp_wr_en && pp_wr_addr == 10'(address))) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic expect_equal(int value, int wanted, string what);
    if (value != wanted) fail($sformatf("%s is %0d, expected %0d", what, value, wanted));
  endtask

  // stop the source for exactly this many cycles without sample_seen
  task automatic silence(int count);
    while (!sample_seen) begin
      @(posedge clk);
      #2;
    end
    source_on = 1'b0;
    repeat (count) @(posedge clk);
    #2;
    source_on = 1'b1;
    cadence = 10;
  endtask

  // time limit
  initial begin
    #20ms;
    $display("FAIL snapshot_tb: time limit at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    int arms_before;
    int aborts_before;
    int searches_before;
    bit half_before;

    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    wait_cycles(5);
    if (capturing || arm) fail("capture before run");

    // steady capture, chunks, searches in order
    run = 1'b1;
    wait_cycles(5 * 10300);
    expect_equal(lost, 0, "lost flags");
    if (searches < 3) fail($sformatf("only %0d searches", searches));

    // watchdog: 31 silent cycles pass, 32 discard
    wait_address(300);
    arms_before = arms;
    half_before = capture_half;
    silence(31);
    wait_cycles(3);
    expect_equal(arms, arms_before, "arms after 31 silent cycles");
    expect_equal(lost, 0, "lost flags after 31 silent cycles");
    aborts_before = aborts;
    wait_address(400);
    silence(32);
    wait_cycles(3);
    expect_equal(lost, 1, "lost flags after 32 silent cycles");
    expect_equal(arms, arms_before + 1, "re-arms after the watchdog");
    expect_equal(aborts, aborts_before + 1, "aborts after the watchdog");
    if (capture_half != half_before) fail("watchdog moved capture to the other half");
    wait_address(0);
    wait_cycles(1);
    if (tag_time - written_tag[capture_half] > 48'd3)
      fail("no new tag after the watchdog");
    wait_cycles(3 * 10300);

    // long silence: one flag, capture waits for samples
    wait_address(700);
    source_on = 1'b0;
    wait_cycles(500);
    expect_equal(lost, 2, "lost flags after a long silence");
    if (!capturing) fail("capture not armed during the silence");
    source_on = 1'b1;
    wait_cycles(2 * 10300);
    expect_equal(lost, 2, "lost flags after samples return");

    // front-end reset: discard without the flag, re-arm after release
    wait_address(100);
    arms_before = arms;
    aborts_before = aborts;
    half_before = capture_half;
    fe_in_reset = 1'b1;
    wait_cycles(100);
    if (capturing) fail("capturing during the front-end reset");
    expect_equal(arms, arms_before, "arms during the front-end reset");
    expect_equal(aborts, aborts_before + 1, "aborts after the front-end reset");
    fe_in_reset = 1'b0;
    wait_cycles(5);
    expect_equal(arms, arms_before + 1, "arms after the front-end reset");
    if (capture_half != half_before) fail("front-end reset moved capture to the other half");
    wait_cycles(2 * 10300);
    expect_equal(lost, 2, "lost flags after the front-end reset");

    // run cleared while a search runs: the search ends, capture stops
    search_time = 6000;
    while (!search_running) begin
      @(posedge clk);
      #2;
    end
    wait_address(50);
    searches_before = searches;
    half_before = capture_half;
    run = 1'b0;
    wait_cycles(2);
    if (capturing) fail("capturing after run cleared");
    while (search_running) begin
      @(posedge clk);
      #2;
    end
    wait_cycles(20000);
    if (capturing) fail("capture restarted without run");
    expect_equal(searches, searches_before, "searches while stopped");
    run = 1'b1;
    wait_cycles(3);
    if (!capturing || capture_half != half_before) fail("run did not re-arm the same half");
    wait_cycles(3 * 10300);

    // a search longer than a block: the new block waits full
    search_time = 25000;
    while (!search_ack) begin
      @(posedge clk);
      #2;
    end
    wait_cycles(11000);
    if (capturing) fail("capture went on while both halves were taken");
    if (search_req) fail("second search requested during a search");
    while (!search_end) begin
      @(posedge clk);
      #2;
    end
    wait_cycles(5);
    if (!capturing) fail("capture not restarted after the search");
    wait_cycles(50);
    if (!search_running) fail("full half not searched after the search");
    search_time = 8000;
    wait_cycles(4 * 10300);

    // slow builder: the next chunk waits for the one running
    expect_equal(deferred, 0, "deferred chunk starts with a fast builder");
    builder_delay = 14000;
    wait_cycles(6 * 10300);
    if (deferred < 2) fail("no chunk start was deferred");

    // discard while a chunk start waits, then a clean block
    while (!(builder_busy && builder_half != capture_half && capturing && tag_live[capture_half]
             && !tag_started[capture_half] && written_count[capture_half] > 100)) begin
      @(posedge clk);
      #2;
    end
    aborts_before = aborts;
    starts = 0;
    fe_in_reset = 1'b1;
    while (builder_busy) begin
      @(posedge clk);
      #2;
    end
    wait_cycles(40);
    fe_in_reset = 1'b0;
    expect_equal(aborts, aborts_before, "aborts of a waiting chunk start");
    expect_equal(starts, 0, "chunk starts of a discarded block");
    builder_delay = 9500;
    wait_cycles(5 * 10300);

    // run cleared with a block waiting full: that block is still searched
    search_time = 25000;
    while (!search_ack) begin
      @(posedge clk);
      #2;
    end
    wait_cycles(11000);
    if (capturing) fail("capture went on while both halves were taken");
    searches_before = searches;
    run = 1'b0;
    while (!search_end) begin
      @(posedge clk);
      #2;
    end
    wait_cycles(50);
    expect_equal(searches, searches_before + 1, "searches of the waiting block after run cleared");
    search_time = 500;
    wait_cycles(30000);
    if (capturing) fail("capture restarted without run");
    expect_equal(searches, searches_before + 1, "searches while stopped");
    run = 1'b1;
    search_time = 8000;
    wait_cycles(3 * 10300);

    expect_equal(lost, 2, "lost flags at the end");
    if (searches < 15) fail($sformatf("only %0d searches", searches));
    if (errors == 0) begin
      $display("PASS snapshot_tb: %0d searches, %0d arms, %0d aborts, %0d deferred chunk starts", searches, arms, aborts, deferred);
    end else begin
      $display("FAIL snapshot_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
