module ufp_crc_tree
  import ufp_pkg::*;
#(
  parameter int HALF_BITS = BEAT_BITS / 2,
  parameter logic [CRC_BITS*HALF_BITS-1:0] MASKS = '0
) (
  input  logic [HALF_BITS-1:0] data,
  output logic [CRC_BITS-1:0]  term
);

  // MASKS holds one row of input bits for each CRC bit
  always_comb begin
    for (int i = 0; i < CRC_BITS; i++) begin
      term[i] = ^(data & MASKS[i*HALF_BITS +: HALF_BITS]);
    end
  end

endmodule
