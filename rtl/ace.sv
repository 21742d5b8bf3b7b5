// Carnarvon-ACE top level.
// Clock roots, reset synchronizers, the shared SRAMs with their port muxes and arbiters,
// and the units that capture a snapshot, build its codes and search it with LANES lanes.
// LANES may be 1, 2 or 3.
module ace #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fe_clk,
  input  logic [3:0]   fe_data,
  input  logic         fe_rst_n,
  input  logic [47:0]  tag_time,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         trk_clk,
  input  logic [143:0] trk_in,
  output logic [143:0] trk_out,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // clock roots
  logic clk;
  logic fe_root_clk;
  logic trk_root_clk;
  logic reg_root_clk;

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_mux u_fe_clk_mux (
    .clk_func  (fe_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fe_root_clk)
  );

  clock_mux u_trk_clk_mux (
    .clk_func  (trk_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (trk_root_clk)
  );

  clock_mux u_reg_clk_mux (
    .clk_func  (reg_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (reg_root_clk)
  );

  // resets
  // core_clk logic takes every reset from a level synchronizer on its own clock, whose clear is
  // tied off or is the core reset itself. An assertion then reaches all of its registers on
  // the same edge, so no register can take a reset one cycle apart from the registers it feeds.
  logic rst_n;
  logic core_sync_n;
  logic fe_side_rst_n;
  logic fe_seen_at_fe_n;
  logic fe_hold;
  logic fe_seen_at_core_n;
  logic fe_in_reset;
  logic reg_side_rst_n;
  logic reg_seen_at_core_n;
  logic reg_in_reset;

  sync_bit u_core_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_sync_n)
  );

  // test_mode takes each reset from its pin, past the synchronizer
  assign rst_n = test_mode ? core_rst_n : core_sync_n;

  reset_sync u_fifo_wr_reset (
    .clk       (fe_root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_side_rst_n)
  );

  // fe_rst_n stops the sample register on fe_clk edges and drains the FIFO on core_clk edges,
  // so the pointers move only in Gray steps and the write pointer never jumps back to 0
  sync_bit u_fe_reset_at_fe (
    .clk   (fe_root_clk),
    .rst_n (fe_side_rst_n),
    .d     (fe_rst_n),
    .q     (fe_seen_at_fe_n)
  );

  assign fe_hold = ~(test_mode ? fe_rst_n : fe_seen_at_fe_n);

  sync_bit u_fe_reset_at_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_rst_n),
    .q     (fe_seen_at_core_n)
  );

  assign fe_in_reset = ~(test_mode ? fe_rst_n : fe_seen_at_core_n);

  reset_sync u_reg_side_reset (
    .clk       (reg_root_clk),
    .rst_in_n  (reg_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_side_rst_n)
  );

  sync_bit u_reg_reset_at_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_rst_n),
    .q     (reg_seen_at_core_n)
  );

  assign reg_in_reset = ~(test_mode ? reg_rst_n : reg_seen_at_core_n);

  // capture and sample FIFO
  logic       sample_valid;
  logic [7:0] sample;
  logic       fifo_empty;
  logic       fifo_rd_en;
  logic [7:0] fifo_data;

  fe_capture u_fe_capture (
    .fe_clk       (fe_root_clk),
    .rst_n        (fe_side_rst_n),
    .hold         (fe_hold),
    .fe_data      (fe_data),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  sample_fifo u_sample_fifo (
    .wr_clk   (fe_root_clk),
    .wr_rst_n (fe_side_rst_n),
    .wr_en    (sample_valid),
    .wr_data  (sample),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_clear (fe_in_reset),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_data),
    .empty    (fifo_empty)
  );

  // register file
  logic         run;
  logic [3:0]   qshift;
  logic [15:0]  sat_enable;
  logic [31:0]  carrier_step;
  logic [5:0]   doppler_first;
  logic [4:0]   doppler_count_m1;
  logic [7:0]   thr_pilot;
  logic [7:0]   thr_data;
  logic [3:0]   key_sat;
  logic [127:0] key;
  logic [3:0]   delay_sat;
  logic [6:0]   delay_ms;
  logic [12:0]  delay_chip;
  logic         key_used;
  logic [3:0]   key_used_sat;
  logic [15:0]  key_used_snap;
  logic         fe_lost_set;
  logic         capturing;
  logic         searching;
  logic         capture_half;
  logic [15:0]  snapshot_count;
  logic [15:0]  hyp_cycles_max;
  logic [15:0]  hyp_count;

  // snapshot control
  logic         arm;
  logic         dec_valid;
  logic [7:0]   dec_sample;
  logic         sample_seen;
  logic         pp_wr_en;
  logic         pp_wr_half;
  logic [9:0]   pp_wr_addr;
  logic [7:0]   pp_wr_data;
  logic         chunk_start;
  logic         chunk_half;
  logic [47:0]  chunk_tag;
  logic [15:0]  chunk_snap;
  logic         chunk_abort;
  logic         chunk_done;
  logic         chunk_done_half;
  logic         search_req;
  logic         search_half;
  logic [47:0]  search_tag;
  logic [15:0]  search_snap;
  logic         search_ack;
  logic         search_end;

  regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk          (reg_root_clk),
    .reg_side_rst_n   (reg_side_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_in_reset     (reg_in_reset),
    .scan_en          (scan_en),
    .run              (run),
    .qshift           (qshift),
    .sat_enable       (sat_enable),
    .carrier_step     (carrier_step),
    .doppler_first    (doppler_first),
    .doppler_count_m1 (doppler_count_m1),
    .thr_pilot        (thr_pilot),
    .thr_data         (thr_data),
    .key_sat          (key_sat),
    .key              (key),
    .delay_sat        (delay_sat),
    .delay_ms         (delay_ms),
    .delay_chip       (delay_chip),
    .key_used         (key_used),
    .key_used_sat     (key_used_sat),
    .key_used_snap    (key_used_snap),
    .fe_lost_set      (fe_lost_set),
    .capturing        (capturing),
    .searching        (searching),
    .search_half      (search_half),
    .capture_half     (capture_half),
    .snapshot_count   (snapshot_count),
    .hyp_cycles_max   (hyp_cycles_max),
    .hyp_count        (hyp_count),
    .search_tag       (search_tag),
    .search_snap      (search_snap)
  );

  carrier u_carrier (
    .clk          (clk),
    .rst_n        (rst_n),
    .fifo_empty   (fifo_empty),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_data    (fifo_data),
    .arm          (arm),
    .carrier_step (carrier_step),
    .qshift       (qshift),
    .dec_valid    (dec_valid),
    .dec_sample   (dec_sample),
    .sample_seen  (sample_seen)
  );

  snapshot u_snapshot (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .tag_time        (tag_time),
    .fe_in_reset     (fe_in_reset),
    .arm             (arm),
    .dec_valid       (dec_valid),
    .dec_sample      (dec_sample),
    .sample_seen     (sample_seen),
    .pp_wr_en        (pp_wr_en),
    .pp_wr_half      (pp_wr_half),
    .pp_wr_addr      (pp_wr_addr),
    .pp_wr_data      (pp_wr_data),
    .chunk_start     (chunk_start),
    .chunk_half      (chunk_half),
    .chunk_tag       (chunk_tag),
    .chunk_snap      (chunk_snap),
    .chunk_abort     (chunk_abort),
    .chunk_done      (chunk_done),
    .chunk_done_half (chunk_done_half),
    .search_req      (search_req),
    .search_half     (search_half),
    .search_tag      (search_tag),
    .search_snap     (search_snap),
    .search_ack      (search_ack),
    .search_end      (search_end),
    .fe_lost_set     (fe_lost_set),
    .capturing       (capturing),
    .capture_half    (capture_half)
  );

  // code generation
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

  cipher u_cipher (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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

  code_builder u_code_builder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (chunk_start),
    .half          (chunk_half),
    .tag           (chunk_tag),
    .snap          (chunk_snap),
    .abort         (chunk_abort),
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
    .done          (chunk_done),
    .done_half     (chunk_done_half)
  );

  // keystream macros, cipher writes and builder reads
  logic [1:0]  ks_cipher_owns;
  logic [1:0]  ks_rd_en_macro;
  logic [7:0]  ks_addr [2];
  logic [31:0] ks_rdata [2];
  logic        ks_rd_buf_d1;
  logic        ks_rd_buf_d2;

  for (genvar g = 0; g < 2; g++) begin : gen_ks_port
    assign ks_cipher_owns[g] = ks_wr_en & (ks_wr_buf == 1'(g));
    assign ks_rd_en_macro[g] = ks_rd_en & (ks_rd_buf == 1'(g)) & ~ks_cipher_owns[g];
    assign ks_addr[g]        = ks_cipher_owns[g] ? ks_wr_addr : ks_rd_addr;
  end

  sram_256x32 u_ks0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (ks_cipher_owns[0]),
    .rd_en     (ks_rd_en_macro[0]),
    .addr      (ks_addr[0]),
    .wdata     (ks_wr_data),
    .rdata     (ks_rdata[0])
  );

  sram_256x32 u_ks1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (ks_cipher_owns[1]),
    .rd_en     (ks_rd_en_macro[1]),
    .addr      (ks_addr[1]),
    .wdata     (ks_wr_data),
    .rdata     (ks_rdata[1])
  );

  always_ff @(posedge clk) begin
    ks_rd_buf_d1 <= ks_rd_buf;
    ks_rd_buf_d2 <= ks_rd_buf_d1;
  end

  assign ks_rd_data = ks_rdata[ks_rd_buf_d2];

  // search control
  logic                spec_start;
  logic                spec_half;
  logic                spec_done;
  logic [3:0]          spec_exp;
  logic [LANES-1:0]    hyp_valid;
  logic [LANES-1:0]    hyp_ready;
  logic [3:0]          hyp_sat;
  logic                hyp_code;
  logic [5:0]          hyp_bin;
  logic                hyp_half;
  logic [LANES-1:0]    lres_valid;
  logic [LANES-1:0]    lres_ready;
  logic [LANES*64-1:0] lres_mag;
  logic [LANES*36-1:0] lres_lag;
  logic [LANES*25-1:0] lres_sum;
  logic [LANES*5-1:0]  lres_exp;
  logic [LANES*16-1:0] lres_cycles;
  logic                push_valid;
  logic                push_ready;
  logic [63:0]         push_data;


  // Satellites of each half, as the builder took them at the block's start,
  // so that a search never asks for chunk words that were not built
  logic [15:0] half_sat_enable [2];
  logic [15:0] search_sat_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sat_enable[0] <= 16'd0;
      half_sat_enable[1] <= 16'd0;
    end else if (chunk_start) begin
      half_sat_enable[chunk_half] <= sat_enable;
    end
  end

  assign search_sat_enable = half_sat_enable[search_half];

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .search_req       (search_req),
    .search_half      (search_half),
    .search_tag       (search_tag),
    .search_snap      (search_snap),
    .search_ack       (search_ack),
    .search_end       (search_end),
    .sat_enable       (search_sat_enable),
    .doppler_first    (doppler_first),
    .doppler_count_m1 (doppler_count_m1),
    .thr_pilot        (thr_pilot),
    .thr_data         (thr_data),
    .spec_start       (spec_start),
    .spec_half        (spec_half),
    .spec_done        (spec_done),
    .spec_exp         (spec_exp),
    .hyp_valid        (hyp_valid),
    .hyp_ready        (hyp_ready),
    .hyp_sat          (hyp_sat),
    .hyp_code         (hyp_code),
    .hyp_bin          (hyp_bin),
    .hyp_half         (hyp_half),
    .lres_valid       (lres_valid),
    .lres_ready       (lres_ready),
    .lres_mag         (lres_mag),
    .lres_lag         (lres_lag),
    .lres_sum         (lres_sum),
    .lres_exp         (lres_exp),
    .lres_cycles      (lres_cycles),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_data        (push_data),
    .searching        (searching),
    .snapshot_count   (snapshot_count),
    .hyp_cycles_max   (hyp_cycles_max),
    .hyp_count        (hyp_count)
  );

  result_port u_result_port (
    .clk        (clk),
    .srst_n     (rst_n),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (push_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // lane signals, lane n in bits [n*W +: W]
  logic [LANES-1:0]    lane_chunk_req;
  logic [LANES-1:0]    lane_chunk_gnt;
  logic [LANES*8-1:0]  lane_chunk_addr;
  logic [31:0]         chunk_rdata;
  logic [LANES-1:0]    lane_spec_rd_req;
  logic [LANES-1:0]    lane_spec_rd_gnt;
  logic [LANES-1:0]    lane_spec_rd_en;
  logic [LANES*9-1:0]  lane_spec_rd_addr;
  logic [LANES-1:0]    lane_spec_done;
  logic [LANES*4-1:0]  lane_spec_exp;
  logic [LANES-1:0]    lane_spec_wr_en;
  logic [LANES*9-1:0]  lane_spec_wr_addr;
  logic [LANES*32-1:0] lane_spec_wr_data0;
  logic [LANES*32-1:0] lane_spec_wr_data1;
  logic [LANES-1:0]    lane_pp_rd_en;
  logic [LANES*10-1:0] lane_pp_rd_addr0;
  logic [LANES*10-1:0] lane_pp_rd_addr1;
  logic [7:0]          pp_rd_data0;
  logic [7:0]          pp_rd_data1;
  logic [31:0]         spec_port0_data [2];
  logic [31:0]         spec_port1_data [2];

  assign spec_done = lane_spec_done[0];
  assign spec_exp  = lane_spec_exp[3:0];

  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    lane #(
      .ID (n)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .hyp_valid     (hyp_valid[n]),
      .hyp_ready     (hyp_ready[n]),
      .hyp_sat       (hyp_sat),
      .hyp_code      (hyp_code),
      .hyp_bin       (hyp_bin),
      .hyp_half      (hyp_half),
      .spec_start    ((n == 0) ? spec_start : 1'b0),
      .spec_half     ((n == 0) ? spec_half : 1'b0),
      .spec_done     (lane_spec_done[n]),
      .spec_exp      (lane_spec_exp[n*4 +: 4]),
      .spec_exp_in   (spec_exp),
      .res_valid     (lres_valid[n]),
      .res_ready     (lres_ready[n]),
      .res_mag       (lres_mag[n*64 +: 64]),
      .res_lag       (lres_lag[n*36 +: 36]),
      .res_sum       (lres_sum[n*25 +: 25]),
      .res_exp       (lres_exp[n*5 +: 5]),
      .res_cycles    (lres_cycles[n*16 +: 16]),
      .chunk_req     (lane_chunk_req[n]),
      .chunk_gnt     (lane_chunk_gnt[n]),
      .chunk_addr    (lane_chunk_addr[n*8 +: 8]),
      .chunk_rdata   (chunk_rdata),
      .spec_rd_req   (lane_spec_rd_req[n]),
      .spec_rd_gnt   (lane_spec_rd_gnt[n]),
      .spec_rd_en    (lane_spec_rd_en[n]),
      .spec_rd_addr  (lane_spec_rd_addr[n*9 +: 9]),
      .spec_rd_data0 ((n == 0) ? spec_port0_data[0] : spec_port1_data[0]),
      .spec_rd_data1 ((n == 0) ? spec_port0_data[1] : spec_port1_data[1]),
      .spec_wr_en    (lane_spec_wr_en[n]),
      .spec_wr_addr  (lane_spec_wr_addr[n*9 +: 9]),
      .spec_wr_data0 (lane_spec_wr_data0[n*32 +: 32]),
      .spec_wr_data1 (lane_spec_wr_data1[n*32 +: 32]),
      .pp_rd_en      (lane_pp_rd_en[n]),
      .pp_rd_addr0   (lane_pp_rd_addr0[n*10 +: 10]),
      .pp_rd_addr1   (lane_pp_rd_addr1[n*10 +: 10]),
      .pp_rd_data0   ((n == 0) ? pp_rd_data0 : 8'h00),
      .pp_rd_data1   ((n == 0) ? pp_rd_data1 : 8'h00)
    );
  end

  // ping-pong macros, capture writes and lane 0 reads the half it transforms
  logic       transform_half;
  logic [1:0] pp_capture_owns;
  logic [1:0] pp_rd_en_macro;
  logic [1:0] pp_rd1_en_macro;
  logic [9:0] pp_addr0 [2];
  logic [7:0] pp_rdata0 [2];
  logic [7:0] pp_rdata1 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_half <= 1'b0;
    end else if (spec_start) begin
      transform_half <= spec_half;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_pp_port
    assign pp_capture_owns[h] = pp_wr_en & (pp_wr_half == 1'(h));
    assign pp_rd_en_macro[h]  = lane_pp_rd_en[0] & (transform_half == 1'(h)) & ~pp_capture_owns[h];
    assign pp_rd1_en_macro[h] = lane_pp_rd_en[0] & (transform_half == 1'(h));
    assign pp_addr0[h]        = pp_capture_owns[h] ? pp_wr_addr : lane_pp_rd_addr0[9:0];
  end

  sram_1024x8 u_pp0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (pp_capture_owns[0]),
    .rd0_en    (pp_rd_en_macro[0]),
    .addr0     (pp_addr0[0]),
    .wdata0    (pp_wr_data),
    .rdata0    (pp_rdata0[0]),
    .rd1_en    (pp_rd1_en_macro[0]),
    .addr1     (lane_pp_rd_addr1[9:0]),
    .rdata1    (pp_rdata1[0])
  );

  sram_1024x8 u_pp1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (pp_capture_owns[1]),
    .rd0_en    (pp_rd_en_macro[1]),
    .addr0     (pp_addr0[1]),
    .wdata0    (pp_wr_data),
    .rdata0    (pp_rdata0[1]),
    .rd1_en    (pp_rd1_en_macro[1]),
    .addr1     (lane_pp_rd_addr1[9:0]),
    .rdata1    (pp_rdata1[1])
  );

  assign pp_rd_data0 = pp_rdata0[transform_half];
  assign pp_rd_data1 = pp_rdata1[transform_half];

  // Code chunk macros. The builder writes the chunk of the half being captured, and the
  // lanes read the chunk of the half their hypothesis came from, one word a cycle, with
  // the grant rotating between lanes. A lane is never granted a macro that the builder
  // writes in the same cycle.
  logic [LANES-1:0] lane_half;
  logic [LANES-1:0] chunk_eligible;
  logic             chunk_grant_any;
  logic [1:0]       chunk_grant_lane;
  logic [1:0]       chunk_last_lane;
  logic             chunk_grant_half;
  logic [7:0]       chunk_grant_addr;
  logic [1:0]       chunk_builder_owns;
  logic [1:0]       chunk_rd_en_macro;
  logic [7:0]       chunk_addr [2];
  logic [31:0]      chunk_rdata_macro [2];
  logic             chunk_rd_half_d1;
  logic             chunk_rd_half_d2;

  for (genvar n = 0; n < LANES; n++) begin : gen_lane_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_half[n] <= 1'b0;
      end else if (hyp_valid[n] && hyp_ready[n]) begin
        lane_half[n] <= hyp_half;
      end
    end

    assign chunk_eligible[n] = lane_chunk_req[n] & ~(chunk_wr_en & (chunk_wr_half == lane_half[n]));
  end

  // round robin, starting after the lane granted last
  always_comb begin
    chunk_grant_any  = 1'b0;
    chunk_grant_lane = 2'd0;
    for (int k = 1; k <= LANES; k++) begin
      if (!chunk_grant_any && chunk_eligible[(32'(chunk_last_lane) + k) % LANES]) begin
        chunk_grant_any  = 1'b1;
        chunk_grant_lane = 2'((32'(chunk_last_lane) + k) % LANES);
      end
    end
  end

  always_comb begin
    lane_chunk_gnt   = '0;
    chunk_grant_half = 1'b0;
    chunk_grant_addr = 8'h00;
    for (int n = 0; n < LANES; n++) begin
      if (chunk_grant_lane == 2'(n)) begin
        lane_chunk_gnt[n] = chunk_grant_any;
        chunk_grant_half  = lane_half[n];
        chunk_grant_addr  = lane_chunk_addr[n*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_last_lane <= 2'd0;
    end else if (chunk_grant_any) begin
      chunk_last_lane <= chunk_grant_lane;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_chunk_port
    assign chunk_builder_owns[h] = chunk_wr_en & (chunk_wr_half == 1'(h));
    assign chunk_rd_en_macro[h]  = chunk_grant_any & (chunk_grant_half == 1'(h));
    assign chunk_addr[h]         = chunk_builder_owns[h] ? chunk_wr_addr : chunk_grant_addr;
  end

  sram_256x32 u_chunk0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (chunk_builder_owns[0]),
    .rd_en     (chunk_rd_en_macro[0]),
    .addr      (chunk_addr[0]),
    .wdata     (chunk_wr_data),
    .rdata     (chunk_rdata_macro[0])
  );

  sram_256x32 u_chunk1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (chunk_builder_owns[1]),
    .rd_en     (chunk_rd_en_macro[1]),
    .addr      (chunk_addr[1]),
    .wdata     (chunk_wr_data),
    .rdata     (chunk_rdata_macro[1])
  );

  always_ff @(posedge clk) begin
    chunk_rd_half_d1 <= chunk_grant_half;
    chunk_rd_half_d2 <= chunk_rd_half_d1;
  end

  assign chunk_rdata = chunk_rdata_macro[chunk_rd_half_d2];

  // Spectrum macros. Lane 0 owns port 0 for its transform and its own stage 10 reads.
  // Port 1 goes to lane 1, or at LANES = 3 to lane 1 or 2 for whole stages: the owner
  // keeps it while its request stays high.
  logic       spec0_grant;
  logic       spec1_rd_en;
  logic [8:0] spec1_addr;
  logic [8:0] spec0_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec0_grant <= 1'b0;
    end else begin
      spec0_grant <= lane_spec_rd_req[0];
    end
  end

  assign spec0_addr = lane_spec_wr_en[0] ? lane_spec_wr_addr[8:0] : lane_spec_rd_addr[8:0];

  if (LANES == 1) begin : gen_spec_port1_idle
    assign spec1_rd_en      = 1'b0;
    assign spec1_addr       = 9'd0;
    assign lane_spec_rd_gnt = spec0_grant;
  end else begin : gen_spec_port1
    logic             spec1_owned;
    logic [1:0]       spec1_owner;
    logic [LANES-1:0] owner_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spec1_owned <= 1'b0;
        spec1_owner <= 2'd1;
      end else if (spec1_owned) begin
        if (!(|(lane_spec_rd_req & owner_select))) begin
          spec1_owned <= 1'b0;
        end
      end else if (lane_spec_rd_req[1]) begin
        spec1_owned <= 1'b1;
        spec1_owner <= 2'd1;
      end else if (lane_spec_rd_req[LANES-1]) begin
        spec1_owned <= 1'b1;
        spec1_owner <= 2'(LANES - 1);
      end
    end

    always_comb begin
      owner_select = '0;
      spec1_addr   = 9'd0;
      for (int n = 1; n < LANES; n++) begin
        if (spec1_owner == 2'(n)) begin
          owner_select[n] = 1'b1;
          spec1_addr      = lane_spec_rd_addr[n*9 +: 9];
        end
      end
    end

    assign spec1_rd_en      = spec1_owned & (|(lane_spec_rd_en & owner_select));
    assign lane_spec_rd_gnt = {owner_select[LANES-1:1] & {(LANES - 1){spec1_owned}}, spec0_grant};
  end

  sram_512x32 u_spec0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (lane_spec_wr_en[0]),
    .rd0_en    (lane_spec_rd_en[0]),
    .addr0     (spec0_addr),
    .wdata0    (lane_spec_wr_data0[31:0]),
    .rdata0    (spec_port0_data[0]),
    .rd1_en    (spec1_rd_en),
    .addr1     (spec1_addr),
    .rdata1    (spec_port1_data[0])
  );

  sram_512x32 u_spec1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (lane_spec_wr_en[0]),
    .rd0_en    (lane_spec_rd_en[0]),
    .addr0     (spec0_addr),
    .wdata0    (lane_spec_wr_data1[31:0]),
    .rdata0    (spec_port0_data[1]),
    .rd1_en    (spec1_rd_en),
    .addr1     (spec1_addr),
    .rdata1    (spec_port1_data[1])
  );

  // tracking feedthrough
  trk_feedthrough u_trk_feedthrough (
    .clk     (trk_root_clk),
    .trk_in  (trk_in),
    .trk_out (trk_out)
  );

endmodule
