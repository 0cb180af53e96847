VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO ram_small
  CLASS BLOCK ;
  SIZE 16.0 BY 16.0 ;
END ram_small

MACRO block_small
  CLASS BLOCK ;
  SIZE 20.0 BY 20.0 ;
END block_small

END LIBRARY
