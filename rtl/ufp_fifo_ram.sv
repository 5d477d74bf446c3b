module ufp_fifo_ram
  import ufp_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(FIFO_BEATS)
) (
  input  logic                    test_enable,

  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [BEAT_BITS-1:0]    write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [BEAT_BITS-1:0]    read_data
);

  localparam int SLICE_BITS = 64;
  localparam logic [SLICE_BITS-1:0] FULL_MASK = '1;

  // clock gates beside the macros, one per clock pin
  // The write clocks run only in the cycles that write a beat and the read
  // clocks only in those that read one.
  logic [3:0] ram_write_clk;
  logic [3:0] ram_read_clk;

  ufp_clock_gate u_gate_write0 (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_write_clk[0])
  );

  ufp_clock_gate u_gate_read0 (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_read_clk[0])
  );

  ufp_clock_gate u_gate_write1 (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_write_clk[1])
  );

  ufp_clock_gate u_gate_read1 (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_read_clk[1])
  );

  ufp_clock_gate u_gate_write2 (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_write_clk[2])
  );

  ufp_clock_gate u_gate_read2 (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_read_clk[2])
  );

  ufp_clock_gate u_gate_write3 (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_write_clk[3])
  );

  ufp_clock_gate u_gate_read3 (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_read_clk[3])
  );

  fakeregfile_64x64 u_fifo0 (
    .wclk      (ram_write_clk[0]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[0*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (ram_read_clk[0]),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[0*SLICE_BITS +: SLICE_BITS])
  );

  fakeregfile_64x64 u_fifo1 (
    .wclk      (ram_write_clk[1]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[1*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (ram_read_clk[1]),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[1*SLICE_BITS +: SLICE_BITS])
  );

  fakeregfile_64x64 u_fifo2 (
    .wclk      (ram_write_clk[2]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[2*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (ram_read_clk[2]),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[2*SLICE_BITS +: SLICE_BITS])
  );

  fakeregfile_64x64 u_fifo3 (
    .wclk      (ram_write_clk[3]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[3*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (ram_read_clk[3]),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[3*SLICE_BITS +: SLICE_BITS])
  );

endmodule
