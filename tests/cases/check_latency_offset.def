VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 260000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 1800 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_clock_buffer sg13g2_buf_4 + PLACED ( 7680 7560 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 15360 7560 ) N ;
    - u_bank RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 0 20000 ) E ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) ;
    - clock_leaf ( u_clock_buffer X ) ( u_flop CLK ) ( u_bank A_CLK ) ;
END NETS
END DESIGN
