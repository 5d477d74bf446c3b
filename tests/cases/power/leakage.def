VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 8 ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_ram fakeram7_64x28 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
NETS 3 ;
    - a ( inv_0 A ) ( tie_0 H ) ( nand_0 A ) ;
    - b ( inv_0 Y ) ( nand_0 B ) ;
    - c ( nand_0 Y ) ( buf_0 A ) ;
END NETS
END DESIGN
