VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 800 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - tie_shared_0 sg13g2_tielo + PLACED ( 20160 7560 ) N ;
    - load_0 sg13g2_buf_1 + PLACED ( 30240 7560 ) N ;
    - load_1 sg13g2_buf_1 + PLACED ( 35040 7560 ) N ;
    - load_2 sg13g2_buf_1 + PLACED ( 39840 7560 ) N ;
    - load_3 sg13g2_buf_1 + PLACED ( 44640 7560 ) N ;
    - load_4 sg13g2_buf_1 + PLACED ( 49440 7560 ) N ;
    - load_5 sg13g2_buf_1 + PLACED ( 54240 7560 ) N ;
    - load_6 sg13g2_buf_1 + PLACED ( 59040 7560 ) N ;
    - load_7 sg13g2_buf_1 + PLACED ( 63840 7560 ) N ;
    - load_8 sg13g2_buf_1 + PLACED ( 68640 7560 ) N ;
END COMPONENTS
NETS 1 ;
    - tie_shared_0_net ( tie_shared_0 L_LO ) ( load_0 A ) ( load_1 A ) ( load_2 A ) ( load_3 A ) ( load_4 A ) ( load_5 A ) ( load_6 A ) ( load_7 A ) ( load_8 A ) ;
END NETS
END DESIGN
