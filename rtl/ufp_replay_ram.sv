module ufp_replay_ram
  import ufp_pkg::*;
(
  input  logic                 clk,
  input  logic [1:0]           beat_enable,
  input  logic                 write,
  input  logic [SEQ_BITS-1:0]  address,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic [BEAT_BITS-1:0] read_beat0,
  output logic [BEAT_BITS-1:0] read_beat1
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  // beat 0, bits 127:0
  fakeram_256x128 u_rpl0 (
    .clk     (clk),
    .ce_in   (beat_enable[0]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[HALF_BITS-1:0]),
    .rd_out  (read_beat0[HALF_BITS-1:0])
  );

  // beat 1, bits 127:0
  fakeram_256x128 u_rpl1 (
    .clk     (clk),
    .ce_in   (beat_enable[1]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[HALF_BITS-1:0]),
    .rd_out  (read_beat1[HALF_BITS-1:0])
  );

  // beat 0, bits 255:128
  fakeram_256x128 u_rpl2 (
    .clk     (clk),
    .ce_in   (beat_enable[0]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[BEAT_BITS-1:HALF_BITS]),
    .rd_out  (read_beat0[BEAT_BITS-1:HALF_BITS])
  );

  // beat 1, bits 255:128
  fakeram_256x128 u_rpl3 (
    .clk     (clk),
    .ce_in   (beat_enable[1]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[BEAT_BITS-1:HALF_BITS]),
    .rd_out  (read_beat1[BEAT_BITS-1:HALF_BITS])
  );

endmodule
