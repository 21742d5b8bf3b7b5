# A deliberately wrong placed floorplan of ace, which the floorplan check must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3610000 2380000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 7800 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 104000 FS DO 7800 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 2366400 N DO 20 BY 1 STEP 460 0 ;
COMPONENTS 19 ;
    - gen_lane\[2\].u_lane.u_bank0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 35120 1834010 ) N ;
    - gen_lane\[2\].u_lane.u_bank1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 778220 1834010 ) FS ;
    - u_chunk0.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2469740 1832350 ) N ;
    - u_chunk1.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 3039520 1832350 ) N ;
    - gen_lane\[1\].u_lane.u_bank0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 35120 1268210 ) FS ;
    - gen_lane\[1\].u_lane.u_bank1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 778220 1268210 ) FS ;
    - u_ks0.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2499740 1266550 ) N ;
    - u_ks1.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 3039520 1266550 ) FS ;
    - u_spec0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 35120 510000 ) N ;
    - u_spec1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 778220 510000 ) N ;
    - gen_lane\[0\].u_lane.u_bank0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20120 102110 ) N ;
    - gen_lane\[0\].u_lane.u_bank1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 778220 102110 ) N ;
    - u_pp0.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2548700 99790 ) N ;
    - u_pp1.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 3064000 20000 ) N ;
    - core_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2000000 600000 ) N ;
    - trk_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2000460 600000 ) N ;
    - plain_c sky130_fd_sc_hd__dfxtp_1 + PLACED ( 2010000 600000 ) N ;
    - scan_en_buf sky130_fd_sc_hd__buf_4 + PLACED ( 2020000 600000 ) N ;
    - scan_en_inv sky130_fd_sc_hd__inv_2 + PLACED ( 2030000 600000 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1000000 ) N ;
    - trk_clk + NET trk_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 2300000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 700000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1980000 2379200 ) N ;
    - fe_clk + NET fe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 400000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1978050 2379500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1975750 2379500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1985410 2379500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1000000 2379200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VPWR )
      + ROUTED met4 1600 + SHAPE STRIPE ( 1500000 2255000 ) ( 1500000 2369120 )
      NEW met4 1600 + SHAPE STRIPE ( 1554280 2255000 ) ( 1554280 2369120 ) + USE POWER ;
    - VSS ( * VGND )
      + ROUTED met4 1600 + SHAPE STRIPE ( 1513570 2255000 ) ( 1513570 2369120 ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( core_a CLK ) + USE SIGNAL ;
    - trk_clk ( PIN trk_clk ) ( trk_b CLK ) ( plain_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_a SCD ) + USE SIGNAL ;
    - core_a_q ( core_a Q ) ( trk_b SCD ) + USE SIGNAL ;
    - trk_b_q ( trk_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) ( scan_en_inv A ) + USE SIGNAL ;
    - scan_en_1 ( scan_en_buf X ) ( core_a SCE ) + USE SIGNAL ;
    - scan_en_2 ( scan_en_inv Y ) ( trk_b SCE ) + USE SIGNAL ;
    - capture_write ( plain_c Q ) ( u_pp1.u_sram din0[0] ) + USE SIGNAL ;
END NETS
END DESIGN
