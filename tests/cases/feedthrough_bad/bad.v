// Six-bit feedthrough with one fault in each bit but bit 0
module ace (trk_clk, core_clk, test_mode, scan_clk, trk_in, trk_out);
 input trk_clk;
 input core_clk;
 input test_mode;
 input scan_clk;
 input [5:0] trk_in;
 output [5:0] trk_out;

 // clock roots
 sky130_fd_sc_hd__mux2_4 trk_mux (.A0(trk_clk), .A1(scan_clk), .S(test_mode), .X(trk_root));
 sky130_fd_sc_hd__clkbuf_4 trk_leaf (.A(trk_root), .X(trk_leaf_clk));
 sky130_fd_sc_hd__clkinv_2 trk_invert (.A(trk_root), .Y(trk_inverted));
 sky130_fd_sc_hd__mux2_4 core_mux (.A0(core_clk), .A1(scan_clk), .S(test_mode), .X(core_root));

 // bit 0: good, with an inverter pair on the output
 sky130_fd_sc_hd__buf_2 in0 (.A(trk_in[0]), .X(d0a));
 sky130_fd_sc_hd__dfxtp_1 first0 (.CLK(trk_leaf_clk), .D(d0a), .Q(q0a));
 sky130_fd_sc_hd__dfxtp_1 second0 (.CLK(trk_leaf_clk), .D(q0a), .Q(q0b));
 sky130_fd_sc_hd__inv_2 out0a (.A(q0b), .Y(n0));
 sky130_fd_sc_hd__inv_2 out0b (.A(n0), .Y(trk_out[0]));

 // bit 1: three stages
 sky130_fd_sc_hd__dfxtp_1 first1 (.CLK(trk_leaf_clk), .D(trk_in[1]), .Q(q1a));
 sky130_fd_sc_hd__dfxtp_1 second1 (.CLK(trk_leaf_clk), .D(q1a), .Q(q1b));
 sky130_fd_sc_hd__dfxtp_1 third1 (.CLK(trk_leaf_clk), .D(q1b), .Q(trk_out[1]));

 // bit 2: one stage
 sky130_fd_sc_hd__dfxtp_1 first2 (.CLK(trk_leaf_clk), .D(trk_in[2]), .Q(trk_out[2]));

 // bit 3: a single inverter on the output
 sky130_fd_sc_hd__dfxtp_1 first3 (.CLK(trk_leaf_clk), .D(trk_in[3]), .Q(q3a));
 sky130_fd_sc_hd__dfxtp_1 second3 (.CLK(trk_leaf_clk), .D(q3a), .Q(q3b));
 sky130_fd_sc_hd__inv_2 out3 (.A(q3b), .Y(trk_out[3]));

 // bit 4: second stage on the falling edge
 sky130_fd_sc_hd__dfxtp_1 first4 (.CLK(trk_leaf_clk), .D(trk_in[4]), .Q(q4a));
 sky130_fd_sc_hd__dfxtp_1 second4 (.CLK(trk_inverted), .D(q4a), .Q(trk_out[4]));

 // bit 5: takes bit 4 of the input, and its first stage runs on core_clk
 sky130_fd_sc_hd__dfxtp_1 first5 (.CLK(core_root), .D(trk_in[4]), .Q(q5a));
 sky130_fd_sc_hd__dfxtp_1 second5 (.CLK(trk_leaf_clk), .D(q5a), .Q(trk_out[5]));
endmodule
