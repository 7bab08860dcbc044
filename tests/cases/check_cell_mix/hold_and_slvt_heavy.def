VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umnak_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - u_mac.sum_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_mac.sum_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - _102_ NOR2xp33_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - _103_ AO21x1_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - FILLER_2 DECAPx4_ASAP7_75t_R + PLACED ( 9500 1080 ) N ;
END COMPONENTS
END DESIGN
