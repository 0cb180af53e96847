VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greenfinch_dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 4 ;
    - u_corr0 corrector + FIXED ( 0 5000 ) N ;
    - u_corr1 corrector + FIXED ( 40000 5000 ) FN ;
    - u_north.valid_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 18000 ) N ;
    - u_north.previous_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 17730 ) N ;
END COMPONENTS
PINS 3 ;
    - in_code[0] + NET in_code[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 20000 ) N ;
    - in_code[1] + NET in_code[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30100 20000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30200 20000 ) N ;
END PINS
NETS 1 ;
    - in_valid ( PIN in_valid ) ( u_north.valid_q$_SDFF_PP0_ D ) + USE SIGNAL
      + ROUTED M4 ( 30200 20000 ) ( * 18135 ) ;
END NETS
END DESIGN
