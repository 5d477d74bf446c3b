module ecotop (clk,
    rst_n,
    data0,
    data2,
    wdata,
    addr,
    key,
    match_n,
    scan_out,
    sync_n,
    window_n);
 input clk;
 input rst_n;
 input data0;
 input data2;
 input wdata;
 input [7:0] addr;
 input [21:0] key;
 output match_n;
 output scan_out;
 output sync_n;
 output [2:0] window_n;

 wire net1;
 wire _101_;
 wire _102_;
 wire _103_;
 wire _104_;
 wire _105_;
 wire _106_;
 wire _107_;
 wire _108_;
 wire _109_;
 wire _110_;
 wire _111_;
 wire _112_;
 wire _113_;
 wire _114_;
 wire _115_;
 wire _116_;
 wire _117_;
 wire _118_;
 wire _119_;
 wire _120_;
 wire _121_;
 wire _122_;
 wire _123_;
 wire _124_;
 wire spare_00_tie;
 wire spare_01_tie;

 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(net1));
 AND2x2_ASAP7_75t_R _201_ (.A(net1),
    .B(data0),
    .Y(_101_));
 DFFHQNx1_ASAP7_75t_R \u_cfg.window[0]$_SDFF_PN0_  (.CLK(clk),
    .D(_101_),
    .QN(window_n[0]));
 AND4x1_ASAP7_75t_R _202_ (.A(addr[0]),
    .B(addr[1]),
    .C(addr[2]),
    .D(addr[3]),
    .Y(_102_));
 AND4x1_ASAP7_75t_R _203_ (.A(addr[4]),
    .B(addr[5]),
    .C(addr[6]),
    .D(addr[7]),
    .Y(_103_));
 AND2x2_ASAP7_75t_R _204_ (.A(_102_),
    .B(_103_),
    .Y(_104_));
 INVx1_ASAP7_75t_R _205_ (.A(_104_),
    .Y(_105_));
 AND2x2_ASAP7_75t_R _206_ (.A(net1),
    .B(_105_),
    .Y(_106_));
 AND2x2_ASAP7_75t_R _207_ (.A(net1),
    .B(_104_),
    .Y(_107_));
 INVx1_ASAP7_75t_R _208_ (.A(window_n[1]),
    .Y(_108_));
 AND2x2_ASAP7_75t_R _209_ (.A(_106_),
    .B(_108_),
    .Y(_109_));
 AND2x2_ASAP7_75t_R _210_ (.A(_107_),
    .B(wdata),
    .Y(_110_));
 OR2x2_ASAP7_75t_R _211_ (.A(_109_),
    .B(_110_),
    .Y(_111_));
 DFFHQNx1_ASAP7_75t_R \u_cfg.window[1]$_SDFFE_PN0P_  (.CLK(clk),
    .D(_111_),
    .QN(window_n[1]));
 INVx1_ASAP7_75t_R _212_ (.A(net1),
    .Y(_112_));
 OR2x2_ASAP7_75t_R _213_ (.A(_112_),
    .B(data2),
    .Y(_113_));
 DFFHQNx1_ASAP7_75t_R \u_cfg.window[2]$_SDFF_PN1_  (.CLK(clk),
    .D(_113_),
    .QN(window_n[2]));
 AND4x1_ASAP7_75t_R _214_ (.A(key[0]),
    .B(key[1]),
    .C(key[2]),
    .D(key[3]),
    .Y(_114_));
 AND4x1_ASAP7_75t_R _215_ (.A(key[4]),
    .B(key[5]),
    .C(key[6]),
    .D(key[7]),
    .Y(_115_));
 AND4x1_ASAP7_75t_R _216_ (.A(key[8]),
    .B(key[9]),
    .C(key[10]),
    .D(key[11]),
    .Y(_116_));
 AND4x1_ASAP7_75t_R _217_ (.A(key[12]),
    .B(key[13]),
    .C(key[14]),
    .D(key[15]),
    .Y(_117_));
 AND4x1_ASAP7_75t_R _218_ (.A(key[16]),
    .B(key[17]),
    .C(key[18]),
    .D(key[19]),
    .Y(_118_));
 AND2x2_ASAP7_75t_R _219_ (.A(key[20]),
    .B(key[21]),
    .Y(_119_));
 AND4x1_ASAP7_75t_R _220_ (.A(_114_),
    .B(_115_),
    .C(_116_),
    .D(_117_),
    .Y(_120_));
 AND2x2_ASAP7_75t_R _221_ (.A(_118_),
    .B(_119_),
    .Y(_121_));
 AND2x2_ASAP7_75t_R _222_ (.A(_120_),
    .B(_121_),
    .Y(_122_));
 AND2x2_ASAP7_75t_R _223_ (.A(net1),
    .B(_122_),
    .Y(_123_));
 DFFHQNx1_ASAP7_75t_R \u_cfg.match$_SDFF_PN0_  (.CLK(clk),
    .D(_123_),
    .QN(match_n));
 TIELOx1_ASAP7_75t_R _224_ (.L(_124_));
 DFFHQNx1_ASAP7_75t_R \u_sync.stage0$_DFF_P_  (.CLK(clk),
    .D(_124_),
    .QN(sync_n));
 BUFx2_ASAP7_75t_R output2 (.A(window_n[2]),
    .Y(scan_out));
 INVx2_ASAP7_75t_R spare_00_00 (.A(spare_00_tie));
 BUFx2_ASAP7_75t_R spare_00_01 (.A(spare_00_tie));
 NAND2x1_ASAP7_75t_R spare_00_02 (.A(spare_00_tie),
    .B(spare_00_tie));
 NOR2x1_ASAP7_75t_R spare_00_03 (.A(spare_00_tie),
    .B(spare_00_tie));
 XOR2x1_ASAP7_75t_R spare_00_04 (.A(spare_00_tie),
    .B(spare_00_tie));
 XNOR2x1_ASAP7_75t_R spare_00_05 (.A(spare_00_tie),
    .B(spare_00_tie));
 DFFHQNx1_ASAP7_75t_R spare_00_06 (.CLK(clk),
    .D(spare_00_tie));
 TIELOx1_ASAP7_75t_R spare_00_07 (.L(spare_00_tie));
 INVx2_ASAP7_75t_R spare_01_00 (.A(spare_01_tie));
 BUFx2_ASAP7_75t_R spare_01_01 (.A(spare_01_tie));
 NAND2x1_ASAP7_75t_R spare_01_02 (.A(spare_01_tie),
    .B(spare_01_tie));
 NOR2x1_ASAP7_75t_R spare_01_03 (.A(spare_01_tie),
    .B(spare_01_tie));
 XOR2x1_ASAP7_75t_R spare_01_04 (.A(spare_01_tie),
    .B(spare_01_tie));
 XNOR2x1_ASAP7_75t_R spare_01_05 (.A(spare_01_tie),
    .B(spare_01_tie));
 DFFHQNx1_ASAP7_75t_R spare_01_06 (.CLK(clk),
    .D(spare_01_tie));
 TIELOx1_ASAP7_75t_R spare_01_07 (.L(spare_01_tie));
endmodule
