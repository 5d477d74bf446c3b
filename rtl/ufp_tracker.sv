module ufp_tracker
  import ufp_pkg::*;
#(
  parameter int TRACKED_FLITS = 32
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                alloc_valid,
  input  logic [TAG_BITS-1:0] alloc_tag,

  input  logic                err_valid_core,
  input  logic [TAG_BITS-1:0] err_tag_core,
  output logic                err_pop,

  input  logic [5:0]          cfg_window,
  input  logic [3:0]          cfg_run_limit,

  input  logic                run_open,
  input  logic [3:0]          run_length,
  input  logic [SEQ_BITS-1:0] run_seq,
  input  logic                close_issue,
  input  logic                flit_read,
  output logic [3:0]          run_ready,
  output logic                close_ready,
  output logic [SEQ_BITS-1:0] close_seq,
  output logic                run_filler,

  input  logic                close_done,
  output logic [RUN_MAX-1:0]  close_bad,
  output logic                release_pulse,
  output logic                tracker_empty,

  input  logic                mem_reset_core,
  output logic                ev_late_error,
  output logic                ev_poisoned
);

  localparam int ENTRIES = TRACKED_FLITS;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int TIMER_BITS = 6;

  localparam int QUEUE_DEPTH = FRAMES_OPEN;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // one-hot pointers move by rotation, which is wiring for a constant step
  function automatic logic [ENTRIES-1:0] rotate_up(input logic [ENTRIES-1:0] value, input int amount);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[(i + amount) % ENTRIES] = value[i];
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] step_by(input logic [ENTRIES-1:0] value, input logic [3:0] amount);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int step = 1; step <= RUN_MAX; step++) begin
      if (amount == 4'(step)) begin
        result = rotate_up(value, step);
      end
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] span(input logic [ENTRIES-1:0] start, input logic [3:0] length);
    logic [ENTRIES-1:0] result;
    result = '0;
    for (int k = 0; k < RUN_MAX; k++) begin
      if (length > 4'(k)) begin
        result = result | rotate_up(start, k);
      end
    end
    return result;
  endfunction

  // entries
  logic [TAG_BITS-1:0]   entry_tag [ENTRIES];
  logic [TIMER_BITS-1:0] entry_timer [ENTRIES];
  logic [ENTRIES-1:0]    entry_bad;
  logic [ENTRIES-1:0]    entry_unread;

  // pointers and counts
  logic [ENTRIES-1:0]    alloc_onehot;
  logic [ENTRIES-1:0]    unsent_onehot;
  logic [ENTRIES-1:0]    read_onehot;
  logic [ENTRIES-1:0]    issue_onehot;
  logic [ENTRIES-1:0]    close_onehot;
  logic [ENTRIES-1:0]    release_onehot;
  logic [COUNT_BITS-1:0] held_count;
  logic [COUNT_BITS-1:0] unsent_count;
  logic [COUNT_BITS-1:0] release_left;

  // open frames, oldest at the close head
  logic [3:0]            queue_length [QUEUE_DEPTH];
  logic [SEQ_BITS-1:0]   queue_seq [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] issue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS:0]   unissued_count;
  logic [3:0]            head_length;
  logic [3:0]            issue_length;
  logic                  frame_open;

  logic                  alloc_accept;
  logic                  alloc_match;
  logic [TIMER_BITS-1:0] window_load;
  logic [ENTRIES-1:0]    window_open;
  logic [ENTRIES-1:0]    error_match;
  logic                  any_match;
  logic [ENTRIES-1:0]    open_run_mask;

  logic [3:0]            run_ready_reg;
  logic [3:0]            run_visible;
  logic                  fill_run;
  logic [3:0]            run_limit;
  logic                  ripe_next;
  logic                  ripe;
  logic                  issued_last;

  // error match
  assign alloc_accept = alloc_valid & ~mem_reset_core;
  assign window_load = (cfg_window == '0) ? TIMER_BITS'(1) : cfg_window;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      window_open[i] = entry_timer[i] != '0;
      error_match[i] = err_valid_core & window_open[i] & (entry_tag[i] == err_tag_core);
    end
  end

  assign alloc_match = alloc_accept & err_valid_core & (alloc_tag == err_tag_core);
  assign any_match = (|error_match) | alloc_match;
  assign err_pop = err_valid_core;

  // entry state
  assign open_run_mask = span(unsent_onehot, run_length);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_accept & alloc_onehot[i]) begin
        entry_tag[i] <= alloc_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_accept & alloc_onehot[i]) begin
        entry_bad[i] <= alloc_match;
      end else if (error_match[i]) begin
        entry_bad[i] <= 1'b1;
      end else if (mem_reset_core & (window_open[i] | entry_unread[i])) begin
        entry_bad[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_timer[i] <= '0;
      end else if (alloc_accept & alloc_onehot[i]) begin
        entry_timer[i] <= window_load;
      end else if (mem_reset_core) begin
        entry_timer[i] <= '0;
      end else if (window_open[i]) begin
        entry_timer[i] <= entry_timer[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_unread <= '0;
    end else if (run_open) begin
      entry_unread <= open_run_mask;
    end else if (flit_read) begin
      entry_unread <= entry_unread & ~read_onehot;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_onehot <= ENTRIES'(1);
    end else if (mem_reset_core) begin
      alloc_onehot <= unsent_onehot;
    end else if (alloc_accept) begin
      alloc_onehot <= rotate_up(alloc_onehot, 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unsent_onehot <= ENTRIES'(1);
    end else if (run_open) begin
      unsent_onehot <= step_by(unsent_onehot, run_length);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_onehot <= ENTRIES'(1);
    end else if (run_open) begin
      read_onehot <= unsent_onehot;
    end else if (flit_read) begin
      read_onehot <= rotate_up(read_onehot, 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_onehot <= ENTRIES'(1);
    end else if (close_issue) begin
      issue_onehot <= step_by(issue_onehot, issue_length);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_onehot <= ENTRIES'(1);
    end else if (close_done) begin
      close_onehot <= step_by(close_onehot, head_length);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_onehot <= ENTRIES'(1);
    end else if (release_pulse) begin
      release_onehot <= rotate_up(release_onehot, 1);
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (reset) begin
      unsent_count <= '0;
    end else if (mem_reset_core) begin
      unsent_count <= '0;
    end else begin
      unsent_count <= unsent_count + COUNT_BITS'(alloc_accept) - COUNT_BITS'(run_open ? run_length : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + COUNT_BITS'(alloc_accept) - COUNT_BITS'(release_pulse) - (mem_reset_core ? unsent_count : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_left <= '0;
    end else begin
      release_left <= release_left - COUNT_BITS'(release_pulse) + COUNT_BITS'(close_done ? head_length : 4'd0);
    end
  end

  assign release_pulse = release_left != '0;
  assign tracker_empty = held_count == '0;

  // frame queue
  // A control flit opens a frame only with a run, and closes the frame at the
  // issue head. The close head follows when that flit reaches T.
  assign frame_open = run_open & (run_length != 4'd0);

  always_ff @(posedge clk) begin
    if (frame_open) begin
      queue_length[queue_tail] <= run_length;
      queue_seq[queue_tail] <= run_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      issue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      unissued_count <= '0;
    end else begin
      if (close_done) begin
        queue_head <= queue_head + 1'b1;
      end
      if (close_issue) begin
        issue_head <= issue_head + 1'b1;
      end
      if (frame_open) begin
        queue_tail <= queue_tail + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(frame_open) - (QUEUE_BITS + 1)'(close_done);
      unissued_count <= unissued_count + (QUEUE_BITS + 1)'(frame_open) - (QUEUE_BITS + 1)'(close_issue);
    end
  end

  assign head_length = queue_length[queue_head];
  assign issue_length = queue_length[issue_head];
  assign close_seq = queue_seq[issue_head];

  // The frame at the issue head may close once all its windows have ended. The
  // flag is a cycle old, so it is ignored in the cycle after a close issue,
  // when it still describes the frame before.
  always_comb begin
    logic [ENTRIES-1:0] still_open;
    logic [ENTRIES-1:0] members;
    members = span(issue_onehot, issue_length);
    for (int i = 0; i < ENTRIES; i++) begin
      still_open[i] = members[i] & (entry_timer[i] > TIMER_BITS'(1));
    end
    ripe_next = (unissued_count != '0) & ~|still_open;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ripe <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      ripe <= ripe_next;
      issued_last <= close_issue;
    end
  end

  assign close_ready = ripe & ~issued_last;

  // bad bits of the run being closed
  always_comb begin
    for (int k = 0; k < RUN_MAX; k++) begin
      close_bad[k] = (head_length > 4'(k)) & |(rotate_up(close_onehot, k) & entry_bad);
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_poisoned <= 1'b0;
      ev_late_error <= 1'b0;
    end else begin
      ev_poisoned <= release_pulse & |(release_onehot & entry_bad);
      ev_late_error <= err_valid_core & ~any_match;
    end
  end

  // run offer
  // It is used a cycle later, when the count can only have grown, because no
  // two control flits are issued in consecutive cycles.
  assign run_limit = (cfg_run_limit == 4'd0 || cfg_run_limit > 4'(RUN_MAX)) ? 4'(RUN_MAX) : cfg_run_limit;
  assign run_visible = (unsent_count < COUNT_BITS'(run_limit)) ? unsent_count[3:0] : run_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_ready_reg <= 4'd0;
    end else if (mem_reset_core || queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH)) begin
      run_ready_reg <= 4'd0;
    end else begin
      run_ready_reg <= run_visible;
    end
  end

  assign run_ready = mem_reset_core ? 4'd0 : run_ready_reg;

  // data of the open run that a memory reset dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_run <= 1'b0;
    end else if (mem_reset_core) begin
      fill_run <= 1'b1;
    end else if (run_open) begin
      fill_run <= 1'b0;
    end
  end

  assign run_filler = fill_run | mem_reset_core;

  // assertions
  no_overflow: assert property (@(posedge clk) disable iff (reset)
    alloc_accept |-> held_count < COUNT_BITS'(ENTRIES));

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_check
    bad_after_match: assert property (@(posedge clk) disable iff (reset)
      error_match[i] |=> entry_bad[i]);

    allocated_when_closed: assert property (@(posedge clk) disable iff (reset)
      alloc_accept && alloc_onehot[i] |-> !window_open[i]);
  end

  bad_after_alloc_match: assert property (@(posedge clk) disable iff (reset)
    alloc_match |=> |($past(alloc_onehot) & entry_bad));

  closed_windows_at_issue: assert property (@(posedge clk) disable iff (reset)
    close_issue |-> !(|(span(issue_onehot, issue_length) & window_open)));

  issue_when_ready: assert property (@(posedge clk) disable iff (reset)
    close_issue |-> close_ready);

  run_within_unsent: assert property (@(posedge clk) disable iff (reset)
    run_open |-> COUNT_BITS'(run_length) <= unsent_count);

  no_run_in_memory_reset: assert property (@(posedge clk) disable iff (reset)
    run_open && mem_reset_core |-> run_length == 4'd0);

  read_outside_open: assert property (@(posedge clk) disable iff (reset)
    !(run_open && flit_read));

  read_unread_entry: assert property (@(posedge clk) disable iff (reset)
    flit_read |-> |(read_onehot & entry_unread));

  close_after_issue: assert property (@(posedge clk) disable iff (reset)
    close_done |-> queue_count > unissued_count);

  queue_room: assert property (@(posedge clk) disable iff (reset)
    frame_open && !close_done |-> queue_count < (QUEUE_BITS + 1)'(QUEUE_DEPTH));

  issue_head_order: assert property (@(posedge clk) disable iff (reset)
    unissued_count <= queue_count);

  release_held_closed: assert property (@(posedge clk) disable iff (reset)
    release_pulse |-> held_count != '0 && !(|(release_onehot & window_open)));

  pointers_one_hot: assert property (@(posedge clk) disable iff (reset)
    $onehot(alloc_onehot) && $onehot(unsent_onehot) && $onehot(read_onehot) && $onehot(issue_onehot) && $onehot(close_onehot) && $onehot(release_onehot));

endmodule
