module ufp_ingress_core
  import ufp_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(FIFO_BEATS),
  localparam int INDEX_BITS = $clog2(FIFO_FLITS),
  localparam int POINTER_BITS = INDEX_BITS + 1,
  localparam int RELEASE_BITS = POINTER_BITS + 1
) (
  input  logic                    clk,
  input  logic                    clk_free,
  input  logic                    reset,
  input  logic                    mem_reset,
  input  logic                    assembly_enable,

  input  logic [POINTER_BITS-1:0] wr_flit_gray,
  output logic [POINTER_BITS-1:0] rd_flit_gray,
  output logic [RELEASE_BITS-1:0] release_gray,
  output logic                    core_ready,
  output logic                    mem_reset_core,
  output logic                    crossing_active,
  output logic                    crossing_clear,

  output logic                    fifo_read_enable,
  output logic [ADDRESS_BITS-1:0] fifo_read_address,
  input  logic [BEAT_BITS-1:0]    fifo_read_data,
  output logic [INDEX_BITS-1:0]   tag_read_index,
  input  logic [TAG_BITS-1:0]     tag_read_tag,
  input  logic [1:0]              tag_read_framing,

  output logic                    alloc_valid,
  output logic [TAG_BITS-1:0]     alloc_tag,
  output logic                    ev_framing,
  output logic [BEAT_BITS-1:0]    beat_data,
  input  logic                    read_beat,
  input  logic                    advance,
  input  logic                    release_pulse,
  input  logic                    tracker_empty,

  output logic                    ingress_idle,
  output logic                    ingress_wake
);

  // core_ready stays low this long after a reset, longer than the memory
  // side's round trip through its ready synchronizer, its clear stages and
  // the write pointer synchronizer (about 11 cycles)
  localparam int RESTART_CYCLES = 12;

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

  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_flits;
  logic [3:0]              restart_count;
  logic [2:0]              hold;

  logic [POINTER_BITS-1:0] alloc_pointer;
  logic [POINTER_BITS-1:0] alloc_pointer_next;
  logic [POINTER_BITS-1:0] alloc_gray;
  logic                    flit_visible;
  logic                    alloc_next;
  logic                    alloc_event;
  logic [1:0]              alloc_framing;
  logic [2:0]              framing_owed;
  logic [2:0]              framing_total;

  logic [RELEASE_BITS-1:0] release_count;
  logic                    release_step;

  logic                    read_step;
  logic [ADDRESS_BITS:0]   read_pointer;
  logic [ADDRESS_BITS:0]   read_pointer_next;
  logic                    m_valid;
  logic                    i_valid;
  logic                    flits_unread;

  // synchronizers
  ufp_sync u_sync_mem_reset (
    .clk   (clk_free),
    .reset (reset),
    .d     (mem_reset),
    .q     (mem_reset_core)
  );

  ufp_sync #(.WIDTH(POINTER_BITS)) u_sync_write (
    .clk   (clk_free),
    .reset (reset),
    .d     (wr_flit_gray),
    .q     (write_gray_sync)
  );

  assign write_flits = POINTER_BITS'(from_gray({1'b0, write_gray_sync}));

  // crossing control
  always_ff @(posedge clk_free) begin
    if (reset || mem_reset_core) begin
      restart_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready && tracker_empty) begin
      if (restart_count == 4'(RESTART_CYCLES - 1)) begin
        core_ready <= 1'b1;
      end else begin
        restart_count <= restart_count + 1'b1;
      end
    end
  end

  // pointers clear three cycles after core_ready falls, so that the memory
  // side has seen core_ready low before they move
  always_ff @(posedge clk_free) begin
    hold <= {hold[1:0], reset | ~core_ready};
  end

  assign crossing_clear = hold[2];
  assign crossing_active = core_ready & (hold == 3'b000) & ~mem_reset_core;

  // allocation, held until the tracker's clock takes it
  // no stage may be added on this path. A late error for a flit reaches the
  // tracker no earlier than the flit's allocation only because the error
  // pointer and the write pointer cross with the same synchronizer depth.
  assign flit_visible = write_gray_sync != alloc_gray;
  assign alloc_next = crossing_active & flit_visible & (~alloc_valid | assembly_enable);
  assign alloc_pointer_next = alloc_pointer + 1'b1;
  assign tag_read_index = alloc_pointer[INDEX_BITS-1:0];

  always_ff @(posedge clk_free) begin
    if (crossing_clear) begin
      alloc_pointer <= '0;
      alloc_gray <= '0;
    end else if (alloc_next) begin
      alloc_pointer <= alloc_pointer_next;
      alloc_gray <= POINTER_BITS'(to_gray({1'b0, alloc_pointer_next}));
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      alloc_valid <= 1'b0;
      alloc_tag <= '0;
    end else if (!crossing_active) begin
      alloc_valid <= 1'b0;
    end else if (alloc_next) begin
      alloc_valid <= 1'b1;
      alloc_tag <= tag_read_tag;
    end else if (assembly_enable) begin
      alloc_valid <= 1'b0;
    end
  end

  // one framing event per mismatched beat
  always_ff @(posedge clk_free) begin
    if (reset) begin
      alloc_event <= 1'b0;
      alloc_framing <= '0;
    end else begin
      alloc_event <= alloc_next;
      alloc_framing <= tag_read_framing;
    end
  end

  assign framing_total = framing_owed + (alloc_event ? {1'b0, alloc_framing} : 3'd0);

  always_ff @(posedge clk_free) begin
    if (reset) begin
      framing_owed <= '0;
      ev_framing <= 1'b0;
    end else begin
      framing_owed <= framing_total - 3'(framing_total != 3'd0);
      ev_framing <= framing_total != 3'd0;
    end
  end

  // release counter
  assign release_step = release_pulse & assembly_enable;

  always_ff @(posedge clk_free) begin
    if (crossing_clear) begin
      release_count <= '0;
      release_gray <= '0;
    end else if (release_step) begin
      release_count <= release_count + 1'b1;
      release_gray <= to_gray(release_count + 1'b1);
    end
  end

  // fifo read, stages M and I
  assign read_step = advance & assembly_enable;
  assign fifo_read_enable = read_beat & read_step & crossing_active;
  assign fifo_read_address = read_pointer[ADDRESS_BITS-1:0];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      read_pointer <= '0;
      rd_flit_gray <= '0;
    end else if (fifo_read_enable) begin
      read_pointer <= read_pointer_next;
      rd_flit_gray <= POINTER_BITS'(to_gray({1'b0, read_pointer_next[ADDRESS_BITS:1]}));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
      i_valid <= 1'b0;
    end else if (read_step) begin
      m_valid <= fifo_read_enable;
      i_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_step & m_valid) begin
      beat_data <= fifo_read_data;
    end
  end

  // region idle and wake
  assign flits_unread = alloc_pointer != read_pointer[ADDRESS_BITS:1];
  assign ingress_wake = flit_visible | ~crossing_active;
  assign ingress_idle = ~ingress_wake & ~alloc_valid & ~flits_unread & ~read_pointer[0] & ~m_valid & ~i_valid;

  // assertions
  no_empty_read: assert property (@(posedge clk_free) disable iff (reset)
    fifo_read_enable |-> flits_unread);

  visible_in_range: assert property (@(posedge clk_free) disable iff (reset)
    crossing_active |-> POINTER_BITS'(write_flits - alloc_pointer) <= POINTER_BITS'(FIFO_FLITS));

  read_gray_one_step: assert property (@(posedge clk_free) disable iff (reset)
    reset || $past(reset) || $past(crossing_clear) || $onehot0(rd_flit_gray ^ $past(rd_flit_gray)));

  release_gray_one_step: assert property (@(posedge clk_free) disable iff (reset)
    reset || $past(reset) || $past(crossing_clear) || $onehot0(release_gray ^ $past(release_gray)));

  framing_owed_bounded: assert property (@(posedge clk_free) disable iff (reset)
    alloc_event |-> framing_owed <= 3'd5);

endmodule
