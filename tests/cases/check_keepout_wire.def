VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
BLOCKAGES 5 ;
    - LAYER Metal1 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal2 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal3 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal4 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - PLACEMENT RECT ( 1120000 0 ) ( 1600000 500000 ) ;
END BLOCKAGES
NETS 1 ;
    - u_stray_wire
      + ROUTED Metal2 ( 1000080 400000 ) ( 1000080 600000 )
      NEW Metal3 ( 1000080 600000 ) ( 1300000 600000 )
      NEW Metal4 ( 1200000 600000 ) ( 1200000 300000 ) ;
END NETS
END DESIGN
