VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52920 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_gate_ingress ICGx2_ASAP7_75t_L + PLACED ( 25920 2970 ) N ;
    - spare_00_00 INVx2_ASAP7_75t_R + FIXED ( 12960 2430 ) N ;
    - spare_00_01 NAND2x1_ASAP7_75t_R + FIXED ( 13176 2430 ) N ;
    - spare_00_02 DFFHQNx1_ASAP7_75t_R + FIXED ( 13500 2430 ) N ;
    - spare_00_03 TIELOx1_ASAP7_75t_R + FIXED ( 14580 2430 ) N ;
    - spare_01_00 INVx2_ASAP7_75t_R + FIXED ( 37260 3510 ) N ;
    - spare_01_01 NAND2x1_ASAP7_75t_R + FIXED ( 37476 3510 ) N ;
    - spare_01_02 DFFHQNx1_ASAP7_75t_R + FIXED ( 37800 3510 ) N ;
    - spare_01_03 TIELOx1_ASAP7_75t_R + FIXED ( 38880 3510 ) N ;
    - u_config_sync.cfg_window\[0\]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 2970 ) N ;
    - u_config_sync.cfg_window\[1\]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 35640 2970 ) N ;
END COMPONENTS
NETS 7 ;
    - spare_00_tie ( spare_00_00 A ) ( spare_00_02 D ) ( spare_00_03 L ) + USE SIGNAL ;
    - spare_01_tie ( spare_01_01 A ) ( spare_01_01 B ) ( spare_01_02 D ) ( spare_01_03 L ) + USE SIGNAL ;
    - gclk_ingress ( u_gate_ingress GCLK ) ( spare_00_02 CLK ) ( spare_01_02 CLK ) ( u_config_sync.cfg_window\[0\]$_SDFFE_PP0P_ CLK ) ( u_config_sync.cfg_window\[1\]$_SDFFE_PP0P_ CLK ) + USE CLOCK ;
    - _22647_ ( u_config_sync.cfg_window\[0\]$_SDFFE_PP0P_ QN ) ( spare_00_01 A ) + USE SIGNAL ;
    - net86 ( u_config_sync.cfg_window\[1\]$_SDFFE_PP0P_ QN ) ( spare_00_01 B ) ( spare_01_00 A ) + USE SIGNAL ;
    - eco_window_1_d ( spare_00_01 Y ) ( u_config_sync.cfg_window\[1\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - eco_window_d\[0\] ( spare_01_00 Y ) ( u_config_sync.cfg_window\[0\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
