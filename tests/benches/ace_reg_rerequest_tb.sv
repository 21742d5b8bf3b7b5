// A new request raised within one or two reg_clk edges of the last one's fall, around a reset.
// Case a: the host sees reg_ack high at a reg_clk edge and drops reg_req; a core reset falls
// before the next edge, at which the host sees reg_ack low and, as step 4 of the interface's
// Register port allows, raises reg_req with a write of SAT_ENABLE or a read of THRESHOLD. The
// transfer is performed and acknowledged after the reset: every register must then hold its reset
// value but SAT_ENABLE, and the read must return THRESHOLD's reset value.
// Case b: a register-port reset falls while the host requests a write or a read of DOPPLER; the
// host holds reg_req and drops it one or two reg_clk edges before the rise, then requests a write
// of SAT_ENABLE or a read of THRESHOLD in the first reg_clk cycle after the rise. Only SAT_ENABLE
// may change, and DOPPLER may take the interrupted write; the read must return THRESHOLD.
// After each round the bench reads every address of the first three pages (0x000 to 0x02F), which
// cover every readable register, and compares each word with the one that it expects.
`timescale 1ns / 1ps
module ace_reg_rerequest_tb;

  localparam logic [9:0]  ADDR_ID           = 10'h000;
  localparam logic [9:0]  ADDR_SAT_ENABLE   = 10'h003;
  localparam logic [9:0]  ADDR_DOPPLER      = 10'h005;
  localparam logic [9:0]  ADDR_THRESHOLD    = 10'h006;
  localparam int          WORDS             = 48;
  localparam logic [31:0] SAT_NEW           = 32'h0000_5a00;
  localparam logic [31:0] SAT_VALUE         = 32'h0000_00f0;
  localparam logic [31:0] DOPPLER_A         = 32'h0000_1600;
  localparam logic [31:0] DOPPLER_VALUE     = 32'h0000_0a05;
  localparam logic [31:0] DOPPLER_NEW       = 32'h0000_0c33;
  localparam logic [31:0] THRESHOLD_VALUE   = 32'h0000_1234;
  // case a: the core reset falls 1.5 to 19.5 ns after the edge at which the host sees reg_ack high
  localparam int          A_STEPS           = 10;
  // case b: the register-port reset falls 0 to 35 ns after reg_req rises
  localparam int          B_STEPS           = 8;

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
  int           failed_a = 0;
  int           failed_b = 0;
  int           performed = 0;

  logic [31:0]  reset_words [WORDS];
  logic [31:0]  want_words [WORDS];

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

  // The engine at its default LANES; a run at another count defines ACE_LANES (sign-off's mutants
  // check builds the bench against a form of the engine that has no LANES parameter).
`ifdef ACE_LANES
  ace #(
    .LANES (`ACE_LANES)
  ) dut (
`else
  ace dut (
`endif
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

  task automatic fail(input string message);
    errors++;
    if (errors <= 200) begin
      $display("FAIL %s", message);
    end
  endtask

  // the host's side of steps 2 to 4 once reg_req is high: wait for reg_ack, take reg_rdata at
  // the first edge that sees it high, drop reg_req and wait until reg_ack is low at an edge
  task automatic finish_transfer(output logic [31:0] value);
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    value = reg_rdata;
    #1;
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // a whole four-phase transfer; the host changes its outputs 1 ns after a reg_clk edge
  task automatic transfer(input logic write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] value);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    finish_transfer(value);
  endtask

  // reads every word and compares it with want_words; DOPPLER may also hold doppler_alt
  task automatic check_words(input string name, input int round, input logic [31:0] doppler_alt);
    logic [31:0] value;
    for (int w = 0; w < WORDS; w++) begin
      transfer(1'b0, 10'(w), 32'd0, value);
      if (w == ADDR_DOPPLER && value === doppler_alt && value !== want_words[w]) begin
        performed++;
      end else if (value !== want_words[w]) begin
        fail($sformatf("case %s round %0d: address 0x%03h reads 0x%08h, want 0x%08h", name, round,
                       w, value, want_words[w]));
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        then_write;
    logic        cut_write;
    int          drop_edges;
    int          errors_before;
    real         fall_ns;
    int          reset_ns;

    #300;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #200;
    @(posedge reg_clk);
    // the reset value of every word
    for (int w = 0; w < WORDS; w++) begin
      transfer(1'b0, 10'(w), 32'd0, reset_words[w]);
    end
    if (reset_words[ADDR_THRESHOLD] === THRESHOLD_VALUE || reset_words[ADDR_SAT_ENABLE] === SAT_NEW) begin
      fail("the bench's register values equal reset values, so a case could not tell them apart");
    end

    // case a: rounds 0 to 9 request a write of SAT_ENABLE, rounds 10 to 19 a read of THRESHOLD
    for (int round = 0; round < 2 * A_STEPS; round++) begin
      then_write = round < A_STEPS;
      fall_ns = 1.5 + 2.0 * (round % A_STEPS);
      reset_ns = 200 + 25 * (round % 5);
      errors_before = errors;

      transfer(1'b1, ADDR_THRESHOLD, THRESHOLD_VALUE, value);
      // reg_rdata holds the ID word, which differs from every value that a round reads
      transfer(1'b0, ADDR_ID, 32'd0, value);
      // the write of DOPPLER, up to the edge at which the host sees reg_ack high
      #1;
      reg_we = 1'b1;
      reg_addr = ADDR_DOPPLER;
      reg_wdata = DOPPLER_A;
      reg_req = 1'b1;
      do @(posedge reg_clk); while (reg_ack !== 1'b1);
      fork
        begin
          #1;
          reg_req = 1'b0;
        end
        begin
          #(fall_ns);
          core_rst_n = 1'b0;
          #(reset_ns);
          core_rst_n = 1'b1;
        end
        begin
          // the next edge: reg_ack is low, and the host raises reg_req with the next transfer
          @(posedge reg_clk);
          if (reg_ack !== 1'b0) begin
            fail($sformatf("case a round %0d: reg_ack high at the edge after the core reset fell", round));
          end
          #1;
          reg_we = then_write;
          reg_addr = then_write ? ADDR_SAT_ENABLE : ADDR_THRESHOLD;
          reg_wdata = then_write ? SAT_NEW : 32'd0;
          reg_req = 1'b1;
        end
      join
      finish_transfer(value);
      if (!then_write && value !== reset_words[ADDR_THRESHOLD]) begin
        fail($sformatf("case a round %0d: the read of THRESHOLD returns 0x%08h, want 0x%08h",
                       round, value, reset_words[ADDR_THRESHOLD]));
      end
      for (int w = 0; w < WORDS; w++) begin
        want_words[w] = reset_words[w];
      end
      if (then_write) begin
        want_words[ADDR_SAT_ENABLE] = SAT_NEW;
      end
      check_words("a", round, want_words[ADDR_DOPPLER]);
      if (errors != errors_before) begin
        failed_a++;
      end
    end

    // case b: the registers of the round
    transfer(1'b1, ADDR_THRESHOLD, THRESHOLD_VALUE, value);
    transfer(1'b1, ADDR_SAT_ENABLE, SAT_VALUE, value);
    transfer(1'b1, ADDR_DOPPLER, DOPPLER_VALUE, value);
    for (int w = 0; w < WORDS; w++) begin
      transfer(1'b0, 10'(w), 32'd0, want_words[w]);
    end

    // rounds: the fall in B_STEPS steps, within each drop_edges 1 and 2, then the next transfer a
    // write or a read, then the interrupted transfer a write or a read of DOPPLER
    for (int round = 0; round < 8 * B_STEPS; round++) begin
      fall_ns = 5.0 * (round / 8);
      drop_edges = 1 + (round % 2);
      then_write = ((round / 2) % 2) == 0;
      cut_write = ((round / 4) % 2) == 0;
      errors_before = errors;

      transfer(1'b0, ADDR_ID, 32'd0, value);
      #1;
      reg_we = cut_write;
      reg_addr = ADDR_DOPPLER;
      reg_wdata = cut_write ? DOPPLER_NEW : 32'd0;
      reg_req = 1'b1;
      #(fall_ns);
      reg_rst_n = 1'b0;
      // the reset lasts until 2.2 ns after the twelfth reg_clk edge after its fall; the host holds
      // reg_req until drop_edges edges before the first edge after the rise
      for (int edge_count = 1; edge_count <= 12; edge_count++) begin
        @(posedge reg_clk);
        if (edge_count == 13 - drop_edges) begin
          fork
            begin
              #1;
              reg_req = 1'b0;
              reg_we = 1'b0;
              reg_addr = '0;
              reg_wdata = '0;
            end
          join_none
        end
      end
      #2.2;
      reg_rst_n = 1'b1;
      // the first reg_clk edge after the rise: the host requests the next transfer
      @(posedge reg_clk);
      transfer(then_write, then_write ? ADDR_SAT_ENABLE : ADDR_THRESHOLD,
               then_write ? SAT_NEW : 32'd0, value);
      if (!then_write && value !== want_words[ADDR_THRESHOLD]) begin
        fail($sformatf("case b round %0d: the read of THRESHOLD returns 0x%08h, want 0x%08h",
                       round, value, want_words[ADDR_THRESHOLD]));
      end
      if (then_write) begin
        want_words[ADDR_SAT_ENABLE] = SAT_NEW;
      end
      check_words("b", round, cut_write ? DOPPLER_NEW : DOPPLER_VALUE);
      want_words[ADDR_SAT_ENABLE] = SAT_VALUE;
      transfer(1'b1, ADDR_SAT_ENABLE, SAT_VALUE, value);
      transfer(1'b1, ADDR_DOPPLER, DOPPLER_VALUE, value);
      if (errors != errors_before) begin
        failed_b++;
      end
    end

    $display("ace_reg_rerequest_tb: case a %0d rounds, %0d failed; case b %0d rounds, %0d failed; the interrupted write performed in %0d",
             2 * A_STEPS, failed_a, 8 * B_STEPS, failed_b, performed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #4000000;
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
