module ufp_ingress_mem
  import ufp_pkg::*;
#(
  parameter int TRACKED_FLITS = 32,
  localparam int ADDRESS_BITS = $clog2(FIFO_BEATS),
  localparam int INDEX_BITS = $clog2(FIFO_FLITS),
  localparam int POINTER_BITS = INDEX_BITS + 1,
  localparam int RELEASE_BITS = POINTER_BITS + 1
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [BEAT_BITS-1:0]    rd_data,
  input  logic [TAG_BITS-1:0]     rd_tag,
  input  logic                    rd_last,
  input  logic                    rd_valid,
  output logic                    rd_ready,
  input  logic                    err_valid,
  input  logic [TAG_BITS-1:0]     err_tag,

  output logic                    fifo_write_enable,
  output logic [ADDRESS_BITS-1:0] fifo_write_address,
  output logic [BEAT_BITS-1:0]    fifo_write_data,
  output logic                    tag_write_enable,
  output logic [INDEX_BITS-1:0]   tag_write_index,
  output logic [TAG_BITS-1:0]     tag_write_tag,
  output logic [1:0]              tag_write_framing,
  output logic                    err_push,
  output logic [TAG_BITS-1:0]     err_push_tag,
  output logic                    crossing_clear,

  output logic [POINTER_BITS-1:0] wr_flit_gray,
  input  logic [POINTER_BITS-1:0] rd_flit_gray,
  input  logic [RELEASE_BITS-1:0] release_gray,
  input  logic                    core_ready
);

  localparam int COUNT_BITS = RELEASE_BITS;
  localparam logic [COUNT_BITS-1:0] BEAT_LIMIT = COUNT_BITS'(FIFO_BEAT_HOLD_LIMIT);
  localparam logic [COUNT_BITS-1:0] FLIT_LIMIT = COUNT_BITS'(TRACKED_FLITS - 1);

  function automatic logic [RELEASE_BITS-1:0] to_gray(input logic [RELEASE_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [RELEASE_BITS-1:0] from_gray(input logic [RELEASE_BITS-1:0] gray);
    logic [RELEASE_BITS-1:0] value;
    value[RELEASE_BITS-1] = gray[RELEASE_BITS-1];
    for (int i = RELEASE_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic                    core_ready_sync;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [RELEASE_BITS-1:0] release_gray_sync;
  logic [2:0]              clear_stage;
  logic                    crossing_open;
  logic [POINTER_BITS-1:0] read_flits;
  logic [RELEASE_BITS-1:0] released_flits;

  logic                    accept;
  logic                    keep;
  logic                    phase;
  logic                    drop_pending;
  logic                    first_half;

  logic                    input_clk;
  logic                    input_valid;
  logic [BEAT_BITS-1:0]    input_data;
  logic [TAG_BITS-1:0]     input_tag;
  logic                    input_last;
  logic                    input_second;
  logic                    write_beat;
  logic [POINTER_BITS-1:0] write_flit;
  logic [POINTER_BITS-1:0] write_flit_next;
  logic [TAG_BITS-1:0]     first_tag;
  logic                    first_mismatch;

  logic [COUNT_BITS-1:0]   flit_count;
  logic [POINTER_BITS-1:0] fifo_flits;
  logic [COUNT_BITS-1:0]   held_beats;
  logic [COUNT_BITS-1:0]   unreleased_flits;
  logic                    beats_full;
  logic                    flits_full;

  logic                    err_valid_held;
  logic [TAG_BITS-1:0]     err_tag_held;

  // pointers and ready from the core side
  ufp_sync u_sync_ready (
    .clk   (clk),
    .reset (reset),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  ufp_sync #(.WIDTH(POINTER_BITS)) u_sync_read (
    .clk   (clk),
    .reset (reset),
    .d     (rd_flit_gray),
    .q     (read_gray_sync)
  );

  ufp_sync #(.WIDTH(RELEASE_BITS)) u_sync_release (
    .clk   (clk),
    .reset (reset),
    .d     (release_gray),
    .q     (release_gray_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_flits <= '0;
      released_flits <= '0;
    end else begin
      read_flits <= POINTER_BITS'(from_gray({1'b0, read_gray_sync}));
      released_flits <= from_gray(release_gray_sync);
    end
  end

  // crossing clear
  // the crossing opens only after core_ready has been seen high on four
  // consecutive edges, and the published pointers clear three edges after a
  // memory reset. Both delays cover the core side's synchronizers, so that
  // neither side acts on the other's stale or changing pointers.
  always_ff @(posedge clk) begin
    clear_stage <= {clear_stage[1:0], reset | ~core_ready_sync};
  end

  assign crossing_clear = clear_stage[2];
  assign crossing_open = core_ready_sync & (clear_stage == 3'b000);

  // beat phase and split read drop
  assign accept = rd_valid & rd_ready;
  assign keep = accept & ~drop_pending;
  assign first_half = phase & ~drop_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else if (accept) begin
      phase <= ~phase;
    end
  end

  // a beat left over from a read split by a core reset is taken and dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_pending <= 1'b0;
    end else if (clear_stage != 3'b000) begin
      drop_pending <= phase;
    end else if (accept) begin
      drop_pending <= 1'b0;
    end
  end

  // input register
  ufp_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= rd_data;
    input_tag <= rd_tag;
    input_last <= rd_last;
    input_second <= first_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= keep;
    end
  end

  // fifo and tag store write
  assign write_beat = input_valid & crossing_open;

  assign write_flit_next = write_flit + 1'b1;

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      write_flit <= '0;
      wr_flit_gray <= '0;
    end else if (write_beat & input_second) begin
      write_flit <= write_flit_next;
      wr_flit_gray <= POINTER_BITS'(to_gray({1'b0, write_flit_next}));
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat & ~input_second) begin
      first_tag <= input_tag;
      first_mismatch <= input_last;
    end
  end

  assign fifo_write_enable = write_beat;
  assign fifo_write_address = {write_flit[INDEX_BITS-1:0], input_second};
  assign fifo_write_data = input_data;

  assign tag_write_enable = write_beat & input_second;
  assign tag_write_index = write_flit[INDEX_BITS-1:0];
  assign tag_write_tag = first_tag;
  assign tag_write_framing = {1'b0, first_mismatch} + {1'b0, ~input_last};

  // occupancy from acceptance
  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      flit_count <= '0;
    end else if (keep & ~first_half) begin
      flit_count <= flit_count + 1'b1;
    end
  end

  assign fifo_flits = flit_count[POINTER_BITS-1:0] - read_flits;
  assign held_beats = {fifo_flits, 1'b0} - COUNT_BITS'(first_half);
  assign unreleased_flits = flit_count - released_flits;

  // rd_valid enters only at the select, to keep the port path short
  assign beats_full = keep ? (held_beats >= BEAT_LIMIT - 1'b1) : (held_beats >= BEAT_LIMIT);
  assign flits_full = (keep & ~first_half) ? (unreleased_flits >= FLIT_LIMIT - 1'b1) : (unreleased_flits >= FLIT_LIMIT);

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= crossing_open & ~beats_full & ~flits_full;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // late error capture
  always_ff @(posedge clk) begin
    if (reset) begin
      err_valid_held <= 1'b0;
    end else begin
      err_valid_held <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid) begin
      err_tag_held <= err_tag;
    end
  end

  assign err_push = err_valid_held & crossing_open;
  assign err_push_tag = err_tag_held;

  // assertions
  tracked_flits_range: assert property (@(posedge clk)
    TRACKED_FLITS >= 16 && TRACKED_FLITS <= 48);

  no_fifo_overflow: assert property (@(posedge clk) disable iff (reset)
    crossing_open |-> held_beats <= COUNT_BITS'(FIFO_BEATS));

  no_slot_overwrite: assert property (@(posedge clk) disable iff (reset)
    write_beat |-> POINTER_BITS'(write_flit - read_flits) < POINTER_BITS'(FIFO_FLITS));

  no_tracker_overflow: assert property (@(posedge clk) disable iff (reset)
    crossing_open |-> unreleased_flits < COUNT_BITS'(TRACKED_FLITS));

  write_gray_one_step: assert property (@(posedge clk) disable iff (reset)
    reset || $past(reset) || $past(crossing_clear) || $onehot0(wr_flit_gray ^ $past(wr_flit_gray)));

endmodule
