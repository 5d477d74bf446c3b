module ufp_error_fifo
  import ufp_pkg::*;
(
  input  logic                write_clk,
  input  logic                write_reset,
  input  logic                write_clear,
  input  logic                push,
  input  logic [TAG_BITS-1:0] push_tag,

  input  logic                read_clk,
  input  logic                read_reset,
  input  logic                read_clear,
  input  logic                read_active,
  input  logic                pop_enable,
  output logic                err_valid_core,
  output logic [TAG_BITS-1:0] err_tag_core,
  input  logic                err_pop,
  output logic                err_pending
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [TAG_BITS-1:0]     entry_tag [DEPTH];

  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_count_sync;
  logic                    full;
  logic                    write_take;

  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic                    read_take;

  // write side
  ufp_sync #(.WIDTH(POINTER_BITS)) u_sync_read (
    .clk   (write_clk),
    .reset (write_reset),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign read_count_sync = from_gray(read_gray_sync);
  assign full = write_count == (read_count_sync ^ POINTER_BITS'(DEPTH));
  assign write_take = push & ~full;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_count <= write_count + 1'b1;
      write_gray <= to_gray(write_count + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_take) begin
      entry_tag[write_count[INDEX_BITS-1:0]] <= push_tag;
    end
  end

  // read side
  ufp_sync #(.WIDTH(POINTER_BITS)) u_sync_write (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // an error is offered only in cycles that end with a tracker clock edge,
  // because err_pop may follow err_valid_core without a register
  assign err_pending = read_active & (write_gray_sync != read_gray);
  assign err_valid_core = err_pending & pop_enable;
  assign err_tag_core = entry_tag[read_count[INDEX_BITS-1:0]];
  assign read_take = err_valid_core & err_pop;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_count <= read_count + 1'b1;
      read_gray <= to_gray(read_count + 1'b1);
    end
  end

  // assertions
  no_lost_error: assert property (@(posedge write_clk) disable iff (write_reset)
    push |-> !full);

  write_gray_one_step: assert property (@(posedge write_clk) disable iff (write_reset)
    write_reset || $past(write_reset) || $past(write_clear) || $onehot0(write_gray ^ $past(write_gray)));

  read_gray_one_step: assert property (@(posedge read_clk) disable iff (read_reset)
    read_reset || $past(read_reset) || $past(read_clear) || $onehot0(read_gray ^ $past(read_gray)));

endmodule
