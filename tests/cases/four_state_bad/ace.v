// Stand-in for ace whose reg_ack and scan_out[7] come from flops that no reset clears
module ace (core_clk, core_rst_n, fe_clk, fe_data, fe_rst_n, tag_time, res_valid, res_data, res_ready,
  reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, trk_clk, trk_in, trk_out,
  scan_clk, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input fe_clk;
 input [3:0] fe_data;
 input fe_rst_n;
 input [47:0] tag_time;
 output res_valid;
 output [63:0] res_data;
 input res_ready;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_we;
 input [9:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input trk_clk;
 input [143:0] trk_in;
 output [143:0] trk_out;
 input scan_clk;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 // res_valid: cleared by the core reset
 sky130_fd_sc_hd__dfrtp_1 valid_flop (.CLK(core_clk), .D(res_ready), .RESET_B(core_rst_n), .Q(res_valid));

 // reg_ack: a toggle flop without reset never leaves X
 sky130_fd_sc_hd__dfxtp_1 ack_flop (.CLK(reg_clk), .D(ack_next), .Q(reg_ack));
 sky130_fd_sc_hd__inv_1 ack_invert (.A(reg_ack), .Y(ack_next));

 // scan_out: seven tied low, the last from a flop that holds its own value
 sky130_fd_sc_hd__conb_1 tie (.LO(low), .HI(high));
 sky130_fd_sc_hd__buf_1 out0 (.A(low), .X(scan_out[0]));
 sky130_fd_sc_hd__buf_1 out1 (.A(low), .X(scan_out[1]));
 sky130_fd_sc_hd__buf_1 out2 (.A(low), .X(scan_out[2]));
 sky130_fd_sc_hd__buf_1 out3 (.A(low), .X(scan_out[3]));
 sky130_fd_sc_hd__buf_1 out4 (.A(low), .X(scan_out[4]));
 sky130_fd_sc_hd__buf_1 out5 (.A(low), .X(scan_out[5]));
 sky130_fd_sc_hd__buf_1 out6 (.A(low), .X(scan_out[6]));
 sky130_fd_sc_hd__dfxtp_1 hold_flop (.CLK(core_clk), .D(scan_out[7]), .Q(scan_out[7]));
endmodule
