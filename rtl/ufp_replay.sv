module ufp_replay
  import ufp_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 ack_valid,
  input  logic [4:0]           ack_count,
  input  logic                 ack_replay,
  input  logic [SEQ_BITS-1:0]  ack_seq,

  input  logic                 asm_flit_issued,
  input  logic                 asm_idle,
  output logic                 hold_new,
  output logic                 window_full,

  input  logic                 advance,
  input  logic                 pipe_empty,
  input  logic                 twin_valid,
  input  logic [BEAT_BITS-1:0] twin_data,
  input  logic                 twin_last,
  input  logic [3:0]           twin_data_left,

  output logic                 marker_valid,
  output logic                 marker_last,
  output logic [SEQ_BITS-1:0]  marker_seq,
  output logic [3:0]           marker_run,
  output logic                 replay_valid,
  output logic [BEAT_BITS-1:0] replay_data,
  output logic                 replay_last,

  output logic                 ev_replay,
  output logic                 ev_ignored,
  output logic                 unacked_zero
);

  localparam int POINTER_BITS = SEQ_BITS + 1;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DRAIN,
    PHASE_MARKERS,
    PHASE_STREAM
  } phase_t;

  // acknowledgment word at the pins
  logic                    ack_held_valid;
  logic [4:0]              ack_held_count;
  logic                    ack_held_replay;
  logic [SEQ_BITS-1:0]     ack_held_seq;

  // window
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] acked_pointer;
  logic [POINTER_BITS-1:0] unacked;
  logic [SEQ_BITS-1:0]     offset;
  logic                    count_fits;
  logic                    seq_fits;
  logic                    ack_accept;
  logic                    replay_accept;
  logic [POINTER_BITS-1:0] request_start;
  logic                    request_valid;
  logic [POINTER_BITS-1:0] request_start_held;
  logic [POINTER_BITS-1:0] outstanding;
  logic [3:0]              data_left [REPLAY_SLOTS];

  // sequencing
  phase_t                  phase;
  logic [POINTER_BITS-1:0] pending_start;
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic                    issue_beat;
  logic                    issue_marker;
  logic [3:0]              marker_count;
  logic                    drain_done;
  logic                    markers_done;
  logic                    stream_done;
  logic                    issue_marker_beat;
  logic                    issue_read;
  logic                    read_due;
  phase_t                  phase_next;
  logic                    issue_beat_next;
  logic                    issue_marker_next;
  logic [POINTER_BITS-1:0] fetch_pointer_next;
  logic                    read_due_next;

  // read stage R (macro output) and stage Q (read register)
  logic                    read_valid;
  logic                    read_last;
  logic [SEQ_BITS-1:0]     read_slot;
  logic                    read_hold;
  logic                    held_valid;
  logic                    held_marker;
  logic                    held_last;

  // macros
  logic [1:0]              ram_enable;
  logic [SEQ_BITS-1:0]     ram_address;
  logic [BEAT_BITS-1:0]    ram_beat0;
  logic [BEAT_BITS-1:0]    ram_beat1;

  // acknowledgment capture
  // The word is taken on the ungated clock so that none is lost while the
  // region clock restarts. The region stops only when every flit is
  // acknowledged, so a word seen then is either ignored or changes nothing.
  always_ff @(posedge clk_free) begin
    if (reset) begin
      ack_held_valid <= 1'b0;
    end else begin
      ack_held_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    if (ack_valid) begin
      ack_held_count <= ack_count;
      ack_held_replay <= ack_replay;
      ack_held_seq <= ack_seq;
    end
  end

  // acknowledgment checks against the flits stored and not acknowledged
  assign unacked = write_pointer - acked_pointer;
  assign offset = ack_held_seq - acked_pointer[SEQ_BITS-1:0];
  assign count_fits = POINTER_BITS'(ack_held_count) <= unacked;
  assign seq_fits = (SEQ_BITS'(ack_held_count) <= offset) & (POINTER_BITS'(offset) < unacked);
  assign ack_accept = ack_held_valid & count_fits;
  assign replay_accept = ack_accept & ack_held_replay & seq_fits;

  // the replay start as a pointer within 256 flits behind the write pointer
  assign request_start[SEQ_BITS-1:0] = ack_held_seq;
  assign request_start[SEQ_BITS] = (ack_held_seq < write_pointer[SEQ_BITS-1:0]) ? write_pointer[SEQ_BITS] : ~write_pointer[SEQ_BITS];

  always_ff @(posedge clk_free) begin
    if (reset) begin
      ev_replay <= 1'b0;
      ev_ignored <= 1'b0;
    end else begin
      ev_replay <= replay_accept;
      ev_ignored <= ack_held_valid & ~(count_fits & (~ack_held_replay | seq_fits));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acked_pointer <= '0;
    end else if (ack_accept) begin
      acked_pointer <= acked_pointer + POINTER_BITS'(ack_held_count);
    end
  end

  // issued flits against acknowledgments, for the 256-flit window
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (ack_accept) begin
      outstanding <= outstanding + POINTER_BITS'(asm_flit_issued) - POINTER_BITS'(ack_held_count);
    end else if (asm_flit_issued) begin
      outstanding <= outstanding + 1'b1;
    end
  end

  assign window_full = outstanding[SEQ_BITS];
  assign unacked_zero = outstanding == '0;

  // stored flits and their side table
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (twin_valid & twin_last) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (twin_valid & twin_last) begin
      data_left[write_pointer[SEQ_BITS-1:0]] <= twin_data_left;
    end
  end

  // replay sequencing
  assign drain_done = (phase == PHASE_DRAIN) & ~issue_beat & ~read_valid & ~held_valid & pipe_empty & asm_idle & ~twin_valid;
  assign markers_done = (phase == PHASE_MARKERS) & issue_marker_beat & issue_beat & (marker_count == 4'(REPLAY_MARKERS - 1));
  assign stream_done = (phase == PHASE_STREAM) & ~issue_beat & (fetch_pointer == write_pointer) & ~read_valid & ~held_valid;

  // a restart first completes the flit in progress
  assign issue_marker_beat = advance & ((phase == PHASE_MARKERS) | (phase == PHASE_DRAIN) & issue_beat & issue_marker);
  assign issue_read = advance & read_due;

  // an accepted request starts the sequencing one cycle later, which keeps
  // the window check off the sequencing registers' enables
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= replay_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_held_valid) begin
      request_start_held <= request_start;
    end
  end

  // next state, from which the macros' read request is registered
  always_comb begin
    phase_next = phase;
    if (request_valid) begin
      phase_next = PHASE_DRAIN;
    end else if (drain_done) begin
      phase_next = PHASE_MARKERS;
    end else if (markers_done) begin
      phase_next = PHASE_STREAM;
    end else if (stream_done) begin
      phase_next = PHASE_IDLE;
    end
  end

  assign issue_beat_next = issue_beat ^ (issue_marker_beat | issue_read);

  always_comb begin
    issue_marker_next = issue_marker;
    if (drain_done) begin
      issue_marker_next = 1'b1;
    end else if (markers_done) begin
      issue_marker_next = 1'b0;
    end
  end

  always_comb begin
    fetch_pointer_next = fetch_pointer;
    if (drain_done) begin
      fetch_pointer_next = pending_start;
    end else if (issue_read & issue_beat) begin
      fetch_pointer_next = fetch_pointer + 1'b1;
    end
  end

  // the write pointer stands still while markers and stored flits are sent,
  // so its present value serves
  assign read_due_next = (phase_next == PHASE_STREAM) & (issue_beat_next | (fetch_pointer_next != write_pointer))
                       | (phase_next == PHASE_DRAIN) & issue_beat_next & ~issue_marker_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      hold_new <= 1'b0;
      issue_beat <= 1'b0;
      read_due <= 1'b0;
    end else begin
      phase <= phase_next;
      hold_new <= phase_next != PHASE_IDLE;
      issue_beat <= issue_beat_next;
      read_due <= read_due_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_marker <= issue_marker_next;
    fetch_pointer <= fetch_pointer_next;
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pending_start <= request_start_held;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_done) begin
      marker_count <= '0;
    end else if (issue_marker_beat & issue_beat) begin
      marker_count <= marker_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_done) begin
      marker_seq <= pending_start[SEQ_BITS-1:0];
      marker_run <= data_left[pending_start[SEQ_BITS-1:0]];
    end
  end

  // stage R: the macros hold a read while the pipeline stalls by reading the
  // same address again
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_last <= issue_beat;
      read_slot <= fetch_pointer[SEQ_BITS-1:0];
    end
  end

  assign read_hold = read_valid & ~advance;

  always_comb begin
    ram_enable[0] = twin_valid & ~twin_last | issue_read & ~issue_beat | read_hold & ~read_last;
    ram_enable[1] = twin_valid & twin_last | issue_read & issue_beat | read_hold & read_last;
    if (twin_valid) begin
      ram_address = write_pointer[SEQ_BITS-1:0];
    end else if (advance) begin
      ram_address = fetch_pointer[SEQ_BITS-1:0];
    end else begin
      ram_address = read_slot;
    end
  end

  ufp_replay_ram u_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .beat_enable (ram_enable),
    .write       (twin_valid),
    .address     (ram_address),
    .write_data  (twin_data),
    .read_beat0  (ram_beat0),
    .read_beat1  (ram_beat1)
  );

  // stage Q: markers and stored beats on their way into T
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (advance) begin
      held_valid <= read_valid | issue_marker_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (read_valid | issue_marker_beat)) begin
      held_marker <= issue_marker_beat;
      held_last <= read_valid ? read_last : issue_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & read_valid) begin
      replay_data <= read_last ? ram_beat1 : ram_beat0;
    end
  end

  assign marker_valid = held_valid & held_marker;
  assign marker_last = held_last;
  assign replay_valid = held_valid & ~held_marker;
  assign replay_last = held_last;

  // checks

  // window bookkeeping
  assert property (@(posedge clk) disable iff (reset) outstanding <= POINTER_BITS'(REPLAY_SLOTS));
  assert property (@(posedge clk) disable iff (reset) window_full || hold_new |-> !asm_flit_issued);
  assert property (@(posedge clk) disable iff (reset) unacked <= POINTER_BITS'(REPLAY_SLOTS));

  // writes and replay reads never share the macros, and the registered read
  // request matches the state it was computed for
  assert property (@(posedge clk) disable iff (reset)
    read_due == ((phase == PHASE_STREAM) & (issue_beat | (fetch_pointer != write_pointer)) | (phase == PHASE_DRAIN) & issue_beat & ~issue_marker));
  assert property (@(posedge clk) disable iff (reset)
    twin_valid |-> !issue_read && !read_hold && phase != PHASE_MARKERS && phase != PHASE_STREAM);
  assert property (@(posedge clk) disable iff (reset) !(read_valid && issue_marker_beat));

  // the twin writes in sequence order: a control flit names a frame only when
  // it closes one, and the flits of a run count down
  assert property (@(posedge clk) disable iff (reset)
    twin_valid && twin_last && twin_data_left == 4'd0 && !twin_data[LINK_CLOSE_BIT] |-> twin_data[LINK_SEQ_LSB +: SEQ_BITS] == '0);
  assert property (@(posedge clk) disable iff (reset)
    twin_valid && twin_last && write_pointer != '0 && data_left[write_pointer[SEQ_BITS-1:0] - 1'b1] > 4'd1
    |-> twin_data_left == data_left[write_pointer[SEQ_BITS-1:0] - 1'b1] - 4'd1);

  // a stored control flit is never a replay start flit
  assert property (@(posedge clk) disable iff (reset)
    advance && read_valid && read_last && data_left[read_slot] == 4'd0 |-> !ram_beat1[LINK_REPLAY_BIT]);

endmodule
