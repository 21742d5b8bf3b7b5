// Register-port reset that reaches the core side in the access cycle of a read: the read must end
// without an acknowledge and leave reg_rdata with the data of the last completed read
`timescale 1ns / 1ps
module ace_reg_reset_tb;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CARRIER_STEP = 10'h004;
  localparam logic [31:0] STEP_VALUE       = 32'h5a5a_1234;
  localparam int ROUNDS = 12;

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
  logic         watch_ack = 1'b0;
  int           errors = 0;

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

  always @(posedge reg_clk) begin
    if (watch_ack && reg_ack !== 1'b0) begin
      fail("reg_ack high during the interrupted read");
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] last_read;

    #300;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #200;
    transfer(1'b1, ADDR_CARRIER_STEP, STEP_VALUE, value);

    for (int round = 0; round < ROUNDS; round++) begin
      // the phase of reg_clk against core_clk moves on by a few ns each round
      #(3.0 * round);
      transfer(1'b0, ADDR_ID, 32'd0, last_read);

      // The request reaches the core side at the second core_clk edge after the reg_clk edge
      // that takes it, and the reset at the second edge after its fall. A fall between the
      // first and second core_clk edges after that reg_clk edge therefore reaches the core
      // side in the read's access cycle.
      @(posedge reg_clk);
      #1;
      reg_we = 1'b0;
      reg_addr = ADDR_CARRIER_STEP;
      reg_req = 1'b1;
      watch_ack = 1'b1;
      @(posedge reg_clk);
      @(posedge core_clk);
      #(core_period / 2.0);
      reg_rst_n = 1'b0;
      #20;
      reg_req = 1'b0;
      #280;
      reg_rst_n = 1'b1;
      #300;
      watch_ack = 1'b0;
      if (reg_rdata !== last_read) begin
        fail($sformatf("round %0d: reg_rdata 0x%08h after the interrupted read, want the last read's 0x%08h",
                       round, reg_rdata, last_read));
      end

      // the reset leaves the registers alone
      transfer(1'b0, ADDR_CARRIER_STEP, 32'd0, value);
      if (value !== STEP_VALUE) begin
        fail($sformatf("round %0d: CARRIER_STEP 0x%08h after the reset, want 0x%08h", round, value, STEP_VALUE));
      end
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
    #100000;
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
