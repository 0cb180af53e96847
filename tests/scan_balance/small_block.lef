# Abstract of small_block for the scan stitch test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 4.000 10.000 4.024 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 4.400 10.000 4.424 ;
    END
  END scan_en
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 4.800 10.000 4.824 ;
    END
  END scan_mode
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 5.200 10.000 5.224 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 5.600 10.000 5.624 ;
    END
  END data_out
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 6.000 10.000 6.024 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 6.400 10.000 6.424 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 6.800 10.000 6.824 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.616 7.200 10.000 7.224 ;
    END
  END scan_out[1]
  OBS
    LAYER M1 ;
      RECT 0 0 10 8 ;
  END
END small_block

END LIBRARY
