module ufp_fifo_ram
  import ufp_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(FIFO_BEATS)
) (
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

  fakeregfile_64x64 u_fifo0 (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[0*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[0*SLICE_BITS +: SLICE_BITS])
  );

  fakeregfile_64x64 u_fifo1 (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[1*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[1*SLICE_BITS +: SLICE_BITS])
  );

  fakeregfile_64x64 u_fifo2 (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[2*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[2*SLICE_BITS +: SLICE_BITS])
  );

  fakeregfile_64x64 u_fifo3 (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[3*SLICE_BITS +: SLICE_BITS]),
    .wmask_in  (FULL_MASK),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[3*SLICE_BITS +: SLICE_BITS])
  );

endmodule
