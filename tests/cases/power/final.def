VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_gate ICGx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - _10_ BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - clk_pad_1 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_regs.r\[1\] DFFHQNx1_ASAP7_75t_R
      + PLACED ( 4000 0 ) N ;
    - g1 NAND2xp5_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 0 5000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_net ( clkbuf_0 Y ) ( u_gate CLK ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - gclk ( u_gate GCLK ) ( _10_ A )
      ( u_ram clk ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0 ;
    - gclk2 ( _10_ Y ) ( u_regs.r\[1\] CLK ) + USE CLOCK ;
    - d1 ( u_regs.r\[1\] QN ) ( g1 A ) ( clk_pad_1 A ) + USE SIGNAL
      + ROUTED M3 ( 4000 0 ) ( 5000 * ) VIA23
      NEW M2 ( 5000 0 ) ( * 100 ) ;
    - d2 ( clk_pad_1 Y ) ( g1 B ) ;
    - en ( g1 Y ) ( u_gate ENA ) ( u_regs.r\[1\] D ) + USE SIGNAL ;
END NETS
END DESIGN
