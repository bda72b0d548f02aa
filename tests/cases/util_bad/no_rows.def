VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lacewing_mctx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2667360 684180 ) ;
COMPONENTS 2 ;
    - u_tie_high sg13g2_tiehi + PLACED ( 20160 22680 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 40320 22680 ) N ;
END COMPONENTS
END DESIGN
