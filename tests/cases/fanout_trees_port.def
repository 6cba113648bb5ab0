VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 180 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 180 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 15120 N DO 180 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 7680 18900 FS DO 180 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 7680 22680 N DO 180 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 7680 26460 FS DO 180 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 7680 30240 N DO 180 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 7680 34020 FS DO 180 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 7680 37800 N DO 180 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 7680 41580 FS DO 180 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 7680 45360 N DO 180 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 7680 49140 FS DO 180 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - drive sg13g2_buf_1 + PLACED ( 10080 26460 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 30240 15120 ) N ;
    - fanout2 sg13g2_inv_1 + PLACED ( 30240 37800 ) N ;
    - split3 sg13g2_buf_1 + PLACED ( 60000 45360 ) N ;
    - sink_0 sg13g2_nand2_1 + PLACED ( 15360 7560 ) N ;
    - sink_1 sg13g2_nand2_1 + PLACED ( 20160 7560 ) N ;
    - sink_2 sg13g2_nand2_1 + PLACED ( 24960 7560 ) N ;
    - sink_3 sg13g2_nand2_1 + PLACED ( 15360 49140 ) N ;
    - sink_4 sg13g2_nand2_1 + PLACED ( 20160 49140 ) N ;
    - sink_5 sg13g2_nand2_1 + PLACED ( 24960 49140 ) N ;
    - sink_6 sg13g2_nand2_1 + PLACED ( 40320 11340 ) N ;
    - sink_7 sg13g2_nand2_1 + PLACED ( 45120 11340 ) N ;
    - sink_8 sg13g2_nand2_1 + PLACED ( 49920 11340 ) N ;
    - sink_9 sg13g2_nand2_1 + PLACED ( 54720 11340 ) N ;
    - sink_10 sg13g2_nand2_1 + PLACED ( 40320 34020 ) N ;
    - sink_11 sg13g2_nand2_1 + PLACED ( 45120 34020 ) N ;
    - sink_12 sg13g2_nand2_1 + PLACED ( 49920 34020 ) N ;
    - sink_13 sg13g2_nand2_1 + PLACED ( 54720 34020 ) N ;
    - sink_14 sg13g2_nand2_1 + PLACED ( 70080 45360 ) N ;
    - sink_15 sg13g2_nand2_1 + PLACED ( 74880 45360 ) N ;
END COMPONENTS
PINS 5 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -130 ) ( 500 130 ) + PLACED ( 500 28350 ) N ;
    - q_root + NET root + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -130 ) ( 500 130 ) + PLACED ( 99500 7560 ) N ;
    - q_buffered + NET rebuffer1_net + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -130 ) ( 500 130 ) + PLACED ( 99500 18900 ) N ;
    - q_inverted + NET fanout2_net + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -130 ) ( 500 130 ) + PLACED ( 99500 37800 ) N ;
    - q_deep + NET split3_net + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -130 ) ( 500 130 ) + PLACED ( 99500 52920 ) N ;
END PINS
NETS 5 ;
    - din ( PIN din ) ( drive A ) + USE SIGNAL ;
    - root ( drive X ) ( sink_0 A ) ( sink_1 A ) ( sink_2 A ) ( sink_3 A ) ( sink_4 A ) ( sink_5 A ) ( rebuffer1 A ) ( fanout2 A ) ( PIN q_root ) + USE SIGNAL ;
    - rebuffer1_net ( rebuffer1 X ) ( sink_6 A ) ( sink_7 A ) ( sink_8 A ) ( sink_9 A ) ( PIN q_buffered ) + USE SIGNAL ;
    - fanout2_net ( fanout2 Y ) ( sink_10 A ) ( sink_11 A ) ( sink_12 A ) ( sink_13 A ) ( split3 A ) ( PIN q_inverted ) + USE SIGNAL ;
    - split3_net ( split3 X ) ( sink_14 A ) ( sink_15 A ) ( PIN q_deep ) + USE SIGNAL ;
END NETS
END DESIGN
