module ufp_replay_ram
  import ufp_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic [1:0]           beat_enable,
  input  logic                 write,
  input  logic [SEQ_BITS-1:0]  address,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic [BEAT_BITS-1:0] read_beat0,
  output logic [BEAT_BITS-1:0] read_beat1
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  // clock gates beside the macros, one per clock pin
  // Each macro's clock runs only in the cycles that access it. A beat's two
  // halves share one enable net.
  logic [3:0] ram_clk;

  ufp_clock_gate u_gate_rpl0 (
    .clk         (clk),
    .enable      (beat_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[0])
  );

  ufp_clock_gate u_gate_rpl1 (
    .clk         (clk),
    .enable      (beat_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[1])
  );

  ufp_clock_gate u_gate_rpl2 (
    .clk         (clk),
    .enable      (beat_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[2])
  );

  ufp_clock_gate u_gate_rpl3 (
    .clk         (clk),
    .enable      (beat_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[3])
  );

  // beat 0, bits 127:0
  fakeram_256x128 u_rpl0 (
    .clk     (ram_clk[0]),
    .ce_in   (beat_enable[0]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[HALF_BITS-1:0]),
    .rd_out  (read_beat0[HALF_BITS-1:0])
  );

  // beat 1, bits 127:0
  fakeram_256x128 u_rpl1 (
    .clk     (ram_clk[1]),
    .ce_in   (beat_enable[1]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[HALF_BITS-1:0]),
    .rd_out  (read_beat1[HALF_BITS-1:0])
  );

  // beat 0, bits 255:128
  fakeram_256x128 u_rpl2 (
    .clk     (ram_clk[2]),
    .ce_in   (beat_enable[0]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[BEAT_BITS-1:HALF_BITS]),
    .rd_out  (read_beat0[BEAT_BITS-1:HALF_BITS])
  );

  // beat 1, bits 255:128
  fakeram_256x128 u_rpl3 (
    .clk     (ram_clk[3]),
    .ce_in   (beat_enable[1]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[BEAT_BITS-1:HALF_BITS]),
    .rd_out  (read_beat1[BEAT_BITS-1:HALF_BITS])
  );

endmodule
