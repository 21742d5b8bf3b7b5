# A VDD pin away from the die edges, no VSS pin on the east edge and a damaged signal pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + LAYER met5 ( -99200 -800 ) ( -97600 800 )
        + LAYER met5 ( -99200 -800 ) ( 800 800 )
        + FIXED ( 99200 24480 ) N
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 50000 38080 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 800 10880 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 20010 59500 ) N ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 )
        + FIXED ( 30010 500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 24480 ) ( 100000 24480 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 10880 ) ( 100000 10880 ) ;
END SPECIALNETS
END DESIGN
