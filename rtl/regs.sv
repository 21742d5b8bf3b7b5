// Register file, register port crossing and key store.
// Host transfers arrive through the handshake as one access cycle on core_clk, in which
// writes update their register through its clock gate and reads are sampled from the map.
// Control registers are cleared by the core reset only, never by the register-port reset.
module regs #(
  parameter int LANES = 2
) (
  input  logic         reg_clk,
  input  logic         reg_side_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_in_reset,
  input  logic         scan_en,
  output logic         run,
  output logic [3:0]   qshift,
  output logic [15:0]  sat_enable,
  output logic [31:0]  carrier_step,
  output logic [5:0]   doppler_first,
  output logic [4:0]   doppler_count_m1,
  output logic [7:0]   thr_pilot,
  output logic [7:0]   thr_data,
  input  logic [3:0]   key_sat,
  output logic [127:0] key,
  input  logic [3:0]   delay_sat,
  output logic [6:0]   delay_ms,
  output logic [12:0]  delay_chip,
  input  logic         key_used,
  input  logic [3:0]   key_used_sat,
  input  logic [15:0]  key_used_snap,
  input  logic         fe_lost_set,
  input  logic         capturing,
  input  logic         searching,
  input  logic         search_half,
  input  logic         capture_half,
  input  logic [15:0]  snapshot_count,
  input  logic [15:0]  hyp_cycles_max,
  input  logic [15:0]  hyp_count,
  input  logic [47:0]  search_tag,
  input  logic [15:0]  search_snap
);

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_SAT_ENABLE   = 10'h003;
  localparam logic [9:0] ADDR_CARRIER_STEP = 10'h004;
  localparam logic [9:0] ADDR_DOPPLER      = 10'h005;
  localparam logic [9:0] ADDR_THRESHOLD    = 10'h006;
  localparam logic [9:0] ADDR_KEY_COMMIT   = 10'h007;
  localparam logic [9:0] ADDR_SNAPSHOT     = 10'h00C;
  localparam logic [9:0] ADDR_HYP_CYCLES   = 10'h00D;
  localparam logic [9:0] ADDR_TAG_LO       = 10'h00E;
  localparam logic [9:0] ADDR_TAG_HI       = 10'h00F;
  localparam logic [5:0] PAGE_KEY_STATUS   = 6'h01;
  localparam logic [5:0] PAGE_DELAY        = 6'h02;

  logic        access;
  logic        cmd_we;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic [31:0] read_value;
  logic        in_reset;
  logic        write;
  logic        write_ctrl;
  logic        write_status;
  logic        write_sat_enable;
  logic        write_carrier_step;
  logic        write_doppler;
  logic        write_threshold;
  logic        commit_request;
  logic [3:0]  stage_write;
  logic [15:0] write_delay;
  logic        ctrl_clk;
  logic        sat_enable_clk;
  logic        carrier_step_clk;
  logic        doppler_clk;
  logic        threshold_clk;
  logic [15:0] delay_clk;
  logic [6:0]  delay_ms_reg [16];
  logic [12:0] delay_chip_reg [16];
  logic        fe_lost;
  logic        key_error;
  logic        key_error_set;
  logic [31:0] key_status;
  logic [31:0] status_word;
  logic [31:0] delay_word;

  regs_handshake u_handshake (
    .reg_clk         (reg_clk),
    .reg_side_rst_n  (reg_side_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_in_reset    (reg_in_reset),
    .scan_en         (scan_en),
    .access          (access),
    .cmd_we          (cmd_we),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .read_value      (read_value)
  );

  // Register gates stay open while rst_n is low, so the clear is also taken on a clock
  // edge. A simulation whose reset is low from time zero has no falling edge to clear them.
  assign in_reset = ~rst_n;

  // write decode
  assign write              = access & cmd_we;
  assign write_ctrl         = write & (cmd_addr == ADDR_CTRL);
  assign write_status       = write & (cmd_addr == ADDR_STATUS);
  assign write_sat_enable   = write & (cmd_addr == ADDR_SAT_ENABLE);
  assign write_carrier_step = write & (cmd_addr == ADDR_CARRIER_STEP);
  assign write_doppler      = write & (cmd_addr == ADDR_DOPPLER);
  assign write_threshold    = write & (cmd_addr == ADDR_THRESHOLD);
  assign commit_request     = write & (cmd_addr == ADDR_KEY_COMMIT);

  for (genvar w = 0; w < 4; w++) begin : gen_stage_write
    assign stage_write[w] = write & (cmd_addr == 10'h008 + 10'(w));
  end

  for (genvar s = 0; s < 16; s++) begin : gen_delay_write
    assign write_delay[s] = write & (cmd_addr[9:4] == PAGE_DELAY) & (cmd_addr[3:0] == 4'(s));
  end

  // CTRL
  clock_gate u_gate_ctrl (
    .clk     (clk),
    .en      (write_ctrl | in_reset),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      run    <= 1'b0;
      qshift <= 4'd6;
    end else begin
      run    <= cmd_wdata[0];
      qshift <= cmd_wdata[11:8];
    end
  end

  // SAT_ENABLE
  clock_gate u_gate_sat_enable (
    .clk     (clk),
    .en      (write_sat_enable | in_reset),
    .scan_en (scan_en),
    .gclk    (sat_enable_clk)
  );

  always_ff @(posedge sat_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_enable <= 16'h0000;
    end else begin
      sat_enable <= cmd_wdata[15:0];
    end
  end

  // CARRIER_STEP
  clock_gate u_gate_carrier_step (
    .clk     (clk),
    .en      (write_carrier_step | in_reset),
    .scan_en (scan_en),
    .gclk    (carrier_step_clk)
  );

  always_ff @(posedge carrier_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_step <= 32'd0;
    end else begin
      carrier_step <= cmd_wdata;
    end
  end

  // DOPPLER
  clock_gate u_gate_doppler (
    .clk     (clk),
    .en      (write_doppler | in_reset),
    .scan_en (scan_en),
    .gclk    (doppler_clk)
  );

  always_ff @(posedge doppler_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_first    <= 6'd0;
      doppler_count_m1 <= 5'd0;
    end else begin
      doppler_first    <= cmd_wdata[5:0];
      doppler_count_m1 <= cmd_wdata[12:8];
    end
  end

  // THRESHOLD
  clock_gate u_gate_threshold (
    .clk     (clk),
    .en      (write_threshold | in_reset),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_pilot <= 8'h44;
      thr_data  <= 8'h40;
    end else begin
      thr_pilot <= cmd_wdata[7:0];
      thr_data  <= cmd_wdata[15:8];
    end
  end

  // DELAY0 to DELAY15
  for (genvar s = 0; s < 16; s++) begin : gen_delay
    clock_gate u_gate (
      .clk     (clk),
      .en      (write_delay[s] | in_reset),
      .scan_en (scan_en),
      .gclk    (delay_clk[s])
    );

    logic [6:0]  ms;
    logic [12:0] chip;

    always_ff @(posedge delay_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        ms   <= 7'd0;
        chip <= 13'd0;
      end else begin
        ms   <= cmd_wdata[22:16];
        chip <= cmd_wdata[12:0];
      end
    end

    assign delay_ms_reg[s]   = ms;
    assign delay_chip_reg[s] = chip;
  end

  assign delay_ms   = delay_ms_reg[delay_sat];
  assign delay_chip = delay_chip_reg[delay_sat];

  // STATUS sticky bits, an event beats a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_lost   <= 1'b0;
      key_error <= 1'b0;
    end else begin
      fe_lost   <= (fe_lost & ~(write_status & cmd_wdata[0])) | fe_lost_set;
      key_error <= (key_error & ~(write_status & cmd_wdata[1])) | key_error_set;
    end
  end

  // keys
  regs_key_store u_key_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stage_write    (stage_write),
    .wdata          (cmd_wdata),
    .commit_request (commit_request),
    .commit_sat     (cmd_wdata[3:0]),
    .key_error_set  (key_error_set),
    .key_sat        (key_sat),
    .key            (key),
    .key_used       (key_used),
    .key_used_sat   (key_used_sat),
    .key_used_snap  (key_used_snap),
    .status_sat     (cmd_addr[3:0]),
    .key_status     (key_status)
  );

  // read map
  assign status_word = {18'd0, capture_half, search_half, 2'd0, searching, capturing, 6'd0, key_error, fe_lost};
  assign delay_word  = {9'd0, delay_ms_reg[cmd_addr[3:0]], 3'd0, delay_chip_reg[cmd_addr[3:0]]};

  always_comb begin
    read_value = 32'd0;
    if (cmd_addr[9:4] == PAGE_KEY_STATUS) begin
      read_value = key_status;
    end else if (cmd_addr[9:4] == PAGE_DELAY) begin
      read_value = delay_word;
    end else begin
      case (cmd_addr)
        ADDR_ID:           read_value = {24'hACE601, 8'(LANES)};
        ADDR_CTRL:         read_value = {20'd0, qshift, 7'd0, run};
        ADDR_STATUS:       read_value = status_word;
        ADDR_SAT_ENABLE:   read_value = {16'd0, sat_enable};
        ADDR_CARRIER_STEP: read_value = carrier_step;
        ADDR_DOPPLER:      read_value = {19'd0, doppler_count_m1, 2'd0, doppler_first};
        ADDR_THRESHOLD:    read_value = {16'd0, thr_data, thr_pilot};
        ADDR_SNAPSHOT:     read_value = {16'd0, snapshot_count};
        ADDR_HYP_CYCLES:   read_value = {hyp_count, hyp_cycles_max};
        ADDR_TAG_LO:       read_value = search_tag[31:0];
        ADDR_TAG_HI:       read_value = {search_snap, search_tag[47:32]};
        default:           read_value = 32'd0;
      endcase
    end
  end

endmodule
