VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
PINS 4 ;
    - raster_data[0] + NET raster_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -130 ) ( 720 130 ) + PLACED ( 0 400000 ) N ;
    - head_valid + NET head_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -720 -130 ) ( 0 130 ) + PLACED ( 1600000 800000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 0 ) ( 1100 984880 ) + FIXED ( 20000 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 0 ) ( 1100 984880 ) + FIXED ( 60000 7560 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER Metal1 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal2 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal3 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal4 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - PLACEMENT RECT ( 1120000 0 ) ( 1600000 500000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 20000 7560 ) ( 20000 992440 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 60000 7560 ) ( 60000 992440 ) ;
END SPECIALNETS
NETS 2 ;
    - raster_data[0] ( PIN raster_data[0] ) + USE SIGNAL ;
    - head_valid ( PIN head_valid ) + USE SIGNAL ;
END NETS
END DESIGN
