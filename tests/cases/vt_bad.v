module ufp (a, b, y);
  input a;
  input b;
  output y;
  wire [3:0] n;

  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n[0]));
  NAND2xp5_ASAP7_75t_SL u1 (.A(n[0]), .B(b), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L u3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u4 (.A(n[3]), .Y(y));
  TAPCELL_ASAP7_75t_R tap0 ();
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  TAPCELL_ASAP7_75t_R tap3 ();
  TAPCELL_ASAP7_75t_R tap4 ();
endmodule
