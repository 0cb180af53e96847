VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - u_block0 block_small + FIXED ( 0 60000 ) N ;
    - u_block1 block_small + FIXED ( 0 20000 ) N ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 50000 50270 ) N ;
END COMPONENTS
END DESIGN
