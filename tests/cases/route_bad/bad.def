VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 10000 10880 ) N ;
    - u_b sky130_fd_sc_hd__buf_1 + PLACED ( 20000 10880 ) N ;
    - u_c sky130_fd_sc_hd__buf_1 + PLACED ( 30000 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - net_a ( u_a X ) ( u_b A ) + USE SIGNAL
      + ROUTED met1 ( 10500 11000 ) ( 20500 * ) ;
    - net_b ( u_b X ) ( u_c A ) + USE SIGNAL ;
    - net_c ( u_c X ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_c X ) + USE SIGNAL
      + ROUTED met2 ( 30500 11000 ) ( * 0 ) ;
END NETS
END DESIGN
