VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_clock_delay_0 sg13g2_buf_1 + PLACED ( 7680 7560 ) N ;
    - u_clock_delay_1 sg13g2_buf_1 + PLACED ( 15360 7560 ) N ;
    - u_clock_delay_2 sg13g2_buf_1 + PLACED ( 23040 7560 ) N ;
    - u_clock_delay_3 sg13g2_buf_1 + PLACED ( 30720 7560 ) N ;
    - u_clock_delay_4 sg13g2_buf_1 + PLACED ( 38400 7560 ) N ;
    - u_clock_delay_5 sg13g2_buf_1 + PLACED ( 46080 7560 ) N ;
    - u_clock_delay_6 sg13g2_buf_1 + PLACED ( 53760 7560 ) N ;
    - u_clock_delay_7 sg13g2_buf_1 + PLACED ( 61440 7560 ) N ;
    - u_early_flop sg13g2_dfrbpq_1 + PLACED ( 69120 7560 ) N ;
    - u_late_flop sg13g2_dfrbpq_1 + PLACED ( 99840 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 0 20000 ) E ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_clock_delay_0 A ) ( u_early_flop CLK ) ;
    - delay_0 ( u_clock_delay_0 X ) ( u_clock_delay_1 A ) ;
    - delay_1 ( u_clock_delay_1 X ) ( u_clock_delay_2 A ) ;
    - delay_2 ( u_clock_delay_2 X ) ( u_clock_delay_3 A ) ;
    - delay_3 ( u_clock_delay_3 X ) ( u_clock_delay_4 A ) ;
    - delay_4 ( u_clock_delay_4 X ) ( u_clock_delay_5 A ) ;
    - delay_5 ( u_clock_delay_5 X ) ( u_clock_delay_6 A ) ;
    - delay_6 ( u_clock_delay_6 X ) ( u_clock_delay_7 A ) ;
    - delay_7 ( u_clock_delay_7 X ) ( u_late_flop CLK ) ;
END NETS
END DESIGN
