VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 800 BY 1 STEP 480 0 ;
COMPONENTS 23 ;
    - spare_c0r0_0_nand2_0 sg13g2_nand2_1 + PLACED ( 20160 7560 ) N ;
    - spare_c0r0_0_nand2_1 sg13g2_nand2_1 + PLACED ( 24960 7560 ) N ;
    - spare_c0r0_0_nor2_0 sg13g2_nor2_1 + PLACED ( 29760 7560 ) N ;
    - spare_c0r0_0_nor2_1 sg13g2_nor2_1 + PLACED ( 34560 7560 ) N ;
    - spare_c0r0_0_inv_0 sg13g2_inv_1 + PLACED ( 39360 7560 ) N ;
    - spare_c0r0_0_inv_1 sg13g2_inv_1 + PLACED ( 44160 7560 ) N ;
    - spare_c0r0_0_nand3_0 sg13g2_nand3_1 + PLACED ( 48960 7560 ) N ;
    - spare_c0r0_0_a21oi_0 sg13g2_a21oi_1 + PLACED ( 53760 7560 ) N ;
    - spare_c0r0_0_o21ai_0 sg13g2_o21ai_1 + PLACED ( 58560 7560 ) N ;
    - spare_c0r0_0_a22oi_0 sg13g2_a22oi_1 + PLACED ( 63360 7560 ) N ;
    - spare_c0r0_0_xor2_0 sg13g2_xor2_1 + PLACED ( 68160 7560 ) N ;
    - spare_c0r0_0_xnor2_0 sg13g2_xnor2_1 + PLACED ( 72960 7560 ) N ;
    - spare_c0r0_0_mux2_0 sg13g2_mux2_1 + PLACED ( 77760 7560 ) N ;
    - spare_c0r0_0_buf_0 sg13g2_buf_2 + PLACED ( 82560 7560 ) N ;
    - spare_c0r0_0_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 87360 7560 ) N ;
    - spare_c0r0_0_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 92160 7560 ) N ;
    - tie_shared_0 sg13g2_tielo + PLACED ( 7680 11340 ) FS ;
    - tie_shared_1 sg13g2_tielo + PLACED ( 12480 11340 ) FS ;
    - tie_shared_2 sg13g2_tielo + PLACED ( 17280 11340 ) FS ;
    - tie_shared_3 sg13g2_tielo + PLACED ( 22080 11340 ) FS ;
    - tie_shared_4 sg13g2_tielo + PLACED ( 26880 11340 ) FS ;
    - _100_ sg13g2_buf_1 + PLACED ( 250080 7560 ) N ;
    - clockgate_0 sg13g2_lgcp_1 + PLACED ( 260160 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100000 200000 ) S ;
END PINS
NETS 8 ;
    - tie_low_0 ( tie_shared_0 L_LO ) ( spare_c0r0_0_nand2_0 B ) ( spare_c0r0_0_nand2_1 A ) ( spare_c0r0_0_nand2_1 B ) ( spare_c0r0_0_nor2_0 A ) ( spare_c0r0_0_nor2_0 B ) ( spare_c0r0_0_nor2_1 A ) ( spare_c0r0_0_nor2_1 B ) ( spare_c0r0_0_inv_0 A ) ;
    - tie_low_1 ( tie_shared_1 L_LO ) ( spare_c0r0_0_inv_1 A ) ( spare_c0r0_0_nand3_0 A ) ( spare_c0r0_0_nand3_0 B ) ( spare_c0r0_0_nand3_0 C ) ( spare_c0r0_0_a21oi_0 A1 ) ( spare_c0r0_0_a21oi_0 A2 ) ( spare_c0r0_0_a21oi_0 B1 ) ( spare_c0r0_0_o21ai_0 A1 ) ;
    - tie_low_2 ( tie_shared_2 L_LO ) ( spare_c0r0_0_o21ai_0 A2 ) ( spare_c0r0_0_o21ai_0 B1 ) ( spare_c0r0_0_a22oi_0 A1 ) ( spare_c0r0_0_a22oi_0 A2 ) ( spare_c0r0_0_a22oi_0 B1 ) ( spare_c0r0_0_a22oi_0 B2 ) ( spare_c0r0_0_xor2_0 A ) ( spare_c0r0_0_xor2_0 B ) ;
    - tie_low_3 ( tie_shared_3 L_LO ) ( spare_c0r0_0_xnor2_0 A ) ( spare_c0r0_0_xnor2_0 B ) ( spare_c0r0_0_mux2_0 A0 ) ( spare_c0r0_0_mux2_0 A1 ) ( spare_c0r0_0_mux2_0 S ) ( spare_c0r0_0_buf_0 A ) ( spare_c0r0_0_sdfrbpq_0 D ) ( spare_c0r0_0_sdfrbpq_0 SCD ) ;
    - tie_low_4 ( tie_shared_4 L_LO ) ( spare_c0r0_0_sdfrbpq_0 SCE ) ( spare_c0r0_0_sdfrbpq_0 RESET_B ) ( spare_c0r0_0_sdfrbpq_1 D ) ( spare_c0r0_0_sdfrbpq_1 SCD ) ( spare_c0r0_0_sdfrbpq_1 SCE ) ( spare_c0r0_0_sdfrbpq_1 RESET_B ) ;
    - logic_net ( _100_ X ) ( spare_c0r0_0_nand2_0 A ) ;
    - clk ( PIN clk ) ( clockgate_0 CLK ) ( _100_ A ) ;
    - gated_clk ( clockgate_0 GCLK ) ( spare_c0r0_0_sdfrbpq_0 CLK ) ( spare_c0r0_0_sdfrbpq_1 CLK ) ;
END NETS
END DESIGN
