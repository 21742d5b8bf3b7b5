// Wrapper read latency, hold and test-mode checks
`timescale 1ns / 1ps
module tb_sram;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        wr_en = 1'b0;
  logic        rd0_en = 1'b0;
  logic        rd1_en = 1'b0;
  logic [8:0]  addr0 = '0;
  logic [8:0]  addr1 = '0;
  logic [31:0] wdata0 = '0;
  logic [31:0] rdata0;
  logic [31:0] rdata1;
  logic [7:0]  byte_rdata0;
  logic [7:0]  byte_rdata1;
  logic [31:0] word_rdata;
  int          errors = 0;

  always #4.8875 clk = ~clk;

  sram_512x32 u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .rd0_en    (rd0_en),
    .addr0     (addr0),
    .wdata0    (wdata0),
    .rdata0    (rdata0),
    .rd1_en    (rd1_en),
    .addr1     (addr1),
    .rdata1    (rdata1)
  );

  // the byte and single-port wrappers follow the same stimulus
  sram_1024x8 u_byte (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .rd0_en    (rd0_en),
    .addr0     ({1'b1, addr0}),
    .wdata0    (wdata0[7:0]),
    .rdata0    (byte_rdata0),
    .rd1_en    (rd1_en),
    .addr1     ({1'b1, addr1}),
    .rdata1    (byte_rdata1)
  );

  sram_256x32 u_word (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .rd_en     (rd0_en),
    .addr      (addr0[7:0]),
    .wdata     (wdata0),
    .rdata     (word_rdata)
  );

  task automatic check(input logic [31:0] got, input logic [31:0] want, input string what);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  task automatic check_port0(input logic [31:0] want, input string what);
    check(rdata0, want, what);
    check(32'(byte_rdata0), 32'(want[7:0]), {what, ", 1024x8"});
    check(word_rdata, want, {what, ", 256x32"});
  endtask

  task automatic check_port1(input logic [31:0] want, input string what);
    check(rdata1, want, what);
    check(32'(byte_rdata1), 32'(want[7:0]), {what, ", 1024x8"});
  endtask

  // stimulus on the falling edge, away from the macro sampling edge
  initial begin
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;

    // fill
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      wr_en  <= 1'b1;
      addr0  <= 9'(i);
      wdata0 <= 32'hA5000000 | 32'(i * 3);
    end
    @(negedge clk);
    wr_en <= 1'b0;

    // read both ports in cycle t, data in cycle t+2
    @(negedge clk);
    rd0_en <= 1'b1;
    addr0  <= 9'd2;
    rd1_en <= 1'b1;
    addr1  <= 9'd5;
    @(negedge clk);
    rd0_en <= 1'b0;
    rd1_en <= 1'b0;
    addr0  <= 9'd7;
    addr1  <= 9'd7;
    @(negedge clk);
    #1;
    check_port0(32'hA5000006, "port 0 at t+2");
    check_port1(32'hA500000F, "port 1 at t+2");

    // held without a read
    repeat (3) @(negedge clk);
    #1;
    check_port0(32'hA5000006, "port 0 held");
    check_port1(32'hA500000F, "port 1 held");

    // back-to-back reads
    @(negedge clk);
    rd0_en <= 1'b1;
    addr0  <= 9'd1;
    @(negedge clk);
    addr0  <= 9'd3;
    @(negedge clk);
    rd0_en <= 1'b0;
    #1;
    check_port0(32'hA5000003, "first of a pair");
    @(negedge clk);
    #1;
    check_port0(32'hA5000009, "second of a pair");

    // back-to-back reads on port 1
    @(negedge clk);
    rd1_en <= 1'b1;
    addr1  <= 9'd6;
    @(negedge clk);
    addr1  <= 9'd0;
    @(negedge clk);
    rd1_en <= 1'b0;
    #1;
    check_port1(32'hA5000012, "port 1 first of a pair");
    @(negedge clk);
    #1;
    check_port1(32'hA5000000, "port 1 second of a pair");
    addr1 <= 9'd5;
    rd1_en <= 1'b1;
    @(negedge clk);
    rd1_en <= 1'b0;
    @(negedge clk);

    // test mode blocks reads and writes
    @(negedge clk);
    test_mode <= 1'b1;
    wr_en     <= 1'b1;
    addr0     <= 9'd4;
    wdata0    <= 32'hDEADBEEF;
    rd1_en    <= 1'b1;
    addr1     <= 9'd4;
    @(negedge clk);
    wr_en  <= 1'b0;
    rd1_en <= 1'b0;
    repeat (2) @(negedge clk);
    #1;
    check_port1(32'hA500000F, "port 1 held in test mode");
    test_mode <= 1'b0;
    @(negedge clk);
    rd1_en <= 1'b1;
    addr1  <= 9'd4;
    @(negedge clk);
    rd1_en <= 1'b0;
    @(negedge clk);
    #1;
    check_port1(32'hA500000C, "no write in test mode");

    if (errors == 0) begin
      $display("tb_sram: 1 passed, 0 failed");
    end else begin
      $display("tb_sram: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
