VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO logic_tile
  CLASS CORE ;
  SIZE 5.4 BY 2.7 ;
END logic_tile

MACRO ram_side
  CLASS BLOCK ;
  SIZE 4.0 BY 9.0 ;
  PIN addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.000 0.024 1.024 ;
    END
  END addr[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 7.000 0.024 7.024 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.100 0.400 3.900 0.500 ;
    END
  END VDD
END ram_side

END LIBRARY
