VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - _10_ sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - rebuffer11 sg13g2_buf_1 + PLACED ( 5760 3780 ) N ;
    - spare12 sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
END DESIGN
