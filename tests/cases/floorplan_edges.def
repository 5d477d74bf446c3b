VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101520 112320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 2160 109890 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_replay.u_ram.u_rpl0 fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_replay.u_ram.u_rpl1 fakeram_256x128 + FIXED ( 29160 4320 ) N ;
    - u_fifo_ram.u_fifo0 fakeregfile_64x64 + FIXED ( 50760 50016 ) FN ;
    - u_fifo_ram.u_fifo1 fakeregfile_64x64 + FIXED ( 72360 77136 ) N ;
    - u_response_queue.u_header_ram.u_hdr_lo fakeram7_64x28 + FIXED ( 2160 104160 ) FN ;
    - spare_00_16 DFFHQNx1_ASAP7_75t_R + FIXED ( 80028 40500 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 80028 60210 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
