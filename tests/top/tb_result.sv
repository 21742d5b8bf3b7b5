// Result queue under random back-pressure: order, no loss, stable data while stalled
`timescale 1ns / 1ps
module tb_result;

  logic        clk = 1'b0;
  logic        srst_n = 1'b0;
  logic        push_valid = 1'b0;
  logic        push_ready;
  logic [63:0] push_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic [63:0] sent = '0;
  logic [63:0] taken = '0;
  logic        stalled = 1'b0;
  logic [63:0] stalled_data;
  int          full_cycles = 0;
  int          total = 0;
  int          errors = 0;
  int          ready_percent = 50;
  int          push_percent = 60;

  always #4.8875 clk = ~clk;

  result_port u_dut (
    .clk        (clk),
    .srst_n     (srst_n),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (push_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // producer and consumer change their inputs on the falling edge
  always @(negedge clk) begin
    if (srst_n) begin
      if (!push_valid || push_ready) begin
        push_valid <= ($urandom_range(99) < push_percent);
      end
      res_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk) begin
    if (push_valid && push_ready) begin
      sent <= sent + 64'd1;
    end
    if (srst_n && !push_ready) begin
      full_cycles++;
    end
    if (res_valid && res_ready) begin
      if (res_data !== {taken[31:0] ^ 32'h5A5A_0F0F, taken[31:0]}) begin
        $display("FAIL word %0d: got %h", taken, res_data);
        errors++;
      end
      taken <= taken + 64'd1;
      total++;
    end
    // a stalled word must hold still
    if (stalled && res_data !== stalled_data) begin
      $display("FAIL res_data moved while stalled");
      errors++;
    end
    stalled      <= res_valid & ~res_ready;
    stalled_data <= res_data;
  end

  assign push_data = {sent[31:0] ^ 32'h5A5A_0F0F, sent[31:0]};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    srst_n <= 1'b1;
    if (res_valid !== 1'b0) begin
      $display("FAIL res_valid after reset");
      errors++;
    end

    // mostly stalled consumer, then a fast one, then bursts
    ready_percent = 20;
    repeat (2000) @(posedge clk);
    ready_percent = 95;
    push_percent  = 30;
    repeat (2000) @(posedge clk);
    ready_percent = 50;
    push_percent  = 90;
    repeat (2000) @(posedge clk);

    // hold off the consumer: exactly four queued plus the one on the port
    ready_percent = 0;
    push_percent  = 100;
    repeat (50) @(posedge clk);
    #1;
    if (sent - taken != 64'd5 || push_ready || !res_valid) begin
      $display("FAIL capacity: %0d words held, push_ready %b", sent - taken, push_ready);
      errors++;
    end

    // synchronous reset clears res_valid at a clock edge
    @(negedge clk);
    srst_n <= 1'b0;
    #2;
    if (res_valid !== 1'b1) begin
      $display("FAIL res_valid dropped before a clock edge");
      errors++;
    end
    @(posedge clk);
    #1;
    if (res_valid !== 1'b0 || push_ready !== 1'b1) begin
      $display("FAIL queue not cleared by the reset");
      errors++;
    end
    push_percent = 0;
    @(negedge clk);
    push_valid <= 1'b0;
    @(posedge clk);
    sent  = 64'd0;
    taken = 64'd0;
    srst_n <= 1'b1;
    ready_percent = 50;
    push_percent  = 50;
    repeat (1000) @(posedge clk);

    $display("tb_result: %0d words, %0d cycles full", total, full_cycles);
    if (full_cycles == 0) begin
      $display("FAIL back-pressure never reached the producer");
      errors++;
    end
    if (total < 2000) begin
      $display("FAIL only %0d words moved", total);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_result: 1 passed, 0 failed");
    end else begin
      $display("tb_result: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
