VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
PINS 2 ;
    - raster_data[0] + NET raster_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 -500 ) ( 130 500 ) + PLACED ( 400080 999500 ) S ;
    - head_valid + NET head_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -130 ) ( 500 130 ) + PLACED ( 1599500 800100 ) N ;
END PINS
NETS 2 ;
    - raster_data[0] ( PIN raster_data[0] ) + USE SIGNAL ;
    - head_valid ( PIN head_valid ) + USE SIGNAL ;
END NETS
END DESIGN
