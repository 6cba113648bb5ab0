VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_stray sg13g2_inv_1 + PLACED ( 1400000 100000 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
    - LAYER Metal1 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal2 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal3 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - LAYER Metal4 RECT ( 1120000 0 ) ( 1600000 500000 ) ;
    - PLACEMENT RECT ( 1120000 0 ) ( 1600000 500000 ) ;
END BLOCKAGES
END DESIGN
