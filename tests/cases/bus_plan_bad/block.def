VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corrector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 10 ;
    - win_code[0] + NET win_code[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 1000 ) N ;
    - win_code[1] + NET win_code[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 2000 ) N ;
    - win_valid[0] + NET win_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 3000 ) N ;
    - win_hist_addr[0] + NET win_hist_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 4000 ) N ;
    - cor_code[0] + NET cor_code[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 5000 ) N ;
    - coef_addr[0] + NET coef_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 6000 ) N ;
    - coef_data[0] + NET coef_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 7000 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 8000 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 9000 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 9500 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
