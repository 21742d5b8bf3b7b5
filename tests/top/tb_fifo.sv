// Capture flops and sample FIFO across fe_clk and core_clk, with a full FIFO dropping samples
`timescale 1ns / 1ps
module tb_fifo;

  logic       fe_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       wr_rst_n = 1'b0;
  logic       rd_rst_n = 1'b0;
  logic       hold = 1'b0;
  logic       rd_clear = 1'b0;
  logic [3:0] fe_data = '0;
  logic       sample_valid;
  logic [7:0] sample;
  logic       rd_en;
  logic [7:0] rd_data;
  logic       empty;
  logic       reader_on = 1'b1;
  logic [7:0] expected;
  logic       started = 1'b0;
  int         received = 0;
  int         errors = 0;
  int         gaps = 0;
  int         gap_size = 0;
  real        fe_half = 12.219;

  always #(fe_half) fe_clk = ~fe_clk;
  always #4.8875 core_clk = ~core_clk;

  fe_capture u_capture (
    .fe_clk       (fe_clk),
    .rst_n        (wr_rst_n),
    .hold         (hold),
    .fe_data      (fe_data),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  sample_fifo u_fifo (
    .wr_clk   (fe_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (sample_valid),
    .wr_data  (sample),
    .rd_clk   (core_clk),
    .rd_rst_n (rd_rst_n),
    .rd_clear (rd_clear),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .empty    (empty)
  );

  // front end: sample k is {I, Q} = k, I around the rising edge and Q around the falling edge
  initial begin
    logic [7:0] k;
    k = 8'd0;
    forever begin
      @(posedge fe_clk);
      #3;
      fe_data = k[3:0];
      @(negedge fe_clk);
      #3;
      k = k + 8'd1;
      fe_data = k[7:4];
    end
  end

  assign rd_en = reader_on & ~empty;

  // consumer: every sample follows the one before, except across a drop
  always @(posedge core_clk) begin
    if (rd_en) begin
      if (started && rd_data !== expected) begin
        gaps++;
        gap_size = int'(8'(rd_data - expected));
      end
      started  <= 1'b1;
      expected <= rd_data + 8'd1;
      received++;
    end
  end

  initial begin
    int seed;
    int before_stall;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fe_half = 12.219 + 0.031 * (seed % 5);
    #1;
    repeat (4) @(posedge fe_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // free running
    repeat (3000) @(posedge core_clk);
    if (received < 1000 || gaps != 0) begin
      $display("FAIL free running: %0d samples, %0d gaps", received, gaps);
      errors++;
    end

    // stall the reader so the FIFO fills and drops
    @(negedge core_clk);
    reader_on = 1'b0;
    repeat (200) @(posedge core_clk);
    if (empty) begin
      $display("FAIL FIFO empty while stalled");
      errors++;
    end
    before_stall = received;
    @(negedge core_clk);
    reader_on = 1'b1;
    repeat (40) @(posedge core_clk);
    if (received - before_stall < 16) begin
      $display("FAIL only %0d entries after a stall", received - before_stall);
      errors++;
    end
    repeat (2000) @(posedge core_clk);
    if (gaps != 1) begin
      $display("FAIL %0d gaps after one stall", gaps);
      errors++;
    end
    // 200 core cycles are 80 fe_clk cycles, of which 16 fit
    if (gap_size < 56 || gap_size > 70) begin
      $display("FAIL drop of %0d samples", gap_size);
      errors++;
    end

    // reset of both sides empties the FIFO
    @(negedge core_clk);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #1;
    if (!empty) begin
      $display("FAIL not empty in reset");
      errors++;
    end
    repeat (8) @(posedge fe_clk);
    started  = 1'b0;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    repeat (2000) @(posedge core_clk);
    if (gaps != 1) begin
      $display("FAIL %0d gaps after reset", gaps);
      errors++;
    end

    // A front-end reset stops the writes on fe_clk and drains the read side on core_clk,
    // each at its own time, and the pointers stay in step
    @(negedge core_clk);
    rd_clear = 1'b1;
    repeat (3) @(posedge fe_clk);
    #1;
    hold = 1'b1;
    repeat (40) @(posedge core_clk);
    #1;
    if (!empty) begin
      $display("FAIL not empty while drained");
      errors++;
    end
    if (u_fifo.rd_gray !== u_fifo.wr_gray_at_rd) begin
      $display("FAIL read pointer not at the write pointer after the drain");
      errors++;
    end
    before_stall = received;
    @(negedge core_clk);
    rd_clear = 1'b0;
    repeat (2) @(posedge fe_clk);
    #1;
    started = 1'b0;
    hold = 1'b0;
    repeat (2000) @(posedge core_clk);
    if (gaps != 1 || received - before_stall < 600) begin
      $display("FAIL %0d gaps and %0d samples after a front-end reset", gaps, received - before_stall);
      errors++;
    end

    $display("tb_fifo: %0d samples, drop of %0d", received, gap_size);
    if (errors == 0) begin
      $display("tb_fifo: 1 passed, 0 failed");
    end else begin
      $display("tb_fifo: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
