-- Pointers count from the acknowledged pointer, which is therefore always
-- zero: an acknowledgment shifts them all down, to avoid states that differ
-- only by rotation. Values above SLOTS are behind it. A beat is known by its
-- sequence number and beat index, and the crc field of a control flit holds
-- the sequence number of the first flit that its CRC covers.

const
  SLOTS: 4;
  POINTERS: 8;
  RUN_MAX: 2;
  MARKERS: 3;
  TRACKED: 2;
  FRAMES: 2;
  TAGS: 1;
  WINDOW: 8;
  REPLAY_SLOTS: 2;
  REPLAY_WINDOW: 3;
  ACK_MAX: 1;

type
  pointer_t: 0..POINTERS-1;
  slot_t: 0..SLOTS-1;
  outstanding_t: 0..SLOTS;
  run_t: 0..RUN_MAX;
  position_t: 1..RUN_MAX;
  beat_index_t: 0..1;
  tag_t: 0..TAGS-1;
  timer_t: 0..WINDOW;
  tracked_t: 0..TRACKED;
  entry_index_t: 0..TRACKED-1;
  frame_index_t: 0..FRAMES-1;
  kind_t: enum {control, data, marker};

  -- run is the run announced by a control flit, data_left for a data flit and
  -- the run field of a replay start flit. close and close_seq are set at
  -- issue, bad and crc are merged into beat 1 of a control flit on its way
  -- from T.
  beat_t: record
    valid: boolean;
    kind: kind_t;
    beat: beat_index_t;
    seq: pointer_t;
    run: run_t;
    close: boolean;
    close_seq: pointer_t;
    bad: array [position_t] of boolean;
    crc: pointer_t;
  end;

  frame_t: record
    seq: pointer_t;
    length: position_t;
  end;

  entry_t: record
    tag: tag_t;
    timer: timer_t;
    bad: boolean;
  end;

  replay_state_t: enum {idle, draining, markers, resend};

  ack_word_t: record
    valid: boolean;
    count: 0..ACK_MAX;
    replay: boolean;
    seq: pointer_t;
  end;

var
  -- tracker, oldest first: entries closed and awaiting their release pulse,
  -- then the open frames in order, then visible flits in no run. The frame
  -- queue runs from the close head (frame 0) to the newest frame, and the
  -- youngest unissued frames have no closing flit issued yet. ripe,
  -- issued_last and run_ready are the registered offers to the assembler.
  tracker: array [entry_index_t] of entry_t;
  tracked: tracked_t;
  releasing: tracked_t;
  frames: array [frame_index_t] of frame_t;
  frame_count: 0..FRAMES;
  unissued: 0..FRAMES;
  ripe: boolean;
  issued_last: boolean;
  run_ready: run_t;

  -- assembler: the issue stage with the data flits left in the announced
  -- run, and stages M, I and A
  issue_seq: outstanding_t;
  issue_flit: beat_t;
  run_left: run_t;
  stage_m: beat_t;
  stage_i: beat_t;
  stage_a: beat_t;

  -- transmit: T, the port output register, skid and replay twin, and the
  -- first flit of the running CRC
  stage_t: beat_t;
  port: beat_t;
  skid: beat_t;
  twin: beat_t;
  crc_start: pointer_t;

  -- replay: buffer with its side table, pointers, marker and resend
  -- sequencing, macro read register
  buffer: array [slot_t] of array [beat_index_t] of beat_t;
  write_pointer: outstanding_t;
  hold_new: boolean;
  replay_state: replay_state_t;
  replay_seq: pointer_t;
  markers_left: 0..MARKERS;
  marker_beat: beat_index_t;
  read_pointer: pointer_t;
  read_beat: beat_index_t;
  read_register: beat_t;
  finish: beat_t;

  -- port observer: flits sent for the first time, each as first sent, the
  -- next sequence number due, the beat 1 due after a beat 0, the last
  -- control flit sent first, the frames opened and not yet closed at the
  -- port, and the replay start flits just seen
  sent: outstanding_t;
  first: array [slot_t] of beat_t;
  expect: pointer_t;
  beat_due: beat_t;
  last_control: pointer_t;
  port_frames: array [frame_index_t] of pointer_t;
  port_frame_count: 0..FRAMES;
  marker_seq: pointer_t;
  markers_seen: 0..MARKERS;

  -- configuration: slots in use, error window in cycles, replay requests
  slot_limit: outstanding_t;
  window_length: timer_t;
  requests: boolean;

-- pointers

function advance_pointer(p: pointer_t; n: 0..POINTERS): pointer_t;
begin
  return (p + n) % POINTERS;
end;

function behind(p: pointer_t): boolean;
begin
  return p > SLOTS;
end;

procedure shift(var p: pointer_t; n: 0..ACK_MAX);
begin
  if !isundefined(p) then
    p := (p + POINTERS - n) % POINTERS;
  end;
end;

procedure shift_beat(var b: beat_t; n: 0..ACK_MAX);
begin
  if isundefined(b.valid) then
    return;
  end;
  if b.valid then
    shift(b.seq, n);
    shift(b.crc, n);
    shift(b.close_seq, n);
  end;
end;

procedure drop(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

-- tracker

function frame_start(i: frame_index_t): tracked_t;
var start: 0..TRACKED * (FRAMES + 1);
begin
  start := releasing;
  for j: frame_index_t do
    if j < i then
      start := start + frames[j].length;
    end;
  end;
  return start;
end;

function unsent(): tracked_t;
begin
  return tracked - frame_start(frame_count);
end;

-- timers are compared with limit 1 for the registered flag, which is one
-- cycle old when it is used
function frame_below(i: frame_index_t; limit: 0..1): boolean;
var first_entry: tracked_t;
begin
  first_entry := frame_start(i);
  for e: entry_index_t do
    if e >= first_entry & e < first_entry + frames[i].length then
      if tracker[e].timer > limit then
        return false;
      end;
    end;
  end;
  return true;
end;

function issue_head(): frame_index_t;
begin
  return frame_count - unissued;
end;

-- the oldest frame without a closing flit is past every window now
function head_past(): boolean;
begin
  return unissued > 0 & frame_below(issue_head(), 0);
end;

function close_ready(): boolean;
begin
  return ripe & !issued_last;
end;

-- issue stage

function can_issue_new(): boolean;
begin
  return !hold_new & issue_seq < slot_limit & !issue_flit.valid;
end;

function boundary_free(): boolean;
begin
  return can_issue_new() & run_left = 0;
end;

procedure issue(want: boolean; var m: beat_t; var closing: boolean);
var f: beat_t;
begin
  drop(m);
  closing := false;
  if issue_flit.valid then
    m := issue_flit;
    m.beat := 1;
    if m.kind = control then
      run_left := m.run;
    end;
    drop(issue_flit);
  elsif can_issue_new() & run_left > 0 then
    drop(f);
    f.valid := true;
    f.kind := data;
    f.beat := 0;
    f.seq := issue_seq;
    f.run := run_left;
    f.close := false;
    run_left := run_left - 1;
    issue_seq := issue_seq + 1;
    m := f;
    issue_flit := f;
  elsif boundary_free() then
    assert head_past() -> close_ready() "frame past its windows not closed at a free flit boundary";
    if want | run_ready > 0 | close_ready() then
      drop(f);
      f.valid := true;
      f.kind := control;
      f.beat := 0;
      f.seq := issue_seq;
      f.run := run_ready;
      f.close := close_ready();
      if f.close then
        assert head_past() "closing flit issued while a window of its frame is open";
        f.close_seq := frames[issue_head()].seq;
        unissued := unissued - 1;
        closing := true;
      end;
      if run_ready > 0 then
        assert run_ready <= unsent() "run beyond the visible flits";
        assert frame_count < FRAMES "more frames open than the queue holds";
        frames[frame_count].seq := issue_seq;
        frames[frame_count].length := run_ready;
        frame_count := frame_count + 1;
        unissued := unissued + 1;
      end;
      issue_seq := issue_seq + 1;
      m := f;
      issue_flit := f;
    end;
  end;
end;

-- T to the port: CRC fold and the bad bits of the closing flit

procedure merge(var b: beat_t);
var
  length: position_t;
  first_entry: tracked_t;
begin
  if b.kind = control & b.beat = 1 then
    b.crc := crc_start;
    crc_start := advance_pointer(b.seq, 1);
    for p: position_t do
      b.bad[p] := false;
    end;
  end;
  if b.kind = control & b.beat = 1 & b.close then
    -- close_done: the frame at the close head moves to release
    assert frame_count > unissued "closing flit reaches T with no frame at the close head";
    assert b.close_seq = frames[0].seq "closing flit names another frame than the close head";
    assert frame_below(0, 0) "closing flit merged while a window of its frame is open";
    length := frames[0].length;
    first_entry := releasing;
    for p: position_t do
      if p <= length then
        b.bad[p] := tracker[first_entry + p - 1].bad;
      end;
    end;
    releasing := releasing + length;
    for i: frame_index_t do
      if i + 1 < frame_count then
        frames[i] := frames[i + 1];
      else
        undefine frames[i];
      end;
    end;
    frame_count := frame_count - 1;
  end;
end;

-- replay source: the beat replay control offers to the port this advancing
-- cycle, and the sequencing behind it

function start_flit(seq: pointer_t; beat: beat_index_t): beat_t;
var b: beat_t;
begin
  drop(b);
  b.valid := true;
  b.kind := marker;
  b.beat := beat;
  b.seq := seq;
  b.close := false;
  if beat = 1 then
    if buffer[seq % SLOTS][1].kind = data then
      b.run := buffer[seq % SLOTS][1].run;
    else
      b.run := 0;
    end;
  end;
  return b;
end;

procedure start_read();
begin
  read_register := buffer[read_pointer % SLOTS][read_beat];
  read_register.seq := read_pointer;
  if read_beat = 1 then
    read_pointer := advance_pointer(read_pointer, 1);
    read_beat := 0;
  else
    read_beat := 1;
  end;
end;

procedure replay_source(var b: beat_t);
begin
  drop(b);
  if finish.valid then
    b := finish;
    drop(finish);
  elsif replay_state = markers then
    b := start_flit(replay_seq, marker_beat);
    if marker_beat = 0 then
      marker_beat := 1;
    else
      marker_beat := 0;
      markers_left := markers_left - 1;
      if markers_left = 0 then
        replay_state := resend;
        read_pointer := replay_seq;
        read_beat := 0;
        start_read();
      end;
    end;
  elsif replay_state = resend & read_register.valid then
    b := read_register;
    drop(read_register);
    if read_pointer != write_pointer | read_beat = 1 then
      start_read();
    end;
  end;
end;

-- replay requests

procedure take_request(seq: pointer_t);
begin
  if replay_state = markers & marker_beat = 1 then
    -- finish the replay start flit under way
    finish := start_flit(replay_seq, 1);
  elsif replay_state = resend & read_register.valid & read_register.beat = 1 then
    -- finish the resent flit under way; its beat 1 is in the read register
    finish := read_register;
  end;
  drop(read_register);
  undefine read_pointer;
  undefine read_beat;
  if replay_state = idle | replay_state = draining then
    replay_state := draining;
  else
    replay_state := markers;
  end;
  replay_seq := seq;
  markers_left := MARKERS;
  marker_beat := 0;
end;

-- port observer

-- a close names the oldest frame open at the port, and bad bits stand only
-- in a closing flit for flits of its frame
procedure observe_frames(b: beat_t);
begin
  if b.close then
    assert port_frame_count > 0 & b.close_seq = port_frames[0] "frames close out of order";
    for i: frame_index_t do
      if i + 1 < port_frame_count then
        port_frames[i] := port_frames[i + 1];
      else
        undefine port_frames[i];
      end;
    end;
    port_frame_count := port_frame_count - 1;
  else
    for p: position_t do
      assert !b.bad[p] "bad bit without a close";
    end;
  end;
  if b.run > 0 then
    port_frames[port_frame_count] := b.seq;
    port_frame_count := port_frame_count + 1;
  end;
end;

procedure observe(b: beat_t);
begin
  if beat_due.valid then
    assert b.beat = 1 & b.kind = beat_due.kind & b.seq = beat_due.seq "beats of two flits mixed";
    drop(beat_due);
  else
    assert b.beat = 0 "beat 1 without its beat 0";
    beat_due := b;
    return;
  end;

  if b.kind = marker then
    if markers_seen > 0 & b.seq != marker_seq then
      markers_seen := 0;
    end;
    if markers_seen < MARKERS then
      markers_seen := markers_seen + 1;
    end;
    marker_seq := b.seq;
    if first[b.seq % SLOTS].kind = data then
      assert b.run = first[b.seq % SLOTS].run "replay start flit with a wrong run";
    else
      assert b.run = 0 "replay start flit with a wrong run";
    end;
    return;
  end;

  if markers_seen > 0 then
    assert markers_seen = MARKERS "too few replay start flits";
    assert b.seq = marker_seq "replay does not start at ack_seq";
    expect := marker_seq;
    markers_seen := 0;
    undefine marker_seq;
  end;
  assert b.seq = expect "flit out of order";

  if !behind(b.seq) & b.seq >= sent then
    -- first transmission
    assert b.seq = sent "flit skipped";
    if b.kind = control then
      if isundefined(last_control) then
        assert b.crc = 0 "CRC does not cover the flits since the previous control flit";
      else
        assert b.crc = advance_pointer(last_control, 1) "CRC does not cover the flits since the previous control flit";
      end;
      last_control := b.seq;
      observe_frames(b);
    end;
    first[b.seq % SLOTS] := b;
    sent := sent + 1;
  else
    assert b.kind = first[b.seq % SLOTS].kind & b.run = first[b.seq % SLOTS].run "resent flit differs from the first";
    if b.kind = control then
      assert b.bad = first[b.seq % SLOTS].bad & b.crc = first[b.seq % SLOTS].crc &
             b.close = first[b.seq % SLOTS].close "resent flit differs from the first";
      if b.close then
        assert b.close_seq = first[b.seq % SLOTS].close_seq "resent flit differs from the first";
      end;
    end;
  end;
  expect := advance_pointer(expect, 1);
end;

-- one clock cycle

procedure clock(ready: boolean; late_error: 0..TAGS; alloc: 0..TAGS;
                word: ack_word_t; want: boolean);
var
  ripe_next: boolean;
  run_ready_next: run_t;
  closing: boolean;
  advance: boolean;
  take: boolean;
  incoming: beat_t;
  offered: beat_t;
  new_beat: boolean;
  count: 0..ACK_MAX;
  drained: boolean;
  old_buffer: array [slot_t] of array [beat_index_t] of beat_t;
  old_first: array [slot_t] of beat_t;
begin
  -- registered offers, from the state before this edge
  ripe_next := unissued > 0 & frame_below(issue_head(), 1);
  run_ready_next := 0;
  if frame_count < FRAMES then
    run_ready_next := unsent();
    if run_ready_next > RUN_MAX then
      run_ready_next := RUN_MAX;
    end;
  end;

  advance := !skid.valid;
  take := port.valid & ready;

  -- the PHY must see both beats of a flit back to back unless it stalls
  if beat_due.valid then
    assert port.valid "port idles inside a flit";
  end;
  if take then
    observe(port);
  end;

  -- replay control sees the pipeline empty before it starts the replay
  drained := !issue_flit.valid & !stage_m.valid & !stage_i.valid &
             !stage_a.valid & !stage_t.valid & !twin.valid;

  -- T and the replay source into the port output register or the skid
  drop(incoming);
  new_beat := false;
  if advance then
    replay_source(offered);
    if stage_t.valid then
      assert !offered.valid "replay beat meets a new beat";
      incoming := stage_t;
      merge(incoming);
      new_beat := true;
    else
      incoming := offered;
    end;
  end;

  if twin.valid then
    if twin.beat = 0 then
      assert twin.seq = write_pointer & write_pointer < SLOTS "replay slot written before its acknowledgment";
    end;
    buffer[twin.seq % SLOTS][twin.beat] := twin;
    if twin.beat = 1 then
      write_pointer := write_pointer + 1;
    end;
  end;
  if new_beat then
    twin := incoming;
  else
    drop(twin);
  end;

  if skid.valid then
    if take then
      port := skid;
      drop(skid);
    end;
  elsif incoming.valid then
    if !port.valid | take then
      port := incoming;
    else
      skid := incoming;
    end;
  elsif take then
    drop(port);
  end;

  -- beat pipeline
  closing := false;
  if advance then
    stage_t := stage_a;
    stage_a := stage_i;
    stage_i := stage_m;
    issue(want, stage_m, closing);
  end;
  ripe := ripe_next;
  issued_last := closing;
  run_ready := run_ready_next;

  -- tracker: matches register one cycle later, windows count down, one
  -- release pulse a cycle, one newly visible flit a cycle
  for i: entry_index_t do
    if i < tracked then
      if late_error < TAGS & tracker[i].timer > 0 & tracker[i].tag = late_error then
        tracker[i].bad := true;
      end;
      if tracker[i].timer > 0 then
        tracker[i].timer := tracker[i].timer - 1;
      end;
    end;
  end;
  if releasing > 0 then
    for i: entry_index_t do
      if i + 1 < tracked then
        tracker[i] := tracker[i + 1];
      else
        undefine tracker[i];
      end;
    end;
    tracked := tracked - 1;
    releasing := releasing - 1;
  end;
  if alloc < TAGS then
    tracker[tracked].tag := alloc;
    tracker[tracked].timer := window_length;
    tracker[tracked].bad := false;
    tracked := tracked + 1;
  end;

  -- replay control
  if replay_state = draining & drained then
    replay_state := markers;
  end;
  if replay_state = resend & !read_register.valid & !finish.valid then
    replay_state := idle;
    undefine replay_seq;
    undefine read_pointer;
    undefine read_beat;
    markers_left := 0;
    marker_beat := 0;
  end;
  count := 0;
  if word.valid then
    assert word.count <= write_pointer "legal ack_count ignored";
    count := word.count;
    if word.replay then
      assert word.seq >= count & word.seq < write_pointer "legal replay request ignored";
      take_request(word.seq);
    end;
  end;
  hold_new := replay_state != idle;

  -- acknowledged pointer stays at zero
  if count > 0 then
    old_buffer := buffer;
    old_first := first;
    for s: slot_t do
      buffer[s] := old_buffer[(s + count) % SLOTS];
      first[s] := old_first[(s + count) % SLOTS];
      for b: beat_index_t do
        shift_beat(buffer[s][b], count);
      end;
      shift_beat(first[s], count);
    end;
    issue_seq := issue_seq - count;
    write_pointer := write_pointer - count;
    sent := sent - count;
    shift_beat(issue_flit, count);
    shift_beat(stage_m, count);
    shift_beat(stage_i, count);
    shift_beat(stage_a, count);
    shift_beat(stage_t, count);
    shift_beat(port, count);
    shift_beat(skid, count);
    shift_beat(twin, count);
    shift_beat(read_register, count);
    shift_beat(finish, count);
    shift_beat(beat_due, count);
    shift(crc_start, count);
    for i: frame_index_t do
      shift(frames[i].seq, count);
      shift(port_frames[i], count);
    end;
    shift(replay_seq, count);
    shift(read_pointer, count);
    shift(expect, count);
    shift(last_control, count);
    shift(marker_seq, count);
  end;

  -- free slots forget their contents once no replay can reach them
  if replay_state = idle & !finish.valid & !(port.valid & behind(port.seq)) &
     !(skid.valid & behind(skid.seq)) & !(beat_due.valid & behind(beat_due.seq)) then
    for s: slot_t do
      if s >= issue_seq then
        undefine buffer[s];
        undefine first[s];
      end;
    end;
  end;
end;

-- inputs of a cycle

function legal_word(code: 0..SLOTS+2): boolean;
begin
  if code = 0 then
    return true;
  elsif code = 1 then
    return sent >= 1;
  else
    return requests & code - 2 < sent;
  end;
end;

function make_word(code: 0..SLOTS+2): ack_word_t;
var w: ack_word_t;
begin
  undefine w;
  w.valid := code > 0;
  if code = 1 then
    w.count := 1;
    w.replay := false;
  elsif code > 1 then
    w.count := 0;
    w.replay := true;
    w.seq := code - 2;
  end;
  return w;
end;

-- headers or credits matter only where they start a control flit
function want_useful(want: boolean): boolean;
begin
  if !want then
    return true;
  end;
  return !skid.valid & boundary_free() & run_ready = 0 & !close_ready();
end;

ruleset ready: boolean; late_error: 0..TAGS; alloc: 0..TAGS; code: 0..SLOTS+2;
        want: boolean do
  rule "clock"
    (!ready | port.valid) &
    (alloc = TAGS | tracked - (releasing > 0 ? 1 : 0) < TRACKED) &
    (late_error = TAGS | exists i: entry_index_t do
       i < tracked & tracker[i].timer > 0 & tracker[i].tag = late_error end) &
    legal_word(code) & want_useful(want)
  ==>
  begin
    clock(ready, late_error, alloc, make_word(code), want);
  end;
end;

procedure reset(slots: outstanding_t; window_cycles: timer_t; replay_requests: boolean);
begin
  undefine tracker;
  tracked := 0;
  releasing := 0;
  undefine frames;
  frame_count := 0;
  unissued := 0;
  ripe := false;
  issued_last := false;
  run_ready := 0;
  issue_seq := 0;
  drop(issue_flit);
  run_left := 0;
  drop(stage_m);
  drop(stage_i);
  drop(stage_a);
  drop(stage_t);
  drop(port);
  drop(skid);
  drop(twin);
  crc_start := 0;
  undefine buffer;
  write_pointer := 0;
  hold_new := false;
  replay_state := idle;
  undefine replay_seq;
  markers_left := 0;
  marker_beat := 0;
  undefine read_pointer;
  undefine read_beat;
  drop(read_register);
  drop(finish);
  sent := 0;
  undefine first;
  expect := 0;
  drop(beat_due);
  undefine last_control;
  undefine port_frames;
  port_frame_count := 0;
  undefine marker_seq;
  markers_seen := 0;
  slot_limit := slots;
  window_length := window_cycles;
  requests := replay_requests;
end;

-- two configurations: replay requests with a short error window, and the
-- full window without replay requests
startstate "replay"
begin
  reset(REPLAY_SLOTS, REPLAY_WINDOW, true);
end;

startstate "window"
begin
  reset(SLOTS, WINDOW, false);
end;

invariant "issued flits stay within the replay slots"
  issue_seq <= SLOTS & write_pointer <= issue_seq & sent <= write_pointer;

invariant "frames without a closing flit are the youngest"
  unissued <= frame_count;

-- scenarios the run must reach

cover "skid holds a beat" skid.valid;
cover "replay start flit in the skid" skid.valid & skid.kind = marker;
cover "request while new beats drain" replay_state = draining & stage_t.valid;
cover "restart finishes the flit under way" finish.valid;
cover "acknowledged flit resent" port.valid & behind(port.seq);
cover "closing flit carries a bad bit"
  port.valid & port.kind = control & port.beat = 1 & (port.bad[1] | port.bad[2]);
cover "resent closing flit carries a bad bit"
  read_register.valid & read_register.kind = control & read_register.beat = 1 &
  (read_register.bad[1] | read_register.bad[2]);
cover "two closing flits in the pipeline" frame_count - unissued = FRAMES;
cover "two frames open" frame_count = FRAMES;
cover "closing flit opens a frame"
  port.valid & port.kind = control & port.beat = 1 & port.close & port.run > 0;
cover "control flit sent only to close"
  port.valid & port.kind = control & port.beat = 1 & port.close & port.run = 0;
cover "replay starts inside an unclosed frame"
  replay_state = markers & frame_count > 0 &
  exists i: frame_index_t do
    i < frame_count & replay_seq != frames[i].seq &
    (replay_seq + POINTERS - frames[i].seq) % POINTERS <= frames[i].length
  end;
cover "resent closing flit"
  read_register.valid & read_register.kind = control & read_register.beat = 1 &
  read_register.close;
cover "window full" issue_seq = slot_limit & slot_limit = SLOTS;
