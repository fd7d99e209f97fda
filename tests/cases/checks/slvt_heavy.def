VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_nand0 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
END COMPONENTS
END DESIGN
