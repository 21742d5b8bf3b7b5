// Ping-pong control. Capture alternates between the halves after every
// complete block and waits until the next half is free, so a block that
// completes while the other half is still searched waits full and capture
// stops until that search ends, which keeps the blocks in order. A discarded
// block frees its half, aborts its chunk if the builder is on it, and capture
// of the same half is armed again.
module snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [47:0] tag_time,
  input  logic        fe_in_reset,
  output logic        arm,
  input  logic        dec_valid,
  input  logic [7:0]  dec_sample,
  input  logic        sample_seen,
  output logic        pp_wr_en,
  output logic        pp_wr_half,
  output logic [9:0]  pp_wr_addr,
  output logic [7:0]  pp_wr_data,
  output logic        chunk_start,
  output logic        chunk_half,
  output logic [47:0] chunk_tag,
  output logic [15:0] chunk_snap,
  output logic        chunk_abort,
  input  logic        chunk_done,
  input  logic        chunk_done_half,
  output logic        search_req,
  output logic        search_half,
  output logic [47:0] search_tag,
  output logic [15:0] search_snap,
  input  logic        search_ack,
  input  logic        search_end,
  output logic        fe_lost_set,
  output logic        capturing,
  output logic        capture_half
);

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_CAPTURING,
    HALF_FULL,
    HALF_SEARCHING
  } half_state_t;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_ARMED,
    CAPTURE_RUNNING
  } capture_state_t;

  half_state_t    half_state [2];
  capture_state_t capture_state;
  logic [9:0]     address;
  logic [4:0]     silent_cycles;
  logic [15:0]    snapshot_count;
  logic [47:0]    tag [2];
  logic [15:0]    number [2];
  logic [1:0]     chunk_ready;
  logic [1:0]     start_pending;
  logic           builder_busy;
  logic           builder_half;
  logic           search_next;

  // capture events
  logic timeout;
  logic discard;
  logic take_sample;
  logic complete;
  logic arm_next;
  logic tag_latch;

  assign timeout = capture_state == CAPTURE_RUNNING && !sample_seen && silent_cycles == 5'd31;
  assign discard = capture_state != CAPTURE_IDLE && (!run || fe_in_reset || timeout);
  assign take_sample = capture_state != CAPTURE_IDLE && !arm && !discard && dec_valid;
  assign complete = take_sample && address == 10'd1023;
  assign arm_next = capture_state == CAPTURE_IDLE && run && !fe_in_reset
                    && half_state[capture_half] == HALF_FREE;

  // The tag goes with the edge that writes sample 0 into the half. A discard
  // in that same cycle belongs to the block, so the tag is then dropped.
  assign tag_latch = pp_wr_en && pp_wr_addr == 10'd0 && !discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      capture_half <= 1'b0;
      arm <= 1'b0;
      fe_lost_set <= 1'b0;
      address <= 10'd0;
      silent_cycles <= 5'd0;
      snapshot_count <= 16'd0;
      pp_wr_en <= 1'b0;
    end else begin
      arm <= arm_next;
      fe_lost_set <= timeout && run && !fe_in_reset;  // other causes win, unflagged
      pp_wr_en <= take_sample;

      // The watchdog runs only once the block has had a sample, so a front end
      // that stays silent sets fe_lost once and capture then waits armed.
      if (sample_seen || capture_state != CAPTURE_RUNNING) begin
        silent_cycles <= 5'd0;
      end else begin
        silent_cycles <= silent_cycles + 5'd1;
      end

      if (take_sample) begin
        address <= address + 10'd1;
      end

      case (capture_state)
        CAPTURE_IDLE: begin
          if (arm_next) begin
            capture_state <= CAPTURE_ARMED;
            address <= 10'd0;
          end
        end
        CAPTURE_ARMED: begin
          if (discard) begin
            capture_state <= CAPTURE_IDLE;
          end else if (sample_seen && !arm) begin
            capture_state <= CAPTURE_RUNNING;
          end
        end
        default: begin
          if (discard || complete) begin
            capture_state <= CAPTURE_IDLE;
          end
        end
      endcase

      if (complete) begin
        capture_half <= !capture_half;
        snapshot_count <= snapshot_count + 16'd1;
      end
    end
  end

  // ping-pong write, one cycle after the decimated sample
  always_ff @(posedge clk) begin
    if (take_sample) begin
      pp_wr_half <= capture_half;
      pp_wr_addr <= address;
      pp_wr_data <= dec_sample;
    end
  end

  // TAG_LO and TAG_HI read 0 after reset, so tags and numbers are reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0] <= 48'd0;
      tag[1] <= 48'd0;
      number[0] <= 16'd0;
      number[1] <= 16'd0;
    end else if (tag_latch) begin
      tag[pp_wr_half] <= tag_time;
      number[pp_wr_half] <= snapshot_count;
    end
  end

  // half states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      search_next <= 1'b0;
    end else begin
      if (arm_next) begin
        half_state[capture_half] <= HALF_CAPTURING;
      end
      if (discard) begin
        half_state[capture_half] <= HALF_FREE;
      end
      if (complete) begin
        half_state[capture_half] <= HALF_FULL;
      end
      if (search_req && search_ack) begin
        half_state[search_next] <= HALF_SEARCHING;
      end
      if (search_end && half_state[search_next] == HALF_SEARCHING) begin
        half_state[search_next] <= HALF_FREE;
        search_next <= !search_next;
      end
    end
  end

  // The builder makes one chunk at a time, so a tag that comes while it still
  // builds the other half's chunk waits for the end of that chunk.
  logic launch;
  logic launch_half;
  logic abort_now;
  logic finish;

  assign launch_half = start_pending[1];
  assign launch = |start_pending && !builder_busy
                  && !(discard && launch_half == capture_half);
  assign abort_now = discard && builder_busy && builder_half == capture_half && !chunk_done;
  assign finish = builder_busy && chunk_done && chunk_done_half == builder_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 2'b00;
      chunk_ready <= 2'b00;
      builder_busy <= 1'b0;
      builder_half <= 1'b0;
      chunk_start <= 1'b0;
      chunk_half <= 1'b0;
      chunk_abort <= 1'b0;
    end else begin
      chunk_start <= launch;
      chunk_abort <= abort_now;

      if (finish) begin
        builder_busy <= 1'b0;
        chunk_ready[builder_half] <= 1'b1;
      end
      if (launch) begin
        builder_busy <= 1'b1;
        builder_half <= launch_half;
        chunk_half <= launch_half;
        start_pending[launch_half] <= 1'b0;
        chunk_ready[launch_half] <= 1'b0;
      end
      if (tag_latch) begin
        start_pending[pp_wr_half] <= 1'b1;
      end
      if (discard) begin
        start_pending[capture_half] <= 1'b0;
        chunk_ready[capture_half] <= 1'b0;
      end
      if (abort_now) begin
        builder_busy <= 1'b0;
      end
      if (search_end && half_state[search_next] == HALF_SEARCHING) begin
        chunk_ready[search_next] <= 1'b0;
      end
    end
  end

  assign chunk_tag = tag[chunk_half];
  assign chunk_snap = number[chunk_half];

  // search handshake
  assign search_half = search_next;
  assign search_req = half_state[search_next] == HALF_FULL && chunk_ready[search_next];
  assign search_tag = tag[search_next];
  assign search_snap = number[search_next];

  assign capturing = capture_state != CAPTURE_IDLE;

endmodule
