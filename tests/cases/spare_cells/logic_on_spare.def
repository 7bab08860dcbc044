# expect: inputs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
    - spare_00_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 6480 5400 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_00_tie_low ( spare_00_tielo L ) ( spare_00_nand2 A ) ( spare_00_flop D ) ;
    - n1 ( u_logic Y ) ( spare_00_nand2 B ) ;
    - n2 ( spare_00_nand2 Y ) ( u_load A ) ;
END NETS
END DESIGN
