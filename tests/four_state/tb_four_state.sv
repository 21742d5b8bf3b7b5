`timescale 1ns/1ps
// Control outputs of ace must be 0 or 1 once every reset has been held for its minimum length
module tb_four_state;

  localparam real RESET_NS = 200.0;
  localparam real WATCH_NS = 2000.0;

  logic         core_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         trk_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   fe_data = 4'd0;
  logic [47:0]  tag_time = 48'd0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = 10'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [143:0] trk_in = 144'd0;
  logic [143:0] trk_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  ace dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fe_clk     (fe_clk),
    .fe_data    (fe_data),
    .fe_rst_n   (fe_rst_n),
    .tag_time   (tag_time),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks at their periods
  always #4.8875 core_clk = ~core_clk;
  always #12.219 fe_clk = ~fe_clk;
  always #6.1095 trk_clk = ~trk_clk;
  always #10.0 reg_clk = ~reg_clk;
  always #20.0 scan_clk = ~scan_clk;

  // moving inputs, so that data flops leave X behind where they can
  always @(posedge fe_clk or negedge fe_clk) begin
    fe_data <= fe_data + 4'd3;
  end

  always @(posedge core_clk) begin
    tag_time <= tag_time + 48'd1;
  end

  always @(posedge trk_clk) begin
    trk_in <= {trk_in[142:0], ~trk_in[143]};
  end

  // unknown control outputs after the resets
  int samples = 0;
  int unknown_reg_ack = 0;
  int unknown_res_valid = 0;
  int unknown_scan_out = 0;
  bit watching = 1'b0;

  task automatic sample();
    samples++;
    if ($isunknown(reg_ack)) begin
      if (unknown_reg_ack == 0) $display("FAIL reg_ack is %b at %0.3f ns", reg_ack, $realtime);
      unknown_reg_ack++;
    end
    if ($isunknown(res_valid)) begin
      if (unknown_res_valid == 0) $display("FAIL res_valid is %b at %0.3f ns", res_valid, $realtime);
      unknown_res_valid++;
    end
    if ($isunknown(scan_out)) begin
      if (unknown_scan_out == 0) $display("FAIL scan_out is %b at %0.3f ns", scan_out, $realtime);
      unknown_scan_out++;
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) sample();
  end

  always @(negedge reg_clk) begin
    if (watching) sample();
  end

  initial begin
    // every reset from time 0 for exactly its minimum length, clocks running
    #(RESET_NS);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watching = 1'b1;
    sample();
    #(WATCH_NS);
    watching = 1'b0;

    $display("four_state: %0d samples over %0.0f ns after the resets: reg_ack unknown %0d, res_valid unknown %0d, scan_out unknown %0d",
             samples, WATCH_NS, unknown_reg_ack, unknown_res_valid, unknown_scan_out);
    if (unknown_reg_ack + unknown_res_valid + unknown_scan_out == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $error("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
