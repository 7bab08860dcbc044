VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umnak_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
COMPONENTS 5 ;
    - u_buffers.u_buf0.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_buffers.u_buf1.u_macro fakeram_256x128 + FIXED ( 20000 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 41000 1080 ) N ;
END COMPONENTS
END DESIGN
