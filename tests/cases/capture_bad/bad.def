# fe_data capture flops of ace, one far from its pin, one behind a delay cell, port buffers on two lanes alone, of two
# cells and one far from its pin, which the capture check must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 390 BY 1 STEP 460 0 ;
COMPONENTS 14 ;
    - u_fe_clk_mux.u_cell sky130_fd_sc_hd__mux2_4 + PLACED ( 97980 16320 ) N ;
    - fe_clk_capture_rise sky130_fd_sc_hd__clkbuf_8 + PLACED ( 90620 16320 ) N ;
    - fe_clk_capture_fall sky130_fd_sc_hd__clkinv_8 + PLACED ( 104420 16320 ) N ;
    - u_fe_capture.i_capture\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 76360 10880 ) N ;
    - u_fe_capture.i_capture\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 86020 10880 ) N ;
    - u_fe_capture.i_capture\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 98440 10880 ) N ;
    - u_fe_capture.i_capture\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 108100 10880 ) N ;
    - u_fe_capture.q_capture\[3\]$_DFF_N_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 76360 13600 ) FS ;
    - u_fe_capture.q_capture\[2\]$_DFF_N_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 86020 13600 ) FS ;
    - u_fe_capture.q_capture\[1\]$_DFF_N_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150000 24480 ) FS ;
    - u_fe_capture.q_capture\[0\]$_DFF_N_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 108100 13600 ) FS ;
    - hold_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 86020 19040 ) FS ;
    - fe_data_0_buffer sky130_fd_sc_hd__buf_4 + PLACED ( 160080 24480 ) FS ;
    - fe_data_1_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 120060 16320 ) N ;
END COMPONENTS
PINS 5 ;
    - fe_data[3] + NET fe_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 93430 500 ) N ;
    - fe_data[2] + NET fe_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 97110 500 ) N ;
    - fe_clk + NET fe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 100790 500 ) N ;
    - fe_data[1] + NET fe_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 104470 500 ) N ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 108150 500 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 11 ;
    - fe_clk ( PIN fe_clk ) ( u_fe_clk_mux.u_cell A0 ) ;
    - fe_root_clk ( u_fe_clk_mux.u_cell X ) ( fe_clk_capture_rise A ) ( fe_clk_capture_fall A ) ;
    - fe_clk_rise ( fe_clk_capture_rise X ) ( u_fe_capture.i_capture\[0\]$_DFF_P_ CLK ) ( u_fe_capture.i_capture\[1\]$_DFF_P_ CLK ) ( u_fe_capture.i_capture\[2\]$_DFF_P_ CLK ) ( u_fe_capture.i_capture\[3\]$_DFF_P_ CLK ) ;
    - fe_clk_fall ( fe_clk_capture_fall Y ) ( u_fe_capture.q_capture\[0\]$_DFF_N_ CLK ) ( u_fe_capture.q_capture\[1\]$_DFF_N_ CLK ) ( u_fe_capture.q_capture\[2\]$_DFF_N_ CLK ) ( u_fe_capture.q_capture\[3\]$_DFF_N_ CLK ) ;
    - fe_data[0] ( PIN fe_data[0] ) ( fe_data_0_buffer A ) ;
    - fe_data_0_buffered ( fe_data_0_buffer X ) ( u_fe_capture.q_capture\[0\]$_DFF_N_ D ) ( u_fe_capture.i_capture\[0\]$_DFF_P_ D ) ;
    - fe_data[1] ( PIN fe_data[1] ) ( fe_data_1_buffer A ) ;
    - fe_data_1_buffered ( fe_data_1_buffer X ) ( u_fe_capture.q_capture\[1\]$_DFF_N_ D ) ( u_fe_capture.i_capture\[1\]$_DFF_P_ D ) ;
    - hold_1_out ( hold_1 X ) ( u_fe_capture.i_capture\[2\]$_DFF_P_ D ) ;
    - fe_data[2] ( PIN fe_data[2] ) ( u_fe_capture.q_capture\[2\]$_DFF_N_ D ) ( hold_1 A ) ;
    - fe_data[3] ( PIN fe_data[3] ) ( u_fe_capture.q_capture\[3\]$_DFF_N_ D ) ( u_fe_capture.i_capture\[3\]$_DFF_P_ D ) ;
END NETS
END DESIGN
