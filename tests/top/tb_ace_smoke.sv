// Top-level build and bring-up: register port, tracking feedthrough, capture start
`timescale 1ns / 1ps
module tb_ace_smoke #(
  parameter int LANES = 2
);

  logic         core_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         trk_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fe_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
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
  logic [143:0] trk_in = '0;
  logic [143:0] trk_out;
  logic [7:0]   scan_out;
  logic [143:0] trk_history [3];
  int           errors = 0;

  always #4.8875 core_clk = ~core_clk;
  always #12.219 fe_clk = ~fe_clk;
  always #10 reg_clk = ~reg_clk;
  always #6.1095 trk_clk = ~trk_clk;
  always #20 scan_clk = ~scan_clk;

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

  ace #(
    .LANES (LANES)
  ) u_ace (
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
    .trk_in     (trk_in),
    .trk_out    (trk_out),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // tracking bus: trk_out is trk_in of two edges before
  always @(negedge trk_clk) begin
    trk_in <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  always @(posedge trk_clk) begin
    trk_history[2] <= trk_history[1];
    trk_history[1] <= trk_history[0];
    trk_history[0] <= trk_in;
  end

  task automatic transfer(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int wait_cycles;
    @(negedge reg_clk);
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 40);
    #1;
    rdata = reg_rdata;
    if (!reg_ack) begin
      $display("FAIL no acknowledge at %h", addr);
      errors++;
    end
    @(negedge reg_clk);
    reg_req <= 1'b0;
    wait (!reg_ack);
  endtask

  initial begin
    logic [31:0] value;
    int trk_checks;

    // resets asserted after time zero, held over 200 ns
    #5;
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    reg_rst_n  = 1'b0;
    #300;
    core_rst_n = 1'b1;
    fe_rst_n   = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (3) @(posedge reg_clk);

    transfer(1'b0, 10'h000, 32'h0, value);
    if (value !== {24'hACE601, 8'(LANES)}) begin
      $display("FAIL ID %h", value);
      errors++;
    end
    transfer(1'b0, 10'h006, 32'h0, value);
    if (value !== 32'h0000_4044) begin
      $display("FAIL THRESHOLD %h", value);
      errors++;
    end

    trk_checks = 0;
    repeat (50) begin
      @(posedge trk_clk);
      #1;
      if (trk_out !== trk_history[1]) begin
        errors++;
      end
      trk_checks++;
    end

    transfer(1'b1, 10'h001, 32'h0000_0601, value);
    repeat (200) @(posedge core_clk);
    transfer(1'b0, 10'h002, 32'h0, value);
    if (value[8] !== 1'b1 || value[0] !== 1'b0) begin
      $display("FAIL STATUS %h after run", value);
      errors++;
    end
    if (res_valid !== 1'b0 || scan_out !== 8'h00) begin
      $display("FAIL output port");
      errors++;
    end

    if (errors == 0) begin
      $display("tb_ace_smoke: 1 passed, 0 failed");
    end else begin
      $display("tb_ace_smoke: %0d errors", errors);
      $display("tb_ace_smoke: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
