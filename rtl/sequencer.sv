// Search of one snapshot at a time. After lane 0's spectrum transform the
// pilots go out to the lowest free lane, and a detected pilot queues a data
// hypothesis at its bin that goes before any further pilot. Results are taken
// one at a time, lowest lane first: the threshold product is built by shift
// and add over eight cycles, then the list is compared one entry a cycle.
module sequencer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 search_req,
  input  logic                 search_half,
  input  logic [47:0]          search_tag,
  input  logic [15:0]          search_snap,
  output logic                 search_ack,
  output logic                 search_end,
  input  logic [15:0]          sat_enable,
  input  logic [5:0]           doppler_first,
  input  logic [4:0]           doppler_count_m1,
  input  logic [7:0]           thr_pilot,
  input  logic [7:0]           thr_data,
  output logic                 spec_start,
  output logic                 spec_half,
  input  logic                 spec_done,
  input  logic [3:0]           spec_exp,
  output logic [LANES-1:0]     hyp_valid,
  input  logic [LANES-1:0]     hyp_ready,
  output logic [3:0]           hyp_sat,
  output logic                 hyp_code,
  output logic [5:0]           hyp_bin,
  output logic                 hyp_half,
  input  logic [LANES-1:0]     lres_valid,
  output logic [LANES-1:0]     lres_ready,
  input  logic [LANES*64-1:0]  lres_mag,
  input  logic [LANES*36-1:0]  lres_lag,
  input  logic [LANES*25-1:0]  lres_sum,
  input  logic [LANES*5-1:0]   lres_exp,
  input  logic [LANES*16-1:0]  lres_cycles,
  output logic                 push_valid,
  input  logic                 push_ready,
  output logic [63:0]          push_data,
  output logic                 searching,
  output logic [15:0]          snapshot_count,
  output logic [15:0]          hyp_cycles_max,
  output logic [15:0]          hyp_count
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_SPECTRUM_START,
    SEARCH_SPECTRUM_WAIT,
    SEARCH_RUN,
    SEARCH_END
  } search_state_t;

  typedef enum logic [2:0] {
    RESULT_IDLE,
    RESULT_MULTIPLY,
    RESULT_COMPARE,
    RESULT_PUSH,
    RESULT_RELEASE
  } result_state_t;

  search_state_t search_state;
  result_state_t result_state;

  // snapshot settings, taken at the start of each search
  logic [3:0]  snap_low;
  logic [15:0] enable;
  logic [5:0]  bin_first;
  logic [4:0]  bin_last;
  logic [7:0]  threshold_pilot;
  logic [7:0]  threshold_data;

  // pilot order
  logic        pilots_left;
  logic [3:0]  pilot_sat;
  logic [4:0]  pilot_offset;
  logic [5:0]  pilot_bin;
  logic [1:0]  pilots_in_flight;
  logic [4:0]  next_from;
  logic        next_found;
  logic [3:0]  next_sat;

  // data queue
  logic [3:0]  queue_sat [4];
  logic [5:0]  queue_bin [4];
  logic [8:0]  queue_lag [4];
  logic [15:0] queue_magnitude [4];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;

  // per-lane context
  logic [LANES-1:0] busy;
  logic [3:0]  lane_sat [LANES];
  logic        lane_code [LANES];
  logic [5:0]  lane_bin [LANES];
  logic [8:0]  lane_lag [LANES];
  logic [15:0] lane_magnitude [LANES];

  // issue
  logic             data_waiting;
  logic             pilot_allowed;
  logic             offer;
  logic [LANES-1:0] eligible;
  logic             take;
  logic [LANE_BITS-1:0] take_lane;
  logic             take_pilot;
  logic             take_data;

  assign data_waiting = queue_count != 3'd0;
  assign pilot_allowed = pilots_left && (queue_count + {1'b0, pilots_in_flight}) < 3'd4;
  assign offer = search_state == SEARCH_RUN && (data_waiting || pilot_allowed);
  assign eligible = hyp_ready & ~busy;

  assign hyp_code = data_waiting;
  assign hyp_sat = data_waiting ? queue_sat[queue_read] : pilot_sat;
  assign hyp_bin = data_waiting ? queue_bin[queue_read] : pilot_bin;
  assign hyp_half = spec_half;

  // lowest free lane first
  logic lane_found;

  always_comb begin
    hyp_valid = '0;
    take_lane = '0;
    lane_found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (eligible[lane] && !lane_found) begin
        lane_found = 1'b1;
        hyp_valid[lane] = offer;
        take_lane = LANE_BITS'(lane);
      end
    end
  end

  assign take = offer && lane_found;
  assign take_pilot = take && !data_waiting;
  assign take_data = take && data_waiting;

  // next enabled satellite at or above next_from
  assign next_from = (search_state == SEARCH_SPECTRUM_START) ? 5'd0 : {1'b0, pilot_sat} + 5'd1;

  always_comb begin
    next_found = 1'b0;
    next_sat = 4'd0;
    for (int sat = 0; sat < 16; sat++) begin
      if (enable[sat] && 5'(sat) >= next_from && !next_found) begin
        next_found = 1'b1;
        next_sat = 4'(sat);
      end
    end
  end

  // result handling
  logic [LANE_BITS-1:0] result_lane;
  logic        result_code;
  logic [3:0]  result_sat;
  logic [5:0]  result_bin;
  logic [8:0]  result_pilot_lag;
  logic [15:0] result_pilot_magnitude;
  logic [15:0] entry_magnitude [4];
  logic [8:0]  entry_lag [4];
  logic [24:0] result_sum;
  logic [4:0]  result_exp;
  logic [33:0] product;
  logic [2:0]  step;
  logic [1:0]  entry;
  logic        detected;
  logic        result_pick;
  logic [LANE_BITS-1:0] pick_lane;
  logic [9:0]  lag_difference;
  logic        magnitude_pass;
  logic        lag_pass;
  logic [25:0] partial_sum;

  always_comb begin
    result_pick = 1'b0;
    pick_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lres_valid[lane] && busy[lane] && !result_pick) begin
        result_pick = 1'b1;
        pick_lane = LANE_BITS'(lane);
      end
    end
  end

  // peak x 8192 >= threshold x sum, and the lag check for data.
  // A block of zeros gives sum 0, and 0 >= 0 must not detect.
  assign magnitude_pass = result_sum != 25'd0 && {4'd0, entry_magnitude[0], 13'd0} >= product[32:0];
  assign lag_difference = {1'b0, entry_lag[0]} - {1'b0, result_pilot_lag};
  assign lag_pass = lag_difference == 10'd0 || lag_difference == 10'd1 || lag_difference == 10'h3ff;

  assign partial_sum = product[33:8] + (product[0] ? {1'b0, result_sum} : 26'd0);

  // search control and issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      snapshot_count <= 16'd0;
      pilots_left <= 1'b0;
      pilots_in_flight <= 2'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      busy <= '0;
    end else begin
      case (search_state)
        SEARCH_IDLE: begin
          if (search_req) begin
            search_state <= SEARCH_SPECTRUM_START;
          end
        end
        SEARCH_SPECTRUM_START: begin
          search_state <= SEARCH_SPECTRUM_WAIT;
          pilots_left <= next_found;
        end
        SEARCH_SPECTRUM_WAIT: begin
          if (spec_done) begin
            search_state <= SEARCH_RUN;
          end
        end
        SEARCH_RUN: begin
          if (!pilots_left && !data_waiting && busy == '0 && result_state == RESULT_IDLE) begin
            search_state <= SEARCH_END;
          end
        end
        default: begin
          search_state <= SEARCH_IDLE;
          snapshot_count <= snapshot_count + 16'd1;
        end
      endcase

      if (take_pilot && pilot_offset == bin_last) begin
        pilots_left <= next_found;
      end

      if (take) begin
        busy[take_lane] <= 1'b1;
      end
      if (result_state == RESULT_RELEASE) begin
        busy[result_lane] <= 1'b0;
      end

      pilots_in_flight <= pilots_in_flight + {1'b0, take_pilot}
                          - {1'b0, result_state == RESULT_RELEASE && !result_code};

      if (take_data) begin
        queue_read <= queue_read + 2'd1;
      end
      if (result_state == RESULT_RELEASE && !result_code && detected) begin
        queue_write <= queue_write + 2'd1;
      end
      queue_count <= queue_count - {2'd0, take_data}
                     + {2'd0, result_state == RESULT_RELEASE && !result_code && detected};
    end
  end

  always_ff @(posedge clk) begin
    if (search_ack) begin
      spec_half <= search_half;
      snap_low <= search_snap[3:0];
      enable <= sat_enable;
      bin_first <= doppler_first;
      bin_last <= doppler_count_m1;
      threshold_pilot <= thr_pilot;
      threshold_data <= thr_data;
    end

    if (search_state == SEARCH_SPECTRUM_START) begin
      pilot_sat <= next_sat;
      pilot_offset <= 5'd0;
      pilot_bin <= bin_first;
    end else if (take_pilot) begin
      if (pilot_offset == bin_last) begin
        pilot_sat <= next_sat;
        pilot_offset <= 5'd0;
        pilot_bin <= bin_first;
      end else begin
        pilot_offset <= pilot_offset + 5'd1;
        pilot_bin <= pilot_bin + 6'd1;
      end
    end

    if (take) begin
      lane_sat[take_lane] <= hyp_sat;
      lane_code[take_lane] <= hyp_code;
      lane_bin[take_lane] <= hyp_bin;
      lane_lag[take_lane] <= queue_lag[queue_read];
      lane_magnitude[take_lane] <= queue_magnitude[queue_read];
    end

    if (result_state == RESULT_RELEASE && !result_code && detected) begin
      queue_sat[queue_write] <= result_sat;
      queue_bin[queue_write] <= result_bin;
      queue_lag[queue_write] <= entry_lag[0];
      queue_magnitude[queue_write] <= {result_exp, entry_magnitude[0][15:5]};
    end
  end

  assign search_ack = search_state == SEARCH_IDLE && search_req;
  assign search_end = search_state == SEARCH_END;
  assign spec_start = search_state == SEARCH_SPECTRUM_START;
  assign searching = search_state != SEARCH_IDLE;

  // result decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state <= RESULT_IDLE;
      hyp_cycles_max <= 16'd0;
      hyp_count <= 16'd0;
      push_valid <= 1'b0;
    end else begin
      case (result_state)
        RESULT_IDLE: begin
          if (result_pick) begin
            result_state <= RESULT_MULTIPLY;
            hyp_count <= hyp_count + 16'd1;
            if (lres_cycles[pick_lane*16 +: 16] > hyp_cycles_max) begin
              hyp_cycles_max <= lres_cycles[pick_lane*16 +: 16];
            end
          end
        end
        RESULT_MULTIPLY: begin
          if (step == 3'd7) begin
            result_state <= RESULT_COMPARE;
          end
        end
        RESULT_COMPARE: begin
          if (!result_code) begin
            result_state <= RESULT_RELEASE;
          end else if (magnitude_pass && lag_pass) begin
            result_state <= RESULT_PUSH;
            push_valid <= 1'b1;
          end else if (entry == 2'd3) begin
            result_state <= RESULT_RELEASE;
          end
        end
        RESULT_PUSH: begin
          if (push_ready) begin
            result_state <= RESULT_RELEASE;
            push_valid <= 1'b0;
          end
        end
        default: begin
          result_state <= RESULT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (result_state)
      RESULT_IDLE: begin
        result_lane <= pick_lane;
        result_code <= lane_code[pick_lane];
        result_sat <= lane_sat[pick_lane];
        result_bin <= lane_bin[pick_lane];
        result_pilot_lag <= lane_lag[pick_lane];
        result_pilot_magnitude <= lane_magnitude[pick_lane];
        for (int e = 0; e < 4; e++) begin
          entry_magnitude[e] <= lres_mag[pick_lane*64 + e*16 +: 16];
          entry_lag[e] <= lres_lag[pick_lane*36 + e*9 +: 9];
        end
        result_sum <= lres_sum[pick_lane*25 +: 25];
        result_exp <= lres_exp[pick_lane*5 +: 5];
        product <= {26'd0, lane_code[pick_lane] ? threshold_data : threshold_pilot};
        step <= 3'd0;
        entry <= 2'd0;
        detected <= 1'b0;
      end
      RESULT_MULTIPLY: begin
        product <= {1'b0, partial_sum, product[7:1]};
        step <= step + 3'd1;
      end
      RESULT_COMPARE: begin
        detected <= magnitude_pass;
        if (result_code && !(magnitude_pass && lag_pass)) begin
          entry <= entry + 2'd1;
          for (int e = 0; e < 3; e++) begin
            entry_magnitude[e] <= entry_magnitude[e + 1];
            entry_lag[e] <= entry_lag[e + 1];
          end
        end
        push_data <= {snap_low, result_sat, result_bin, result_pilot_lag, entry_lag[0],
                      result_pilot_magnitude, result_exp, entry_magnitude[0][15:5]};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    lres_ready = '0;
    if (result_state == RESULT_RELEASE) begin
      lres_ready[result_lane] = 1'b1;
    end
  end

endmodule
