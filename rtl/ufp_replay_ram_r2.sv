// Replay memory of the derivative with two 256x256 macros (configuration ufp_r2), with the module
// interface of the four-macro wrapper.
//
// Bits are mapped by slice: macro 0 holds bits 127:0 of both beats of a flit and macro 1 bits 255:128,
// so that each macro's pin edge meets its own half of the twin register and of the replay capture.
// Beat 0 is held for its flit's beat 1 and both macros are written once, with both beats' halves.
// A read of either beat reads both macros at the flit's address; each beat's halves come from the
// two macros' outputs, so reads keep the four-macro wrapper's timing, stalls included.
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

  logic [BEAT_BITS-1:0]   beat0_held;
  logic                   access;
  logic [1:0]             ram_clk;
  logic [2*HALF_BITS-1:0] ram_read [2];

  // beat 0 of the flit being written, until its beat 1
  always_ff @(posedge clk) begin
    if (write & beat_enable[0]) begin
      beat0_held <= write_data;
    end
  end

  // a write takes the macros with beat 1, a read with either beat
  assign access = write ? beat_enable[1] : |beat_enable;

  // clock gates beside the macros, one per clock pin, both on the access enable
  ufp_clock_gate u_gate_rpl0 (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[0])
  );

  ufp_clock_gate u_gate_rpl1 (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[1])
  );

  // bits 127:0 of beat 1 above those of beat 0
  fakeram7_256x256 u_rpl0 (
    .clk     (ram_clk[0]),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({write_data[HALF_BITS-1:0], beat0_held[HALF_BITS-1:0]}),
    .rd_out  (ram_read[0])
  );

  // bits 255:128 of beat 1 above those of beat 0
  fakeram7_256x256 u_rpl1 (
    .clk     (ram_clk[1]),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({write_data[BEAT_BITS-1:HALF_BITS], beat0_held[BEAT_BITS-1:HALF_BITS]}),
    .rd_out  (ram_read[1])
  );

  assign read_beat0 = {ram_read[1][HALF_BITS-1:0], ram_read[0][HALF_BITS-1:0]};
  assign read_beat1 = {ram_read[1][2*HALF_BITS-1:HALF_BITS], ram_read[0][2*HALF_BITS-1:HALF_BITS]};

endmodule
