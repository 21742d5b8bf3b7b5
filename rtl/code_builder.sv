// Builds one code chunk from a block tag. A start first reads the sixteen
// DELAYs through a short pipeline and keeps each satellite's segment start
// as a millisecond offset from the tag and a block index. An issuer then
// hands the enabled satellites to the cipher in order, while a builder waits
// for each group's keystream and turns it into chunk words at one chip a
// cycle, so group 0 is built while the cipher makes group 1. A group is read
// only after its last job is done, and the job in flight is followed to its
// job_done across an abort as well.
module code_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        half,
  input  logic [47:0] tag,
  input  logic [15:0] snap,
  input  logic        abort,
  input  logic [15:0] sat_enable,
  output logic [3:0]  delay_sat,
  input  logic [6:0]  delay_ms,
  input  logic [12:0] delay_chip,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [3:0]  job_sat,
  output logic [29:0] job_ms,
  output logic [5:0]  job_block,
  output logic [15:0] job_snap,
  input  logic        job_done,
  output logic        ks_rd_en,
  output logic        ks_rd_buf,
  output logic [7:0]  ks_rd_addr,
  input  logic [31:0] ks_rd_data,
  output logic        chunk_wr_en,
  output logic        chunk_wr_half,
  output logic [7:0]  chunk_wr_addr,
  output logic [31:0] chunk_wr_data,
  output logic        done,
  output logic        done_half
);

  logic gclk;
  logic active;
  logic inflight;
  logic clear;

  assign clear = start || abort;

  // clock gate
  clock_gate u_gate (
    .clk     (clk),
    .en      (start || active || inflight || done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // chunk parameters
  logic        chunk_half;
  logic [15:0] enable;
  logic [29:0] tag_ms;
  logic [12:0] tag_chip;

  always_ff @(posedge gclk) begin
    if (start) begin
      chunk_half <= half;
      job_snap <= snap;
      enable <= sat_enable;
      tag_ms <= tag[47:18];
      // a nonzero tick rounds up to the next chip
      tag_chip <= tag[17:5] + {12'd0, (tag[4:0] != 5'd0)};
    end
  end

  assign chunk_wr_half = chunk_half;
  assign done_half = chunk_half;

  // segment starts: delay read, chip difference, normalization, table write
  logic        seg_run;
  logic [3:0]  seg_sat;
  logic        seg_ready;
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic [3:0]  s1_sat;
  logic [3:0]  s2_sat;
  logic [3:0]  s3_sat;
  logic [6:0]  s1_ms;
  logic [6:0]  s2_ms;
  logic [6:0]  s3_ms;
  logic [12:0] s1_chip;
  logic [13:0] s2_diff;
  logic [12:0] s3_chip;
  logic        s3_minus;
  logic        s3_plus;

  assign delay_sat = seg_sat;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      seg_run <= 1'b0;
      seg_sat <= 4'd0;
      seg_ready <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (clear) begin
      seg_run <= start;
      seg_sat <= 4'd0;
      seg_ready <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (seg_run) begin
        seg_sat <= seg_sat + 4'd1;
        seg_run <= (seg_sat != 4'd15);
      end
      s1_valid <= seg_run;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      if (s3_valid && (s3_sat == 4'd15)) begin
        seg_ready <= 1'b1;
      end
    end
  end

  logic [12:0] s2_wrapped;

  assign s2_wrapped = s2_diff[12:0] + 13'd5115;

  always_ff @(posedge gclk) begin
    s1_sat <= seg_sat;
    s1_ms <= delay_ms;
    s1_chip <= delay_chip;
    s2_sat <= s1_sat;
    s2_ms <= s1_ms;
    s2_diff <= {1'b0, tag_chip} - {1'b0, s1_chip};
    s3_sat <= s2_sat;
    s3_ms <= s2_ms;
    s3_minus <= s2_diff[13];
    s3_plus <= (s2_diff == 14'd5115);
    if (s2_diff[13]) begin
      s3_chip <= s2_wrapped;
    end else if (s2_diff == 14'd5115) begin
      s3_chip <= 13'd0;
    end else begin
      s3_chip <= s2_diff[12:0];
    end
  end

  // block index ceil(chip / 128), and 40 wraps to block 0 of the next millisecond
  logic       s3_block_wrap;
  logic [5:0] s3_block;
  logic [7:0] s3_offset;

  assign s3_block_wrap = (s3_chip > 13'd4992);
  assign s3_block = s3_block_wrap ? 6'd0 : s3_chip[12:7] + {5'd0, (s3_chip[6:0] != 7'd0)};
  assign s3_offset = {8{s3_minus}} + {7'd0, s3_plus} + {7'd0, s3_block_wrap} - {1'b0, s3_ms};

  logic [7:0] seg_offset [16];
  logic [5:0] seg_block [16];

  always_ff @(posedge gclk) begin
    if (s3_valid) begin
      seg_offset[s3_sat] <= s3_offset;
      seg_block[s3_sat] <= s3_block;
    end
  end

  // job issue
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_PICK,
    ISSUE_SUM,
    ISSUE_OFFER
  } issue_t;

  issue_t     issue_state;
  logic [3:0] issue_sat;
  logic       issued_all;
  logic [7:0] issue_offset;
  logic       issue_next;

  assign issue_next = ((issue_state == ISSUE_PICK) && seg_ready && !enable[issue_sat]) ||
                      ((issue_state == ISSUE_OFFER) && job_ready);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      issue_sat <= 4'd0;
      issued_all <= 1'b0;
      job_valid <= 1'b0;
    end else if (clear) begin
      issue_state <= start ? ISSUE_PICK : ISSUE_IDLE;
      issue_sat <= 4'd0;
      issued_all <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      if ((issue_state == ISSUE_PICK) && seg_ready && enable[issue_sat]) begin
        issue_state <= ISSUE_SUM;
      end
      if (issue_state == ISSUE_SUM) begin
        issue_state <= ISSUE_OFFER;
        job_valid <= 1'b1;
      end
      if ((issue_state == ISSUE_OFFER) && job_ready) begin
        job_valid <= 1'b0;
      end
      if (issue_next) begin
        if (issue_sat == 4'd15) begin
          issue_state <= ISSUE_IDLE;
          issued_all <= 1'b1;
        end else begin
          issue_state <= ISSUE_PICK;
          issue_sat <= issue_sat + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_state == ISSUE_PICK) begin
      job_sat <= issue_sat;
      job_block <= seg_block[issue_sat];
      issue_offset <= seg_offset[issue_sat];
    end
    if (issue_state == ISSUE_SUM) begin
      job_ms <= tag_ms + {{22{issue_offset[7]}}, issue_offset};
    end
  end

  // job in flight, kept across start and abort
  logic inflight_group;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 1'b0;
      inflight_group <= 1'b0;
    end else if (job_valid && job_ready) begin
      inflight <= 1'b1;
      inflight_group <= job_sat[3];
    end else if (job_done) begin
      inflight <= 1'b0;
    end
  end

  logic [1:0] group_ready;

  assign group_ready[0] = (issue_sat[3] || issued_all) && !(inflight && !inflight_group);
  assign group_ready[1] = issued_all && !(inflight && inflight_group);

  // chunk build
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_WAIT,
    BUILD_PICK,
    BUILD_RUN,
    BUILD_DRAIN,
    BUILD_FINISH
  } build_t;

  build_t     build_state;
  logic [3:0] build_sat;
  logic       build_code;
  logic [7:0] build_chip;
  logic       build_b38;
  logic       build_b39;
  logic       build_next;
  logic       pipe_busy;
  logic       a_valid;
  logic       b_valid;
  logic       c_valid;

  assign pipe_busy = a_valid || b_valid || c_valid || chunk_wr_en;
  assign build_next = ((build_state == BUILD_PICK) && !enable[build_sat]) ||
                      ((build_state == BUILD_RUN) && build_code && (build_chip == 8'd255));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      build_state <= BUILD_IDLE;
      build_sat <= 4'd0;
      build_code <= 1'b0;
      build_chip <= 8'd0;
      ks_rd_buf <= 1'b0;
    end else if (clear) begin
      active <= start;
      done <= 1'b0;
      build_state <= start ? BUILD_WAIT : BUILD_IDLE;
      build_sat <= 4'd0;
    end else begin
      done <= 1'b0;
      case (build_state)
        BUILD_WAIT: begin
          if (group_ready[build_sat[3]]) begin
            build_state <= BUILD_PICK;
            ks_rd_buf <= build_sat[3];
          end
        end
        BUILD_PICK: begin
          build_code <= 1'b0;
          build_chip <= 8'd0;
          if (enable[build_sat]) begin
            build_state <= BUILD_RUN;
          end
        end
        BUILD_RUN: begin
          {build_code, build_chip} <= {build_code, build_chip} + 9'd1;
        end
        BUILD_DRAIN: begin
          if (!pipe_busy) begin
            build_state <= BUILD_WAIT;
          end
        end
        BUILD_FINISH: begin
          if (!pipe_busy) begin
            build_state <= BUILD_IDLE;
            active <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (build_next) begin
        if (build_sat == 4'd15) begin
          build_state <= BUILD_FINISH;
        end else begin
          build_sat <= build_sat + 4'd1;
          build_state <= (build_sat == 4'd7) ? BUILD_DRAIN : BUILD_PICK;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (build_state == BUILD_PICK) begin
      build_b38 <= (seg_block[build_sat] == 6'd38);
      build_b39 <= (seg_block[build_sat] == 6'd39);
    end
  end

  // chip source: past chip 5,114 the segment continues in the next millisecond
  logic       from_next;
  logic [1:0] block_index;
  logic [6:0] block_bit;
  logic [5:0] slot;

  assign from_next = (build_b38 && (build_chip >= 8'd251)) || (build_b39 && (build_chip >= 8'd123));
  assign block_bit = from_next ? build_chip[6:0] + 7'd5 : build_chip[6:0];

  always_comb begin
    if (!from_next) begin
      block_index = {1'b0, build_chip[7]};
    end else if (build_b38 || (build_chip >= 8'd251)) begin
      block_index = 2'd2;
    end else begin
      block_index = 2'd1;
    end
  end

  assign slot = {build_sat[2:0], 2'b00} + {1'b0, build_sat[2:0], 1'b0} + (build_code ? 6'd3 : 6'd0) + {4'd0, block_index};

  // read pipeline: address, macro latency, data
  logic [4:0] a_bit;
  logic [4:0] b_bit;
  logic [4:0] c_bit;
  logic       a_last;
  logic       b_last;
  logic       c_last;
  logic [7:0] a_word;
  logic [7:0] b_word;
  logic [7:0] c_word;

  assign ks_rd_en = a_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      chunk_wr_en <= 1'b0;
    end else if (clear) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      chunk_wr_en <= 1'b0;
    end else begin
      a_valid <= (build_state == BUILD_RUN);
      b_valid <= a_valid;
      c_valid <= b_valid;
      chunk_wr_en <= c_valid && c_last;
    end
  end

  always_ff @(posedge gclk) begin
    ks_rd_addr <= {slot, block_bit[6:5]};
    a_bit <= block_bit[4:0];
    a_last <= (build_chip[4:0] == 5'd31);
    a_word <= {build_sat, build_code, build_chip[7:5]};
    b_bit <= a_bit;
    b_last <= a_last;
    b_word <= a_word;
    c_bit <= b_bit;
    c_last <= b_last;
    c_word <= b_word;
    if (c_valid) begin
      chunk_wr_data <= {ks_rd_data[5'd31 - c_bit], chunk_wr_data[31:1]};
      chunk_wr_addr <= c_word;
    end
  end

endmodule
