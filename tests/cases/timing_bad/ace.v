// Small stand-in for ace with slow clock branches and one slow fe_data lane, for the timing checks' bad case
module ace (core_clk, core_rst_n, fe_clk, fe_data, fe_rst_n, tag_time, res_valid, res_data, res_ready,
  reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, trk_clk, trk_in, trk_out,
  scan_clk, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input fe_clk;
 input fe_rst_n;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_we;
 input res_ready;
 input trk_clk;
 input scan_clk;
 input test_mode;
 input scan_en;
 input [3:0] fe_data;
 input [47:0] tag_time;
 output res_valid;
 output [63:0] res_data;
 input [9:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input [143:0] trk_in;
 output [143:0] trk_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 // core_clk: one flop at the root and one behind eight delay cells
 sky130_fd_sc_hd__mux2_4 core_mux (.A0(core_clk), .A1(scan_clk), .S(test_mode), .X(core_root));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf0 (.A(core_root), .X(core_late_0));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf1 (.A(core_late_0), .X(core_late_1));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf2 (.A(core_late_1), .X(core_late_2));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf3 (.A(core_late_2), .X(core_late_3));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf4 (.A(core_late_3), .X(core_late_4));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf5 (.A(core_late_4), .X(core_late_5));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf6 (.A(core_late_5), .X(core_late_6));
 sky130_fd_sc_hd__dlygate4sd3_1 core_late_buf7 (.A(core_late_6), .X(core_late_7));
 sky130_fd_sc_hd__dfxtp_1 core_early_flop (.CLK(core_root), .D(tag_time[0]), .Q(core_q0));
 sky130_fd_sc_hd__dfxtp_1 core_late_flop (.CLK(core_late_7), .D(core_q0), .Q(res_valid));

 // trk_clk: the second stage two delay cells later than the first
 sky130_fd_sc_hd__mux2_4 trk_mux (.A0(trk_clk), .A1(scan_clk), .S(test_mode), .X(trk_root));
 sky130_fd_sc_hd__dlygate4sd3_1 trk_late_buf0 (.A(trk_root), .X(trk_late_0));
 sky130_fd_sc_hd__dlygate4sd3_1 trk_late_buf1 (.A(trk_late_0), .X(trk_late_1));
 sky130_fd_sc_hd__dfxtp_1 trk_first (.CLK(trk_root), .D(trk_in[0]), .Q(trk_q0));
 sky130_fd_sc_hd__dfxtp_1 trk_second (.CLK(trk_late_1), .D(trk_q0), .Q(trk_out[0]));

 // fe_clk: I flops one delay cell from the root, Q flops two, and lane 3 two delay cells late
 sky130_fd_sc_hd__mux2_4 fe_mux (.A0(fe_clk), .A1(scan_clk), .S(test_mode), .X(fe_root));
 sky130_fd_sc_hd__dlygate4sd3_1 fe_tree_buf0 (.A(fe_root), .X(fe_tree_0));
 sky130_fd_sc_hd__clkinv_2 fe_invert (.A(fe_tree_0), .Y(fe_inverted));
 sky130_fd_sc_hd__dlygate4sd3_1 fe_fall_buf (.A(fe_inverted), .X(fe_leaf_n));
 sky130_fd_sc_hd__dlygate4sd3_1 lane3_buf0 (.A(fe_data[3]), .X(lane3_0));
 sky130_fd_sc_hd__dlygate4sd3_1 lane3_buf1 (.A(lane3_0), .X(lane3_1));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.i_capture[0]  (.CLK(fe_tree_0), .D(fe_data[0]), .Q(i_q0));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.q_capture[0]  (.CLK(fe_leaf_n), .D(fe_data[0]), .Q(q_q0));
 sky130_fd_sc_hd__dfxtp_1 sample_i0 (.CLK(fe_tree_0), .D(i_q0), .Q(res_data[0]));
 sky130_fd_sc_hd__dfxtp_1 sample_q0 (.CLK(fe_tree_0), .D(q_q0), .Q(res_data[4]));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.i_capture[1]  (.CLK(fe_tree_0), .D(fe_data[1]), .Q(i_q1));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.q_capture[1]  (.CLK(fe_leaf_n), .D(fe_data[1]), .Q(q_q1));
 sky130_fd_sc_hd__dfxtp_1 sample_i1 (.CLK(fe_tree_0), .D(i_q1), .Q(res_data[1]));
 sky130_fd_sc_hd__dfxtp_1 sample_q1 (.CLK(fe_tree_0), .D(q_q1), .Q(res_data[5]));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.i_capture[2]  (.CLK(fe_tree_0), .D(fe_data[2]), .Q(i_q2));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.q_capture[2]  (.CLK(fe_leaf_n), .D(fe_data[2]), .Q(q_q2));
 sky130_fd_sc_hd__dfxtp_1 sample_i2 (.CLK(fe_tree_0), .D(i_q2), .Q(res_data[2]));
 sky130_fd_sc_hd__dfxtp_1 sample_q2 (.CLK(fe_tree_0), .D(q_q2), .Q(res_data[6]));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.i_capture[3]  (.CLK(fe_tree_0), .D(lane3_1), .Q(i_q3));
 sky130_fd_sc_hd__dfxtp_1 \u_fe_capture.q_capture[3]  (.CLK(fe_leaf_n), .D(lane3_1), .Q(q_q3));
 sky130_fd_sc_hd__dfxtp_1 sample_i3 (.CLK(fe_tree_0), .D(i_q3), .Q(res_data[3]));
 sky130_fd_sc_hd__dfxtp_1 sample_q3 (.CLK(fe_tree_0), .D(q_q3), .Q(res_data[7]));

 // reg_clk
 sky130_fd_sc_hd__mux2_4 reg_mux (.A0(reg_clk), .A1(scan_clk), .S(test_mode), .X(reg_root));
 sky130_fd_sc_hd__dfxtp_1 reg_flop (.CLK(reg_root), .D(reg_req), .Q(reg_ack));
endmodule
