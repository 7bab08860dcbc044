# expect: channels
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umnak_mod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 659200 329600 ) ;
COMPONENTS 8 ;
    - u_lane0 umnak_lane + FIXED ( 70000 171800 ) N ;
    - u_lane1 umnak_lane + FIXED ( 216000 171800 ) N ;
    - u_lane2 umnak_lane + FIXED ( 362000 171800 ) N ;
    - u_lane3 umnak_lane + FIXED ( 508000 171800 ) N ;
    - u_lane4 umnak_lane + FIXED ( 70000 12000 ) FS ;
    - u_lane5 umnak_lane + FIXED ( 216000 12000 ) FS ;
    - u_lane6 umnak_lane + FIXED ( 362000 12000 ) FS ;
    - u_lane7 umnak_lane + FIXED ( 508000 12000 ) FS ;
END COMPONENTS
END DESIGN
