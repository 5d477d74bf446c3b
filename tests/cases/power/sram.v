module tiny (clk, mclk, ce, wen, ren);
  input clk;
  input mclk;
  input ce;
  input wen;
  input ren;
  wire n1;
  wire g1;

  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(n1));
  ICGx2_ASAP7_75t_L u_gate (.CLK(n1), .ENA(ce), .SE(1'b0), .GCLK(g1));
  fakeram_256x128 \u_ram.u_r0  (.clk(g1), .ce_in(ce), .we_in(1'b0), .addr_in({ce, ce}), .rd_out());
  fakeregfile_64x64 u_rf (.wclk(mclk), .wen_in(wen), .rclk(n1), .ren_in(ren));
endmodule
