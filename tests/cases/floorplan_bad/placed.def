VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_ram ram_small + FIXED ( 1000 1000 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 4000 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5200 3000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 12000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 20000 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 192 ) + PLACED ( 10000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 20000 12000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - q0 ( u_flop0 QN ) ( u_flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop1 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) ( u_flop1 SE ) ( u_flop2 SE ) + USE SIGNAL ;
END NETS
END DESIGN
