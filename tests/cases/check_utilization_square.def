VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 1000020 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_cell sg13g2_inv_1 + PLACED ( 7680 7560 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 612000 0 ) ( 1000320 387000 ) ;
END BLOCKAGES
END DESIGN
