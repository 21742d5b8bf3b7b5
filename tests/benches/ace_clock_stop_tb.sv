// Core reset while fe_clk is stopped: the fe_clk side of the sample FIFO must be cleared at
// once, so that after fe_clk restarts the first block starts with the first new sample
`timescale 1ns / 1ps
module ace_clock_stop_tb;

  localparam logic [9:0] ADDR_CTRL   = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_TAG_LO = 10'h00E;

  // The fe_clk side leaves reset at the second edge after the restart and the sample register's
  // synchronizer passes fe_rst_n at the fourth, so the first new sample is written at the fifth
  // edge (12.5 ticks) and the tag needs three more input samples (7.5 ticks) at the least.
  localparam int TAG_TICKS_LEAST = 20;

  real          core_period = 9.775;
  logic         core_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         trk_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         fe_running = 1'b1;
  logic         core_rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   fe_data = '0;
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

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // clocks, fe_clk stopped low on request
  always #(core_period / 2.0) core_clk = ~core_clk;
  always #10 reg_clk = ~reg_clk;
  always #6.1095 trk_clk = ~trk_clk;
  always #20 scan_clk = ~scan_clk;

  initial begin
    forever begin
      #12.219;
      fe_clk = fe_running ? ~fe_clk : 1'b0;
    end
  end

  always @(posedge core_clk) begin
    tag_time <= tag_time + 48'd1;
  end

  always @(posedge fe_clk) begin
    #3;
    fe_data = 4'($urandom);
  end

  always @(negedge fe_clk) begin
    #3;
    fe_data = 4'($urandom);
  end

  ace dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fe_clk     (fe_clk),
    .fe_data    (fe_data),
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

  // four-phase register transfer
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
    $display("FAIL %s", message);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] restart_tag;
    int          ticks;

    // all resets, then about 90 samples so that the FIFO's pointers are well away from 0
    #300;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (90) @(posedge fe_clk);

    // fe_clk stops, and the core reset comes and goes while it is stopped
    fe_running = 1'b0;
    #100;
    core_rst_n = 1'b0;
    #300;
    core_rst_n = 1'b1;
    #500;
    transfer(1'b1, ADDR_CTRL, 32'h0000_0601, value);
    #2000;
    transfer(1'b0, ADDR_STATUS, 32'd0, value);
    if (value[0] !== 1'b0 || value[8] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h with fe_clk stopped after a core reset: want capture armed, fe_lost clear", value));
    end

    // fe_clk restarts, and the block's tag must follow the first new samples
    @(posedge core_clk);
    restart_tag = tag_time[31:0];
    fe_running = 1'b1;
    #30000;
    transfer(1'b0, ADDR_TAG_LO, 32'd0, value);
    ticks = int'(value - restart_tag);
    $display("first block's tag %0d ticks after fe_clk restarted", ticks);
    if (ticks < TAG_TICKS_LEAST || ticks > 200) begin
      fail($sformatf("tag %0d ticks after the restart, want %0d to 200", ticks, TAG_TICKS_LEAST));
    end
    transfer(1'b0, ADDR_STATUS, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h: fe_lost after fe_clk restarted", value));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
