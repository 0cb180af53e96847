VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_ram ram_small + FIXED ( 0 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 17000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 17000 1350 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 17000 1620 ) N ;
    - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 17000 1890 ) N ;
END COMPONENTS
END DESIGN
