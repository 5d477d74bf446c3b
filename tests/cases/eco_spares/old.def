VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecotop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 50220 ) ;
ROW ROW_0 asap7sc7p5t 2160 9450 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 9990 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 10530 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 10800 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 11070 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 20250 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 24840 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 25110 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 39960 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 47 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 2160 24840 ) FS ;
    - _201_ AND2x2_ASAP7_75t_R + PLACED ( 23004 9990 ) N ;
    - u_cfg.window\[0\]$_SDFF_PN0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24030 9990 ) N ;
    - _202_ AND4x1_ASAP7_75t_R + PLACED ( 44010 20250 ) N ;
    - _203_ AND4x1_ASAP7_75t_R + PLACED ( 44550 20250 ) N ;
    - _204_ AND2x2_ASAP7_75t_R + PLACED ( 43200 20250 ) N ;
    - _205_ INVx1_ASAP7_75t_R + PLACED ( 42660 20250 ) N ;
    - _206_ AND2x2_ASAP7_75t_R + PLACED ( 40500 20250 ) N ;
    - _207_ AND2x2_ASAP7_75t_R + PLACED ( 41040 20250 ) N ;
    - _208_ INVx1_ASAP7_75t_R + PLACED ( 25200 10800 ) FS ;
    - _209_ AND2x2_ASAP7_75t_R + PLACED ( 20142 10530 ) N ;
    - _210_ AND2x2_ASAP7_75t_R + PLACED ( 22518 11070 ) N ;
    - _211_ OR2x2_ASAP7_75t_R + PLACED ( 23598 11070 ) N ;
    - u_cfg.window\[1\]$_SDFFE_PN0P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24030 11070 ) N ;
    - _212_ INVx1_ASAP7_75t_R + PLACED ( 25164 9450 ) N ;
    - _213_ OR2x2_ASAP7_75t_R + PLACED ( 23004 9450 ) N ;
    - u_cfg.window\[2\]$_SDFF_PN1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24030 9450 ) N ;
    - _214_ AND4x1_ASAP7_75t_R + PLACED ( 55026 25110 ) N ;
    - _215_ AND4x1_ASAP7_75t_R + PLACED ( 55458 25110 ) N ;
    - _216_ AND4x1_ASAP7_75t_R + PLACED ( 55890 25110 ) N ;
    - _217_ AND4x1_ASAP7_75t_R + PLACED ( 56322 25110 ) N ;
    - _218_ AND4x1_ASAP7_75t_R + PLACED ( 56754 25110 ) N ;
    - _219_ AND2x2_ASAP7_75t_R + PLACED ( 57186 25110 ) N ;
    - _220_ AND4x1_ASAP7_75t_R + PLACED ( 57618 25110 ) N ;
    - _221_ AND2x2_ASAP7_75t_R + PLACED ( 58050 25110 ) N ;
    - _222_ AND2x2_ASAP7_75t_R + PLACED ( 58482 25110 ) N ;
    - _223_ AND2x2_ASAP7_75t_R + PLACED ( 58914 25110 ) N ;
    - u_cfg.match$_SDFF_PN0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 59346 25110 ) N ;
    - _224_ TIELOx1_ASAP7_75t_R + PLACED ( 30024 9990 ) N ;
    - u_sync.stage0$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30510 9990 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 97002 9450 ) N ;
    - spare_00_00 INVx2_ASAP7_75t_R + FIXED ( 18306 9990 ) N ;
    - spare_00_01 BUFx2_ASAP7_75t_R + FIXED ( 18522 9990 ) N ;
    - spare_00_02 NAND2x1_ASAP7_75t_R + FIXED ( 18792 9990 ) N ;
    - spare_00_03 NOR2x1_ASAP7_75t_R + FIXED ( 19116 9990 ) N ;
    - spare_00_04 XOR2x1_ASAP7_75t_R + FIXED ( 19440 9990 ) N ;
    - spare_00_05 XNOR2x1_ASAP7_75t_R + FIXED ( 20088 9990 ) N ;
    - spare_00_06 DFFHQNx1_ASAP7_75t_R + FIXED ( 20736 9990 ) N ;
    - spare_00_07 TIELOx1_ASAP7_75t_R + FIXED ( 21816 9990 ) N ;
    - spare_01_00 INVx2_ASAP7_75t_R + FIXED ( 78306 39960 ) FS ;
    - spare_01_01 BUFx2_ASAP7_75t_R + FIXED ( 78522 39960 ) FS ;
    - spare_01_02 NAND2x1_ASAP7_75t_R + FIXED ( 78792 39960 ) FS ;
    - spare_01_03 NOR2x1_ASAP7_75t_R + FIXED ( 79116 39960 ) FS ;
    - spare_01_04 XOR2x1_ASAP7_75t_R + FIXED ( 79440 39960 ) FS ;
    - spare_01_05 XNOR2x1_ASAP7_75t_R + FIXED ( 80088 39960 ) FS ;
    - spare_01_06 DFFHQNx1_ASAP7_75t_R + FIXED ( 80736 39960 ) FS ;
    - spare_01_07 TIELOx1_ASAP7_75t_R + FIXED ( 81816 39960 ) FS ;
END COMPONENTS
NETS 68 ;
    - addr\[0\] ( PIN addr[0] ) ( _202_ A ) + USE SIGNAL ;
    - addr\[1\] ( PIN addr[1] ) ( _202_ B ) + USE SIGNAL ;
    - addr\[2\] ( PIN addr[2] ) ( _202_ C ) + USE SIGNAL ;
    - addr\[3\] ( PIN addr[3] ) ( _202_ D ) + USE SIGNAL ;
    - addr\[4\] ( PIN addr[4] ) ( _203_ A ) + USE SIGNAL ;
    - addr\[5\] ( PIN addr[5] ) ( _203_ B ) + USE SIGNAL ;
    - addr\[6\] ( PIN addr[6] ) ( _203_ C ) + USE SIGNAL ;
    - addr\[7\] ( PIN addr[7] ) ( _203_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_cfg.window\[0\]$_SDFF_PN0_ CLK ) ( u_cfg.window\[1\]$_SDFFE_PN0P_ CLK ) ( u_cfg.window\[2\]$_SDFF_PN1_ CLK ) ( u_cfg.match$_SDFF_PN0_ CLK ) ( u_sync.stage0$_DFF_P_ CLK ) ( spare_00_06 CLK ) ( spare_01_06 CLK ) + USE CLOCK ;
    - data0 ( PIN data0 ) ( _201_ B ) + USE SIGNAL ;
    - data2 ( PIN data2 ) ( _213_ B ) + USE SIGNAL ;
    - key\[0\] ( PIN key[0] ) ( _214_ A ) + USE SIGNAL ;
    - key\[10\] ( PIN key[10] ) ( _216_ C ) + USE SIGNAL ;
    - key\[11\] ( PIN key[11] ) ( _216_ D ) + USE SIGNAL ;
    - key\[12\] ( PIN key[12] ) ( _217_ A ) + USE SIGNAL ;
    - key\[13\] ( PIN key[13] ) ( _217_ B ) + USE SIGNAL ;
    - key\[14\] ( PIN key[14] ) ( _217_ C ) + USE SIGNAL ;
    - key\[15\] ( PIN key[15] ) ( _217_ D ) + USE SIGNAL ;
    - key\[16\] ( PIN key[16] ) ( _218_ A ) + USE SIGNAL ;
    - key\[17\] ( PIN key[17] ) ( _218_ B ) + USE SIGNAL ;
    - key\[18\] ( PIN key[18] ) ( _218_ C ) + USE SIGNAL ;
    - key\[19\] ( PIN key[19] ) ( _218_ D ) + USE SIGNAL ;
    - key\[1\] ( PIN key[1] ) ( _214_ B ) + USE SIGNAL ;
    - key\[20\] ( PIN key[20] ) ( _219_ A ) + USE SIGNAL ;
    - key\[21\] ( PIN key[21] ) ( _219_ B ) + USE SIGNAL ;
    - key\[2\] ( PIN key[2] ) ( _214_ C ) + USE SIGNAL ;
    - key\[3\] ( PIN key[3] ) ( _214_ D ) + USE SIGNAL ;
    - key\[4\] ( PIN key[4] ) ( _215_ A ) + USE SIGNAL ;
    - key\[5\] ( PIN key[5] ) ( _215_ B ) + USE SIGNAL ;
    - key\[6\] ( PIN key[6] ) ( _215_ C ) + USE SIGNAL ;
    - key\[7\] ( PIN key[7] ) ( _215_ D ) + USE SIGNAL ;
    - key\[8\] ( PIN key[8] ) ( _216_ A ) + USE SIGNAL ;
    - key\[9\] ( PIN key[9] ) ( _216_ B ) + USE SIGNAL ;
    - match_n ( PIN match_n ) ( u_cfg.match$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( input1 A ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( output2 Y ) + USE SIGNAL ;
    - sync_n ( PIN sync_n ) ( u_sync.stage0$_DFF_P_ QN ) + USE SIGNAL ;
    - wdata ( PIN wdata ) ( _210_ B ) + USE SIGNAL ;
    - window_n\[0\] ( PIN window_n[0] ) ( u_cfg.window\[0\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - window_n\[1\] ( PIN window_n[1] ) ( _208_ A ) ( u_cfg.window\[1\]$_SDFFE_PN0P_ QN ) + USE SIGNAL ;
    - window_n\[2\] ( PIN window_n[2] ) ( u_cfg.window\[2\]$_SDFF_PN1_ QN ) ( output2 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( _201_ A ) ( _206_ A ) ( _207_ A ) ( _212_ A ) ( _223_ A ) + USE SIGNAL ;
    - _101_ ( _201_ Y ) ( u_cfg.window\[0\]$_SDFF_PN0_ D ) + USE SIGNAL ;
    - _102_ ( _202_ Y ) ( _204_ A ) + USE SIGNAL ;
    - _103_ ( _203_ Y ) ( _204_ B ) + USE SIGNAL ;
    - _104_ ( _204_ Y ) ( _205_ A ) ( _207_ B ) + USE SIGNAL ;
    - _105_ ( _205_ Y ) ( _206_ B ) + USE SIGNAL ;
    - _106_ ( _206_ Y ) ( _209_ A ) + USE SIGNAL ;
    - _107_ ( _207_ Y ) ( _210_ A ) + USE SIGNAL ;
    - _108_ ( _208_ Y ) ( _209_ B ) + USE SIGNAL ;
    - _109_ ( _209_ Y ) ( _211_ A ) + USE SIGNAL ;
    - _110_ ( _210_ Y ) ( _211_ B ) + USE SIGNAL ;
    - _111_ ( _211_ Y ) ( u_cfg.window\[1\]$_SDFFE_PN0P_ D ) + USE SIGNAL ;
    - _112_ ( _212_ Y ) ( _213_ A ) + USE SIGNAL ;
    - _113_ ( _213_ Y ) ( u_cfg.window\[2\]$_SDFF_PN1_ D ) + USE SIGNAL ;
    - _114_ ( _214_ Y ) ( _220_ A ) + USE SIGNAL ;
    - _115_ ( _215_ Y ) ( _220_ B ) + USE SIGNAL ;
    - _116_ ( _216_ Y ) ( _220_ C ) + USE SIGNAL ;
    - _117_ ( _217_ Y ) ( _220_ D ) + USE SIGNAL ;
    - _118_ ( _218_ Y ) ( _221_ A ) + USE SIGNAL ;
    - _119_ ( _219_ Y ) ( _221_ B ) + USE SIGNAL ;
    - _120_ ( _220_ Y ) ( _222_ A ) + USE SIGNAL ;
    - _121_ ( _221_ Y ) ( _222_ B ) + USE SIGNAL ;
    - _122_ ( _222_ Y ) ( _223_ B ) + USE SIGNAL ;
    - _123_ ( _223_ Y ) ( u_cfg.match$_SDFF_PN0_ D ) + USE SIGNAL ;
    - _124_ ( _224_ L ) ( u_sync.stage0$_DFF_P_ D ) + USE SIGNAL ;
    - spare_00_tie ( spare_00_00 A ) ( spare_00_01 A ) ( spare_00_02 A ) ( spare_00_02 B ) ( spare_00_03 A ) ( spare_00_03 B ) ( spare_00_04 A ) ( spare_00_04 B ) ( spare_00_05 A ) ( spare_00_05 B ) ( spare_00_06 D ) ( spare_00_07 L ) + USE SIGNAL ;
    - spare_01_tie ( spare_01_00 A ) ( spare_01_01 A ) ( spare_01_02 A ) ( spare_01_02 B ) ( spare_01_03 A ) ( spare_01_03 B ) ( spare_01_04 A ) ( spare_01_04 B ) ( spare_01_05 A ) ( spare_01_05 B ) ( spare_01_06 D ) ( spare_01_07 L ) + USE SIGNAL ;
END NETS
END DESIGN
