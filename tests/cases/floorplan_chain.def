VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101520 112320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 10044 2160 ) FS ;
    - u_invert CKINVDCx16_ASAP7_75t_R + PLACED ( 20034 2160 ) FS ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 30024 2160 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 101478 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 101478 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 101478 3000 ) N ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 101478 4000 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_first SE ) ( u_second SE ) + USE SIGNAL ;
    - clock ( PIN clock ) ( u_first CLK ) ( u_second CLK ) + USE SIGNAL ;
    - first_qn ( u_first QN ) ( u_invert A ) + USE SIGNAL ;
    - first_q ( u_invert Y ) ( u_second SI ) + USE SIGNAL ;
    - second_qn ( u_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
