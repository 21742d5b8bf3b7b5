// One block of a weak satellite whose code starts at lag 0, searched in bins -2 to 0, so that lane 1
// runs bin -1 and lane 2 the signal's bin: the result words must equal the model's bit for bit
`timescale 1ns / 1ps
module ace_lag_zero_tb;

  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_SNAPSHOT   = 10'h00C;
  localparam logic [9:0] ADDR_TAG_LO     = 10'h00E;
  localparam logic [9:0] ADDR_TAG_HI     = 10'h00F;

  localparam real FE_FIRST_RISE = 5.0;
  localparam real FE_PERIOD     = 24.438;
  localparam real REG_PERIOD    = 20.0;
  localparam real TRK_PERIOD    = 12.219;
  localparam int  FE_DEPTH      = 8192;

  // case from gen_lag_zero.py
  localparam logic [47:0] TAG0 = 48'h00000fa00c80;
  localparam logic [47:0] BLOCK_TAG = 48'h00000fa00e32;
  localparam int WRITES = 10;
  localparam logic [9:0] WRITE_ADDR [WRITES] = '{10'h001, 10'h003, 10'h005, 10'h008, 10'h009, 10'h00a, 10'h00b, 10'h007, 10'h023, 10'h001};
  localparam logic [31:0] WRITE_DATA [WRITES] = '{32'h00000400, 32'h00000008, 32'h0000023e, 32'h2b7e1516, 32'h28aed2a6, 32'habf71588, 32'h09cf4f3c, 32'h00000003, 32'h004603e8, 32'h00000401};
  localparam int HITS = 2;
  localparam logic [63:0] HIT_WORD [HITS] = '{64'h0300000172947294, 64'h03fc02006b776b5d};
  // end of case

  real          core_period = 9.775;
  logic         core_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         trk_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   fe_data = '0;
  logic [47:0]  tag_time;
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
  logic [7:0]   fe_memory [FE_DEPTH];
  logic [63:0]  words [$];
  int           errors = 0;

  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // clocks from absolute edge times, so that the tag keeps to the time of the pins
  initial begin
    longint edges;
    void'($value$plusargs("period_ns=%f", core_period));
    edges = 0;
    forever begin
      wait_until(edges * core_period);
      core_clk = 1'b1;
      edges++;
      wait_until((edges - 0.5) * core_period);
      core_clk = 1'b0;
    end
  end

  initial begin
    longint edges;
    edges = 0;
    forever begin
      wait_until(3.3 + edges * REG_PERIOD);
      reg_clk = 1'b1;
      wait_until(3.3 + (edges + 0.5) * REG_PERIOD);
      reg_clk = 1'b0;
      edges++;
    end
  end

  initial begin
    longint edges;
    edges = 0;
    forever begin
      wait_until(1.77 + edges * TRK_PERIOD);
      trk_clk = 1'b1;
      wait_until(1.77 + (edges + 0.5) * TRK_PERIOD);
      trk_clk = 1'b0;
      edges++;
    end
  end

  // receiver time base
  logic [29:0] tag_ms = TAG0[47:18];
  logic [12:0] tag_chip = TAG0[17:5];
  logic [4:0]  tag_tick = TAG0[4:0];

  initial begin
    tag_time = TAG0;
  end

  always @(posedge core_clk) begin
    if (tag_tick == 5'd19) begin
      tag_tick = 5'd0;
      if (tag_chip == 13'd5114) begin
        tag_chip = 13'd0;
        tag_ms = tag_ms + 30'd1;
      end else begin
        tag_chip = tag_chip + 13'd1;
      end
    end else begin
      tag_tick = tag_tick + 5'd1;
    end
    tag_time <= {tag_ms, tag_chip, tag_tick};
  end

  // front end: I around the rising edge of fe cycle k, Q around the falling edge
  initial begin
    for (int k = 0; k < FE_DEPTH; k++) begin
      fe_memory[k] = 8'd0;
    end
    $readmemh("tests/cases/lag_zero/fe.hex", fe_memory);
  end

  initial begin
    real         rise;
    logic [7:0]  sample;
    longint      cycle;
    cycle = 0;
    forever begin
      rise = FE_FIRST_RISE + FE_PERIOD * cycle;
      wait_until(rise - FE_PERIOD / 4.0);
      sample = (cycle < FE_DEPTH) ? fe_memory[cycle] : 8'd0;
      fe_data = sample[7:4];
      wait_until(rise);
      fe_clk = 1'b1;
      wait_until(rise + FE_PERIOD / 4.0);
      fe_data = sample[3:0];
      wait_until(rise + FE_PERIOD / 2.0);
      fe_clk = 1'b0;
      cycle++;
    end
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

  // result words
  always @(posedge core_clk) begin
    if (core_rst_n && res_valid === 1'b1) begin
      words.push_back(res_data);
    end
  end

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
    logic [31:0] tag_low;
    logic [31:0] tag_high;
    logic [47:0] tag;
    bit          found;

    #300;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int n = 0; n < WRITES; n++) begin
      transfer(1'b1, WRITE_ADDR[n], WRITE_DATA[n], value);
    end

    // the search of snapshot 0 and its tag
    do begin
      transfer(1'b0, ADDR_STATUS, 32'd0, value);
    end while (value[9] !== 1'b1);
    transfer(1'b0, ADDR_TAG_LO, 32'd0, tag_low);
    transfer(1'b0, ADDR_TAG_HI, 32'd0, tag_high);
    tag = {tag_high[15:0], tag_low};
    $display("snapshot %0d searching, tag %012h", tag_high[31:16], tag);
    if (tag !== BLOCK_TAG || tag_high[31:16] !== 16'd0) begin
      fail($sformatf("snapshot %0d tag %012h, want snapshot 0 with tag %012h", tag_high[31:16], tag, BLOCK_TAG));
    end

    do begin
      #5000;
      transfer(1'b0, ADDR_SNAPSHOT, 32'd0, value);
    end while (value[15:0] == 16'd0);
    transfer(1'b1, ADDR_CTRL, 32'd0, value);

    // the words as a set
    foreach (words[n]) begin
      $display("word %016h", words[n]);
    end
    if (words.size() != HITS) begin
      fail($sformatf("%0d result words, want %0d", words.size(), HITS));
    end
    for (int h = 0; h < HITS; h++) begin
      found = 1'b0;
      foreach (words[n]) begin
        found |= (words[n] === HIT_WORD[h]);
      end
      if (!found) begin
        fail($sformatf("no result word %016h", HIT_WORD[h]));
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
    #1000000;
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
