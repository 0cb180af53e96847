VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32000 20000 ) ;
COMPONENTS 31 ;
    - u_capture.u_capture_ram.u_macro ram_side + FIRM ( 6528 576 ) N ;
    - u_history.u_history_ram.u_macro ram_side + FIXED ( 10528 576 ) FN ;
    - u_chain0.stage0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 10530 ) N ;
    - u_chain0.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 11880 10530 ) N ;
    - u_chain0.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 10260 11070 ) N ;
    - u_chain1.stage0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 11610 ) N ;
    - u_chain1.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 11880 11610 ) N ;
    - u_chain1.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 10260 12150 ) N ;
    - u_chain2.stage0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 12690 ) N ;
    - u_chain2.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 11880 12690 ) N ;
    - u_chain2.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 10260 13230 ) N ;
    - u_chain3.stage0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 13770 ) N ;
    - u_chain3.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 11880 13770 ) N ;
    - u_chain3.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 10260 14310 ) N ;
    - u_logic0 logic_tile + PLACED ( 17000 1080 ) N ;
    - u_logic1 logic_tile + PLACED ( 17000 4080 ) N ;
    - u_logic2 logic_tile + PLACED ( 17000 7080 ) N ;
    - u_logic3 logic_tile + PLACED ( 17000 10080 ) N ;
    - u_logic4 logic_tile + PLACED ( 17000 13080 ) N ;
    - u_logic5 logic_tile + PLACED ( 17000 16080 ) N ;
    - u_logic6 logic_tile + PLACED ( 22600 1080 ) N ;
    - u_logic7 logic_tile + PLACED ( 22600 4080 ) N ;
    - u_logic8 logic_tile + PLACED ( 22600 7080 ) N ;
    - u_logic9 logic_tile + PLACED ( 22600 10080 ) N ;
    - u_logic10 logic_tile + PLACED ( 22600 13080 ) N ;
    - u_logic11 logic_tile + PLACED ( 22600 16080 ) N ;
    - u_logic12 logic_tile + PLACED ( 800 16080 ) N ;
    - u_logic13 logic_tile + PLACED ( 6200 16080 ) N ;
    - u_logic14 logic_tile + PLACED ( 11600 16080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 15000 7290 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 13500 10530 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 4320 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 5400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 6480 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 7560 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 8640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 9720 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 10800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 11880 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 12960 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -192 -12 ) ( 192 12 ) + PLACED ( 32000 14040 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 4528 540 ) ( 16528 9576 ) ;
END BLOCKAGES
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.stage0 SI ) + USE SIGNAL ;
    - u_chain0.q0 ( u_chain0.stage0 QN ) ( u_chain0.stage1 SI ) + USE SIGNAL ;
    - u_chain0.q1 ( u_chain0.stage1 QN ) ( u_chain0.stage2 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0.stage2 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.stage0 SI ) + USE SIGNAL ;
    - u_chain1.q0 ( u_chain1.stage0 QN ) ( u_chain1.stage1 SI ) + USE SIGNAL ;
    - u_chain1.q1 ( u_chain1.stage1 QN ) ( u_chain1.stage2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1.stage2 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.stage0 SI ) + USE SIGNAL ;
    - u_chain2.q0 ( u_chain2.stage0 QN ) ( u_chain2.stage1 SI ) + USE SIGNAL ;
    - u_chain2.q1 ( u_chain2.stage1 QN ) ( u_chain2.stage2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2.stage2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.stage0 SI ) + USE SIGNAL ;
    - u_chain3.q0 ( u_chain3.stage0 QN ) ( u_chain3.stage1 SI ) + USE SIGNAL ;
    - u_chain3.q1 ( u_chain3.stage1 QN ) ( u_chain3.stage2 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3.stage2 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain0.stage0 SE ) ( u_chain0.stage1 SE ) ( u_chain0.stage2 SE ) ( u_chain1.stage0 SE ) ( u_chain1.stage1 SE ) ( u_chain1.stage2 SE ) ( u_chain2.stage0 SE ) ( u_chain2.stage1 SE ) ( u_chain2.stage2 SE ) ( u_chain3.stage0 SE ) ( u_chain3.stage1 SE ) ( u_chain3.stage2 SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_chain0.stage0 CLK ) ( u_chain0.stage1 CLK ) ( u_chain0.stage2 CLK ) ( u_chain1.stage0 CLK ) ( u_chain1.stage1 CLK ) ( u_chain1.stage2 CLK ) ( u_chain2.stage0 CLK ) ( u_chain2.stage1 CLK ) ( u_chain2.stage2 CLK ) ( u_chain3.stage0 CLK ) ( u_chain3.stage1 CLK ) ( u_chain3.stage2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
