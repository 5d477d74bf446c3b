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
TRACKS X 12 DO 630 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 270 STEP 48 LAYER M5 ;
TRACKS X 45 DO 839 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 270 STEP 48 LAYER M4 ;
GCELLGRID X 0 DO 54 STEP 570 ;
GCELLGRID Y 0 DO 23 STEP 570 ;
VIAS 1 ;
    - VIA45_1_1
      + VIARULE Via45Array_0 + CUTSIZE 24 24 + LAYERS M4 V4 M5 + CUTSPACING 24 24 + ENCLOSURE 12 0 0 12 ;
END VIAS
COMPONENTS 3 ;
    - u_hdr fakeram7_64x28 + FIXED ( 15552 2160 ) MY ;
    - u_in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) FS ;
    - u_out_buf BUFx2_ASAP7_75t_R + PLACED ( 8100 2430 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 28080 2430 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 28080 2160 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_in_reg CLK ) + USE CLOCK
      + ROUTED M5 ( 15012 0 ) ( * 2300 ) ;
    - data_in[0] ( PIN data_in[0] ) ( u_in_reg D ) + USE SIGNAL
      + ROUTED M4 ( 0 6252 ) ( 5500 * ) ;
    - data_out[0] ( PIN data_out[0] ) ( u_out_buf Y ) + USE SIGNAL
      + ROUTED M4 ( 8200 6348 ) ( 30240 * ) ;
END NETS
END DESIGN
