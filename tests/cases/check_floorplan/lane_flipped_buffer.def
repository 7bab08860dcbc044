# expect: orientation
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umnak_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 112968 145800 ) ;
COMPONENTS 5 ;
    - u_buffers.u_buf0.u_macro fakeram_256x128 + FIXED ( 24528 61248 ) N ;
    - u_buffers.u_buf1.u_macro fakeram_256x128 + FIXED ( 41248 61248 ) N ;
    - u_buffers.u_buf2.u_macro fakeram_256x128 + FIXED ( 95664 61248 ) N ;
    - u_coef.u_macro fakeram7_128x64 + FIXED ( 95664 39648 ) N ;
    - u_twiddle.u_macro fakeram7_256x32 + FIXED ( 576 19248 ) FN ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 56460 0 ) N ;
    - feed_valid + NET feed_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 100020 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 70020 145800 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
