VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 0 ) ( 1100 984880 ) + FIXED ( 20000 7560 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 20000 7560 ) ( 20000 992440 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 7680 500000 ) ( 1592320 500000 ) ;
END SPECIALNETS
END DESIGN
