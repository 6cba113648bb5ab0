VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 40000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 700 BY 1 STEP 480 0 ;
COMPONENTS 41 ;
    - u_clock_chain_0 sg13g2_buf_1 + PLACED ( 7680 7560 ) N ;
    - u_clock_chain_1 sg13g2_buf_1 + PLACED ( 15360 7560 ) N ;
    - u_clock_chain_2 sg13g2_buf_1 + PLACED ( 23040 7560 ) N ;
    - u_clock_chain_3 sg13g2_buf_1 + PLACED ( 30720 7560 ) N ;
    - u_clock_chain_4 sg13g2_buf_1 + PLACED ( 38400 7560 ) N ;
    - u_clock_chain_5 sg13g2_buf_1 + PLACED ( 46080 7560 ) N ;
    - u_clock_chain_6 sg13g2_buf_1 + PLACED ( 53760 7560 ) N ;
    - u_clock_chain_7 sg13g2_buf_1 + PLACED ( 61440 7560 ) N ;
    - u_clock_chain_8 sg13g2_buf_1 + PLACED ( 69120 7560 ) N ;
    - u_clock_chain_9 sg13g2_buf_1 + PLACED ( 76800 7560 ) N ;
    - u_clock_chain_10 sg13g2_buf_1 + PLACED ( 84480 7560 ) N ;
    - u_clock_chain_11 sg13g2_buf_1 + PLACED ( 92160 7560 ) N ;
    - u_clock_chain_12 sg13g2_buf_1 + PLACED ( 99840 7560 ) N ;
    - u_clock_chain_13 sg13g2_buf_1 + PLACED ( 107520 7560 ) N ;
    - u_clock_chain_14 sg13g2_buf_1 + PLACED ( 115200 7560 ) N ;
    - u_clock_chain_15 sg13g2_buf_1 + PLACED ( 122880 7560 ) N ;
    - u_clock_chain_16 sg13g2_buf_1 + PLACED ( 130560 7560 ) N ;
    - u_clock_chain_17 sg13g2_buf_1 + PLACED ( 138240 7560 ) N ;
    - u_clock_chain_18 sg13g2_buf_1 + PLACED ( 145920 7560 ) N ;
    - u_clock_chain_19 sg13g2_buf_1 + PLACED ( 153600 7560 ) N ;
    - u_clock_chain_20 sg13g2_buf_1 + PLACED ( 161280 7560 ) N ;
    - u_clock_chain_21 sg13g2_buf_1 + PLACED ( 168960 7560 ) N ;
    - u_clock_chain_22 sg13g2_buf_1 + PLACED ( 176640 7560 ) N ;
    - u_clock_chain_23 sg13g2_buf_1 + PLACED ( 184320 7560 ) N ;
    - u_clock_chain_24 sg13g2_buf_1 + PLACED ( 192000 7560 ) N ;
    - u_clock_chain_25 sg13g2_buf_1 + PLACED ( 199680 7560 ) N ;
    - u_clock_chain_26 sg13g2_buf_1 + PLACED ( 207360 7560 ) N ;
    - u_clock_chain_27 sg13g2_buf_1 + PLACED ( 215040 7560 ) N ;
    - u_clock_chain_28 sg13g2_buf_1 + PLACED ( 222720 7560 ) N ;
    - u_clock_chain_29 sg13g2_buf_1 + PLACED ( 230400 7560 ) N ;
    - u_clock_chain_30 sg13g2_buf_1 + PLACED ( 238080 7560 ) N ;
    - u_clock_chain_31 sg13g2_buf_1 + PLACED ( 245760 7560 ) N ;
    - u_clock_chain_32 sg13g2_buf_1 + PLACED ( 253440 7560 ) N ;
    - u_clock_chain_33 sg13g2_buf_1 + PLACED ( 261120 7560 ) N ;
    - u_clock_chain_34 sg13g2_buf_1 + PLACED ( 268800 7560 ) N ;
    - u_clock_chain_35 sg13g2_buf_1 + PLACED ( 276480 7560 ) N ;
    - u_clock_chain_36 sg13g2_buf_1 + PLACED ( 284160 7560 ) N ;
    - u_clock_chain_37 sg13g2_buf_1 + PLACED ( 291840 7560 ) N ;
    - u_clock_chain_38 sg13g2_buf_1 + PLACED ( 299520 7560 ) N ;
    - u_clock_chain_39 sg13g2_buf_1 + PLACED ( 307200 7560 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 314880 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 0 20000 ) E ;
END PINS
NETS 41 ;
    - clk ( PIN clk ) ( u_clock_chain_0 A ) ;
    - chain_0 ( u_clock_chain_0 X ) ( u_clock_chain_1 A ) ;
    - chain_1 ( u_clock_chain_1 X ) ( u_clock_chain_2 A ) ;
    - chain_2 ( u_clock_chain_2 X ) ( u_clock_chain_3 A ) ;
    - chain_3 ( u_clock_chain_3 X ) ( u_clock_chain_4 A ) ;
    - chain_4 ( u_clock_chain_4 X ) ( u_clock_chain_5 A ) ;
    - chain_5 ( u_clock_chain_5 X ) ( u_clock_chain_6 A ) ;
    - chain_6 ( u_clock_chain_6 X ) ( u_clock_chain_7 A ) ;
    - chain_7 ( u_clock_chain_7 X ) ( u_clock_chain_8 A ) ;
    - chain_8 ( u_clock_chain_8 X ) ( u_clock_chain_9 A ) ;
    - chain_9 ( u_clock_chain_9 X ) ( u_clock_chain_10 A ) ;
    - chain_10 ( u_clock_chain_10 X ) ( u_clock_chain_11 A ) ;
    - chain_11 ( u_clock_chain_11 X ) ( u_clock_chain_12 A ) ;
    - chain_12 ( u_clock_chain_12 X ) ( u_clock_chain_13 A ) ;
    - chain_13 ( u_clock_chain_13 X ) ( u_clock_chain_14 A ) ;
    - chain_14 ( u_clock_chain_14 X ) ( u_clock_chain_15 A ) ;
    - chain_15 ( u_clock_chain_15 X ) ( u_clock_chain_16 A ) ;
    - chain_16 ( u_clock_chain_16 X ) ( u_clock_chain_17 A ) ;
    - chain_17 ( u_clock_chain_17 X ) ( u_clock_chain_18 A ) ;
    - chain_18 ( u_clock_chain_18 X ) ( u_clock_chain_19 A ) ;
    - chain_19 ( u_clock_chain_19 X ) ( u_clock_chain_20 A ) ;
    - chain_20 ( u_clock_chain_20 X ) ( u_clock_chain_21 A ) ;
    - chain_21 ( u_clock_chain_21 X ) ( u_clock_chain_22 A ) ;
    - chain_22 ( u_clock_chain_22 X ) ( u_clock_chain_23 A ) ;
    - chain_23 ( u_clock_chain_23 X ) ( u_clock_chain_24 A ) ;
    - chain_24 ( u_clock_chain_24 X ) ( u_clock_chain_25 A ) ;
    - chain_25 ( u_clock_chain_25 X ) ( u_clock_chain_26 A ) ;
    - chain_26 ( u_clock_chain_26 X ) ( u_clock_chain_27 A ) ;
    - chain_27 ( u_clock_chain_27 X ) ( u_clock_chain_28 A ) ;
    - chain_28 ( u_clock_chain_28 X ) ( u_clock_chain_29 A ) ;
    - chain_29 ( u_clock_chain_29 X ) ( u_clock_chain_30 A ) ;
    - chain_30 ( u_clock_chain_30 X ) ( u_clock_chain_31 A ) ;
    - chain_31 ( u_clock_chain_31 X ) ( u_clock_chain_32 A ) ;
    - chain_32 ( u_clock_chain_32 X ) ( u_clock_chain_33 A ) ;
    - chain_33 ( u_clock_chain_33 X ) ( u_clock_chain_34 A ) ;
    - chain_34 ( u_clock_chain_34 X ) ( u_clock_chain_35 A ) ;
    - chain_35 ( u_clock_chain_35 X ) ( u_clock_chain_36 A ) ;
    - chain_36 ( u_clock_chain_36 X ) ( u_clock_chain_37 A ) ;
    - chain_37 ( u_clock_chain_37 X ) ( u_clock_chain_38 A ) ;
    - chain_38 ( u_clock_chain_38 X ) ( u_clock_chain_39 A ) ;
    - chain_39 ( u_clock_chain_39 X ) ( u_flop CLK ) ;
END NETS
END DESIGN
