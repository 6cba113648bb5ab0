VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 100320 7560 ) N ;
    - u_second sg13g2_sdfrbpq_1 + PLACED ( 200160 7560 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_first SCE ) ( u_second SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) + USE SIGNAL ;
    - link ( u_first Q ) ( u_second SCD ) ( u_second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second Q ) ( u_first D ) + USE SIGNAL ;
END NETS
END DESIGN
