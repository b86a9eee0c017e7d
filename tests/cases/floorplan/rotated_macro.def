VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slp_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85320 78030 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1560 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_queue.u_macro fakeram7_256x32 + FIXED ( 540 35490 ) FN ;
    - u_chan0.u_macro fakeregfile_64x64 + FIXED ( 34300 49490 ) N ;
    - u_chan1.u_macro fakeregfile_64x64 + FIXED ( 42660 49490 ) W ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 79929 18 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 19 )
        + PLACED ( 80112 18 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 85320 26010 ) ;
END BLOCKAGES
END DESIGN
