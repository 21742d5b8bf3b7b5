// Register-port reset in the first cycles of a transfer. The reset falls at a point stepped over
// the first 70 ns after reg_req rises; the host drops reg_req, as the interface asks, and sets
// reg_we, reg_addr and reg_wdata up for another transfer, either at the next reg_clk edge or at
// the fall itself, as a host whose port logic the same reset clears would. The engine may
// perform the interrupted transfer or none, but never the one that the host set up afterwards:
// no other register changes, and reg_rdata changes only to the data of an interrupted read.
`timescale 1ns / 1ps
module ace_reg_cmd_reset_tb;

  localparam logic [9:0]  ADDR_ID           = 10'h000;
  localparam logic [9:0]  ADDR_SAT_ENABLE   = 10'h003;
  localparam logic [9:0]  ADDR_CARRIER_STEP = 10'h004;
  localparam logic [9:0]  ADDR_DOPPLER      = 10'h005;
  localparam logic [9:0]  ADDR_THRESHOLD    = 10'h006;
  localparam logic [31:0] SAT_VALUE         = 32'h0000_00f0;
  localparam logic [31:0] SAT_OTHER         = 32'h0000_5a5a;
  localparam logic [31:0] STEP_VALUE        = 32'h1234_5678;
  localparam logic [31:0] DOPPLER_VALUE     = 32'h0000_0a05;
  localparam logic [31:0] DOPPLER_NEW       = 32'h0000_0b17;
  localparam logic [31:0] THRESHOLD_VALUE   = 32'h0000_2b3c;
  // reset falls from 0 to 70 ns after reg_req rises, in steps of 1.25 ns
  localparam int          STEPS             = 57;
  localparam real         STEP_NS           = 1.25;

  real          core_period = 9.775;
  logic         core_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         trk_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [47:0]  tag_time = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [143:0] trk_out;
  logic [7:0]   scan_out;
  int           errors = 0;
  int           failed_rounds = 0;
  int           performed = 0;

  // reg_rdata may hold only these values while a round's reset is under way
  logic         watch = 1'b0;
  logic [31:0]  allowed_a = '0;
  logic [31:0]  allowed_b = '0;
  int           round_id = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // clocks
  always #(core_period / 2.0) core_clk = ~core_clk;
  always #12.219 fe_clk = ~fe_clk;
  always #10 reg_clk = ~reg_clk;
  always #6.1095 trk_clk = ~trk_clk;
  always #20 scan_clk = ~scan_clk;

  always @(posedge core_clk) begin
    tag_time <= tag_time + 48'd1;
  end

  ace dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fe_clk     (fe_clk),
    .fe_data    (4'd0),
    .fe_rst_n   (fe_rst_n),
    .tag_time   (tag_time),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .trk_clk    (trk_clk),
    .trk_in     ('0),
    .trk_out    (trk_out),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // four-phase register transfer; the host changes its outputs 1 ns after a reg_clk edge
  task automatic transfer(input logic write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] value);
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    value = reg_rdata;
    #1;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL %s", message);
    end
  endtask

  task automatic expect_register(input int round, input logic [9:0] address, input logic [31:0] want);
    logic [31:0] value;
    transfer(1'b0, address, 32'd0, value);
    if (value !== want) begin
      fail($sformatf("round %0d: register 0x%03h reads 0x%08h after the reset, want 0x%08h",
                     round, address, value, want));
      // write it back, so that the next round starts from the same registers
      transfer(1'b1, address, want, value);
    end
  endtask

  // one miss a round
  logic         watch_failed = 1'b0;

  always @(posedge reg_clk) begin
    if (watch && !watch_failed && reg_rdata !== allowed_a && reg_rdata !== allowed_b) begin
      watch_failed = 1'b1;
      fail($sformatf("round %0d: reg_rdata 0x%08h during the reset, want 0x%08h or 0x%08h",
                     round_id, reg_rdata, allowed_a, allowed_b));
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] last_read;
    logic        first_write;
    logic        then_write;
    logic        at_fall;
    real         fall_ns;
    int          errors_before;

    #300;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #200;
    transfer(1'b1, ADDR_SAT_ENABLE, SAT_VALUE, value);
    transfer(1'b1, ADDR_CARRIER_STEP, STEP_VALUE, value);
    transfer(1'b1, ADDR_DOPPLER, DOPPLER_VALUE, value);
    transfer(1'b1, ADDR_THRESHOLD, THRESHOLD_VALUE, value);

    for (int round = 0; round < 8 * STEPS; round++) begin
      // rounds 0 to 56: a write of DOPPLER, then a write of SAT_ENABLE set up; 57 to 113: the same
      // write, then a read of THRESHOLD set up; 114 to 170: a read of DOPPLER, then the write;
      // 171 to 227: the read, then the read of THRESHOLD. The host changes its outputs at the next
      // reg_clk edge in rounds 0 to 227, and at the fall in rounds 228 to 455.
      first_write = ((round / STEPS) % 4) < 2;
      then_write = ((round / STEPS) % 2) == 0;
      at_fall = round >= 4 * STEPS;
      fall_ns = STEP_NS * (round % STEPS);
      round_id = round;
      watch_failed = 1'b0;
      errors_before = errors;

      // the last completed read leaves ID's word in reg_rdata
      transfer(1'b0, ADDR_ID, 32'd0, last_read);
      allowed_a = last_read;
      allowed_b = first_write ? last_read : DOPPLER_VALUE;

      @(posedge reg_clk);
      #1;
      reg_we = first_write;
      reg_addr = ADDR_DOPPLER;
      reg_wdata = DOPPLER_NEW;
      reg_req = 1'b1;
      watch = 1'b1;
      #(fall_ns);
      reg_rst_n = 1'b0;
      // at the fall or at the first reg_clk edge of the reset: drop reg_req and set up another transfer
      if (!at_fall) begin
        @(posedge reg_clk);
        #1;
      end
      reg_req = 1'b0;
      reg_we = then_write;
      reg_addr = then_write ? ADDR_SAT_ENABLE : ADDR_THRESHOLD;
      reg_wdata = SAT_OTHER;
      #249;
      reg_rst_n = 1'b1;
      #200;
      watch = 1'b0;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;

      // the interrupted write may have been performed; no other register may change
      transfer(1'b0, ADDR_DOPPLER, 32'd0, value);
      if (value === DOPPLER_NEW) begin
        performed++;
        if (!first_write) begin
          fail($sformatf("round %0d: DOPPLER took 0x%08h, which only a write that the host never requested carries",
                         round, value));
        end
        transfer(1'b1, ADDR_DOPPLER, DOPPLER_VALUE, value);
      end else if (value !== DOPPLER_VALUE) begin
        fail($sformatf("round %0d: DOPPLER reads 0x%08h after the reset, want 0x%08h or 0x%08h",
                       round, value, DOPPLER_VALUE, DOPPLER_NEW));
      end
      expect_register(round, ADDR_SAT_ENABLE, SAT_VALUE);
      expect_register(round, ADDR_CARRIER_STEP, STEP_VALUE);
      expect_register(round, ADDR_THRESHOLD, THRESHOLD_VALUE);
      if (errors != errors_before) begin
        failed_rounds++;
      end
    end

    $display("ace_reg_cmd_reset_tb: %0d rounds, %0d failed, the interrupted write performed in %0d",
             8 * STEPS, failed_rounds, performed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
