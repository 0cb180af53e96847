VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END SDFHx1_ASAP7_75t_R
END LIBRARY
