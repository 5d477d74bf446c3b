module ufp_tag_store
  import ufp_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(FIFO_FLITS)
) (
  input  logic                  write_clk,
  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [TAG_BITS-1:0]   write_tag,
  input  logic [1:0]            write_framing,

  input  logic [INDEX_BITS-1:0] read_index,
  output logic [TAG_BITS-1:0]   read_tag,
  output logic [1:0]            read_framing
);

  logic [TAG_BITS-1:0] entry_tag [FIFO_FLITS];
  logic [1:0]          entry_framing [FIFO_FLITS];

  // no reset: an entry is read only after the write pointer that covers it has crossed
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entry_tag[write_index] <= write_tag;
      entry_framing[write_index] <= write_framing;
    end
  end

  assign read_tag = entry_tag[read_index];
  assign read_framing = entry_framing[read_index];

endmodule
