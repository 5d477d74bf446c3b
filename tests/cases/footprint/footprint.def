VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 12960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 17280 2700 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_hdr fakeram7_64x28 + FIXED ( 15552 2160 ) MY ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15012 42 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6252 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 30198 6348 ) N ;
END PINS
END DESIGN
