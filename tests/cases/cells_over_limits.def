VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_over_limits ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 8 ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_and NAND2xp33_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_or NOR2xp33_ASAP7_75t_SL + PLACED ( 2592 0 ) N ;
    - u_inverter INVx1_ASAP7_75t_SL + PLACED ( 3024 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 3888 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 4104 0 ) N ;
END COMPONENTS
END DESIGN
