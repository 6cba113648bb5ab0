VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 800 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - tie_shared_0 sg13g2_tielo + PLACED ( 20160 7560 ) N ;
    - load_0 sg13g2_buf_1 + PLACED ( 170400 7560 ) N ;
END COMPONENTS
NETS 1 ;
    - tie_shared_0_net ( tie_shared_0 L_LO ) ( load_0 A )
      + ROUTED Metal2 ( 21000 9000 ) ( 21000 20000 )
      NEW Metal3 ( 21000 20000 ) ( 171000 20000 )
      NEW Metal2 ( 171000 20000 ) ( 171000 9000 ) ;
END NETS
END DESIGN
