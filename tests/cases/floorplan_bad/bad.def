# A deliberately wrong placed floorplan of ace, which the floorplan check must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2840040 1901280 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6200 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 100640 FS DO 6130 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 1887680 N DO 20 BY 1 STEP 460 0 ;
COMPONENTS 16 ;
    - gen_lane\[0\].u_lane.u_bank0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20120 102110 ) N ;
    - gen_lane\[0\].u_lane.u_bank1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763220 102110 ) N ;
    - gen_lane\[1\].u_lane.u_bank0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 35120 1351010 ) N ;
    - gen_lane\[1\].u_lane.u_bank1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 778220 1351010 ) FS ;
    - u_chunk0.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1785360 1356250 ) N ;
    - u_chunk1.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2325140 1356250 ) N ;
    - u_ks0.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1785360 742150 ) N ;
    - u_ks1.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2325140 742150 ) FS ;
    - u_pp0.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1834320 99790 ) N ;
    - u_pp1.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2349620 99790 ) N ;
    - u_spec0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 35120 743810 ) N ;
    - u_spec1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 778220 743810 ) N ;
    - core_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1600000 600000 ) N ;
    - trk_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1600460 600000 ) N ;
    - plain_c sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1610000 600000 ) N ;
    - scan_en_buf sky130_fd_sc_hd__buf_4 + PLACED ( 1620000 600000 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1000000 ) N ;
    - trk_clk + NET trk_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1800000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1620000 1900480 ) N ;
    - fe_clk + NET fe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 400000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1618050 1900780 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1615750 1900780 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1625410 1900780 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1000000 1900480 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( core_a CLK ) + USE SIGNAL ;
    - trk_clk ( PIN trk_clk ) ( trk_b CLK ) ( plain_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_a SCD ) + USE SIGNAL ;
    - core_a_q ( core_a Q ) ( trk_b SCD ) + USE SIGNAL ;
    - trk_b_q ( trk_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) + USE SIGNAL ;
    - scan_en_1 ( scan_en_buf X ) ( core_a SCE ) + USE SIGNAL ;
END NETS
END DESIGN
