module ufp (core_clk, mem_clk, scan_en, d, q);
  input core_clk;
  input mem_clk;
  input scan_en;
  input d;
  output [1:0] q;
  wire trunk;
  wire [3:0] enable;
  wire clk_ingress;
  wire clk_replay;
  wire clk_assembly;
  wire [5:0] n;

  // trunk and three of the four gates
  BUFx6f_ASAP7_75t_R clk_trunk_1 (.A(core_clk), .Y(trunk));
  ICGx1_ASAP7_75t_R \u_gate_ingress.u_icg  (.CLK(trunk), .ENA(enable[0]), .SE(scan_en), .GCLK(clk_ingress));
  ICGx1_ASAP7_75t_R \u_gate_replay.u_icg  (.CLK(trunk), .ENA(enable[1]), .SE(scan_en), .GCLK(clk_replay));
  ICGx1_ASAP7_75t_R \u_gate_assembly.u_icg  (.CLK(trunk), .ENA(enable[2]), .SE(scan_en), .GCLK(clk_assembly));

  // enable flops on the ungated branch
  DFFHQNx1_ASAP7_75t_R \u_gate_control.enable[0]$_DFF_P_  (.CLK(trunk), .D(d), .QN(enable[0]));
  DFFHQNx1_ASAP7_75t_R \u_gate_control.enable[1]$_DFF_P_  (.CLK(trunk), .D(d), .QN(enable[1]));
  DFFHQNx1_ASAP7_75t_R \u_gate_control.enable[2]$_DFF_P_  (.CLK(trunk), .D(d), .QN(enable[2]));
  DFFHQNx1_ASAP7_75t_R \u_gate_control.enable[3]$_DFF_P_  (.CLK(trunk), .D(d), .QN(enable[3]));

  // regional flops
  DFFHQNx1_ASAP7_75t_R \u_ingress_core.beat[0]$_DFF_P_  (.CLK(clk_ingress), .D(d), .QN(n[0]));
  SDFHx1_ASAP7_75t_R \u_replay.phase[0]$_SDFF_PP0_  (.CLK(clk_replay), .D(d), .SE(scan_en), .SI(n[0]), .QN(n[1]));
  BUFx4f_ASAP7_75t_R clk_leaf_1 (.A(clk_assembly), .Y(n[5]));
  DFFHQNx1_ASAP7_75t_R \u_transmit.valid$_DFF_P_  (.CLK(n[5]), .D(d), .QN(n[2]));
  DFFHQNx1_ASAP7_75t_R \u_tracker.count[0]$_DFF_P_  (.CLK(n[5]), .D(n[2]), .QN(n[3]));

  // the clock used as data
  NAND2xp5_ASAP7_75t_R u_stray (.A(trunk), .B(d), .Y(n[4]));

  // other domains stay out of the count
  DFFHQNx1_ASAP7_75t_R \u_ingress_mem.phase$_DFF_P_  (.CLK(mem_clk), .D(n[4]), .QN(q[0]));
  fakeram_256x128 \u_replay.u_ram.u_rpl0  (.clk(clk_replay), .rd_out({ q[1], n[3] }), .we_in(1'b0), .ce_in(d),
    .addr_in({ 8{1'b0} }), .wd_in({ n[1], n[2] }));
endmodule
