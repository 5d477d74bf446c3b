module ecotop(clk, rst_n, data0, data2, wdata, addr, key, match_n, scan_out, sync_n, window_n);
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
  wire _400_;
  wire _401_;
  wire _402_;
  wire _403_;
  wire _404_;
  wire _405_;
  wire _406_;
  wire _407_;
  wire _408_;
  wire _409_;
  wire _410_;
  wire _411_;
  wire _412_;
  wire _413_;
  wire _414_;
  wire _415_;
  wire _416_;
  wire _417_;
  INVx1_ASAP7_75t_R _300_ (
    .A(rst_n),
    .Y(_400_)
  );
  OR2x2_ASAP7_75t_R _301_ (
    .A(_400_),
    .B(data0),
    .Y(_401_)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.window[0]$_SDFF_PN1_  (
    .CLK(clk),
    .D(_401_),
    .QN(window_n[0])
  );
  AND4x1_ASAP7_75t_R _302_ (
    .A(addr[4]),
    .B(addr[5]),
    .C(addr[6]),
    .D(addr[7]),
    .Y(_402_)
  );
  AND4x1_ASAP7_75t_R _303_ (
    .A(addr[0]),
    .B(addr[1]),
    .C(addr[2]),
    .D(_402_),
    .Y(_403_)
  );
  AND2x2_ASAP7_75t_R _304_ (
    .A(_403_),
    .B(addr[3]),
    .Y(_404_)
  );
  INVx1_ASAP7_75t_R _305_ (
    .A(_404_),
    .Y(_405_)
  );
  INVx1_ASAP7_75t_R _306_ (
    .A(window_n[1]),
    .Y(_406_)
  );
  AO22x1_ASAP7_75t_R _307_ (
    .A1(_404_),
    .A2(wdata),
    .B1(_405_),
    .B2(_406_),
    .Y(_407_)
  );
  AND2x2_ASAP7_75t_R _308_ (
    .A(rst_n),
    .B(_407_),
    .Y(_408_)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.window[1]$_SDFFE_PN0P_  (
    .CLK(clk),
    .D(_408_),
    .QN(window_n[1])
  );
  AND2x2_ASAP7_75t_R _309_ (
    .A(rst_n),
    .B(data2),
    .Y(_409_)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.window[2]$_SDFF_PN0_  (
    .CLK(clk),
    .D(_409_),
    .QN(window_n[2])
  );
  AND4x1_ASAP7_75t_R _310_ (
    .A(key[0]),
    .B(key[1]),
    .C(key[2]),
    .D(key[3]),
    .Y(_410_)
  );
  AND4x1_ASAP7_75t_R _311_ (
    .A(key[4]),
    .B(key[5]),
    .C(key[6]),
    .D(key[7]),
    .Y(_411_)
  );
  AND4x1_ASAP7_75t_R _312_ (
    .A(key[8]),
    .B(key[9]),
    .C(key[10]),
    .D(key[11]),
    .Y(_412_)
  );
  AND4x1_ASAP7_75t_R _313_ (
    .A(key[12]),
    .B(key[13]),
    .C(key[14]),
    .D(key[15]),
    .Y(_413_)
  );
  AND4x1_ASAP7_75t_R _314_ (
    .A(key[16]),
    .B(key[17]),
    .C(key[18]),
    .D(key[19]),
    .Y(_414_)
  );
  AND4x1_ASAP7_75t_R _315_ (
    .A(_410_),
    .B(_411_),
    .C(_412_),
    .D(_413_),
    .Y(_415_)
  );
  AND4x1_ASAP7_75t_R _316_ (
    .A(_414_),
    .B(key[20]),
    .C(key[21]),
    .D(rst_n),
    .Y(_416_)
  );
  AND2x2_ASAP7_75t_R _317_ (
    .A(_415_),
    .B(_416_),
    .Y(_417_)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.match$_SDFF_PN0_  (
    .CLK(clk),
    .D(_417_),
    .QN(match_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_sync.stage0$_DFF_P_  (
    .CLK(clk),
    .D(1'b0),
    .QN(sync_n)
  );
  TIELOx1_ASAP7_75t_R _318_ (
    .L(scan_out)
  );
endmodule
