// Stand-in for ace with eight short chains, faults planted in chains 1 to 4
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

 sky130_fd_sc_hd__conb_1 tie (.LO(low), .HI(high));

 // chain 0: three flops
 sky130_fd_sc_hd__sdfxtp_1 c0_f0 (.CLK(scan_clk), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(c0_q0));
 sky130_fd_sc_hd__sdfxtp_1 c0_f1 (.CLK(scan_clk), .D(low), .SCD(c0_q0), .SCE(scan_en), .Q(c0_q1));
 sky130_fd_sc_hd__sdfxtp_1 c0_f2 (.CLK(scan_clk), .D(low), .SCD(c0_q1), .SCE(scan_en), .Q(scan_out[0]));

 // chain 1: a plain flop in the path adds a shift that the stitching log does not count
 sky130_fd_sc_hd__sdfxtp_1 c1_f0 (.CLK(scan_clk), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(c1_q0));
 sky130_fd_sc_hd__dfxtp_1 c1_extra (.CLK(scan_clk), .D(c1_q0), .Q(c1_x));
 sky130_fd_sc_hd__sdfxtp_1 c1_f1 (.CLK(scan_clk), .D(low), .SCD(c1_x), .SCE(scan_en), .Q(c1_q1));
 sky130_fd_sc_hd__sdfxtp_1 c1_f2 (.CLK(scan_clk), .D(low), .SCD(c1_q1), .SCE(scan_en), .Q(scan_out[1]));

 // chain 2: an inverter between two flops
 sky130_fd_sc_hd__sdfxtp_1 c2_f0 (.CLK(scan_clk), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .Q(c2_q0));
 sky130_fd_sc_hd__inv_1 c2_invert (.A(c2_q0), .Y(c2_n));
 sky130_fd_sc_hd__sdfxtp_1 c2_f1 (.CLK(scan_clk), .D(low), .SCD(c2_n), .SCE(scan_en), .Q(c2_q1));
 sky130_fd_sc_hd__sdfxtp_1 c2_f2 (.CLK(scan_clk), .D(low), .SCD(c2_q1), .SCE(scan_en), .Q(scan_out[2]));

 // chain 3: the middle flop takes a constant
 sky130_fd_sc_hd__sdfxtp_1 c3_f0 (.CLK(scan_clk), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .Q(c3_q0));
 sky130_fd_sc_hd__sdfxtp_1 c3_f1 (.CLK(scan_clk), .D(low), .SCD(low), .SCE(scan_en), .Q(c3_q1));
 sky130_fd_sc_hd__sdfxtp_1 c3_f2 (.CLK(scan_clk), .D(low), .SCD(c3_q1), .SCE(scan_en), .Q(scan_out[3]));

 // chain 4: a reset synchronizer without the test-mode bypass clears the last flop
 sky130_fd_sc_hd__sdfrtp_1 c4_sync0 (.CLK(scan_clk), .D(low), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(high), .Q(c4_q0));
 sky130_fd_sc_hd__sdfrtp_1 c4_sync1 (.CLK(scan_clk), .D(low), .SCD(c4_q0), .SCE(scan_en), .RESET_B(high), .Q(c4_q1));
 sky130_fd_sc_hd__sdfrtp_1 c4_f2 (.CLK(scan_clk), .D(low), .SCD(c4_q1), .SCE(scan_en), .RESET_B(c4_q1), .Q(scan_out[4]));

 // chain 5: three flops
 sky130_fd_sc_hd__sdfxtp_1 c5_f0 (.CLK(scan_clk), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .Q(c5_q0));
 sky130_fd_sc_hd__sdfxtp_1 c5_f1 (.CLK(scan_clk), .D(low), .SCD(c5_q0), .SCE(scan_en), .Q(c5_q1));
 sky130_fd_sc_hd__sdfxtp_1 c5_f2 (.CLK(scan_clk), .D(low), .SCD(c5_q1), .SCE(scan_en), .Q(scan_out[5]));

 // chain 6: three flops
 sky130_fd_sc_hd__sdfxtp_1 c6_f0 (.CLK(scan_clk), .D(low), .SCD(scan_in[6]), .SCE(scan_en), .Q(c6_q0));
 sky130_fd_sc_hd__sdfxtp_1 c6_f1 (.CLK(scan_clk), .D(low), .SCD(c6_q0), .SCE(scan_en), .Q(c6_q1));
 sky130_fd_sc_hd__sdfxtp_1 c6_f2 (.CLK(scan_clk), .D(low), .SCD(c6_q1), .SCE(scan_en), .Q(scan_out[6]));

 // chain 7: three flops
 sky130_fd_sc_hd__sdfxtp_1 c7_f0 (.CLK(scan_clk), .D(low), .SCD(scan_in[7]), .SCE(scan_en), .Q(c7_q0));
 sky130_fd_sc_hd__sdfxtp_1 c7_f1 (.CLK(scan_clk), .D(low), .SCD(c7_q0), .SCE(scan_en), .Q(c7_q1));
 sky130_fd_sc_hd__sdfxtp_1 c7_f2 (.CLK(scan_clk), .D(low), .SCD(c7_q1), .SCE(scan_en), .Q(scan_out[7]));
endmodule
