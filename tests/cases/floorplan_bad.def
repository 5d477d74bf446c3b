VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192564 129870 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3486 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 2160 127440 N DO 3486 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_replay_ram.u_rpl0 fakeram_256x128 + FIXED ( 2160 2160 ) S ;
    - u_near BUFx2_ASAP7_75t_R + PLACED ( 19440 50220 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 60210 ) N ;
END COMPONENTS
PINS 3 ;
    - rsp_valid + NET rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 192522 100032 ) N ;
    - phy_valid + NET phy_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 96000 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 192522 40032 ) N ;
END PINS
NETS 3 ;
    - rsp_valid ( PIN rsp_valid ) ( u_near A ) + USE SIGNAL ;
    - phy_valid ( PIN phy_valid ) ( u_plain QN ) + USE SIGNAL ;
    - n1 ( u_near Y ) ( u_plain D ) + USE SIGNAL ;
END NETS
END DESIGN
