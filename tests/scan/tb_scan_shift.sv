`timescale 1ns/1ps
// Shifts 0s, 1s and alternating bits through the eight scan chains of the ace netlist
module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [143:0] trk_out;

  // The tester holds the functional clocks low and the resets high while it shifts.
  ace dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .fe_clk     (1'b0),
    .fe_data    (4'd0),
    .fe_rst_n   (1'b1),
    .tag_time   (48'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .trk_clk    (1'b0),
    .trk_in     (144'd0),
    .trk_out    (trk_out),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  int segment;
  int shifts;

  // 0s, then 1s, then alternating bits, then 0s again to push them out
  function automatic logic pattern(int shift);
    if (shift < 0) return 1'bx;
    if (shift < segment) return 1'b0;
    if (shift < 2 * segment) return 1'b1;
    if (shift < 3 * segment) return shift[0];
    return 1'b0;
  endfunction

  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL no length given for chain %0d", chain);
        $error("SCAN_SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    segment = longest + 8;
    shifts = 4 * segment;

    // scan_in changes just after each rising edge and scan_out is read just before the next, as the tester does
    for (int shift = 0; shift < shifts; shift++) begin
      scan_clk = 1'b1;
      #2.0;
      scan_in = {CHAINS{pattern(shift)}};
      #(PERIOD_NS / 2.0 - 2.0);
      scan_clk = 1'b0;
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern(shift - length[chain])) begin
            if (mismatches[chain] < 3) begin
              $display("FAIL chain %0d: before shift %0d scan_out is %b, expected %b from shift %0d",
                       chain, shift + 1, scan_out[chain], pattern(shift - length[chain]), shift - length[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      #1.0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d bits arrived after exactly %0d shifts", chain, compared[chain], length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong for a length of %0d", chain, mismatches[chain], compared[chain], length[chain]);
      end
    end
    if ((mismatches.sum() == 0)) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $error("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
