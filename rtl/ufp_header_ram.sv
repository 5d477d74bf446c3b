module ufp_header_ram
  import ufp_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   enable,
  input  logic                   write,
  input  logic [5:0]             address,
  input  logic [HEADER_BITS-1:0] write_data,
  output logic [HEADER_BITS-1:0] read_data
);

  // clock gates beside the macros, one per clock pin
  logic clk_lo;
  logic clk_hi;

  ufp_clock_gate u_gate_lo (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (clk_lo)
  );

  ufp_clock_gate u_gate_hi (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (clk_hi)
  );

  // header bits 27:0
  fakeram7_64x28 u_hdr_lo (
    .clk     (clk_lo),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[SLOT_BITS-1:0]),
    .rd_out  (read_data[SLOT_BITS-1:0])
  );

  // header bits 55:28
  fakeram7_64x28 u_hdr_hi (
    .clk     (clk_hi),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[HEADER_BITS-1:SLOT_BITS]),
    .rd_out  (read_data[HEADER_BITS-1:SLOT_BITS])
  );

endmodule
