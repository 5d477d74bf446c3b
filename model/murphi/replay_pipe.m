-- Pointers count from the acknowledged pointer, which is therefore always
-- zero: an acknowledgment shifts them all down, to avoid states that differ
-- only by rotation. Values above SLOTS are behind it. A beat is known by its
-- sequence number and beat index, and the crc field of a control flit holds
-- the sequence number of the control flit that opened its frame, which
-- stands for the frame CRC.

const
  SLOTS: 4;
  POINTERS: 8;
  RUN_MAX: 2;
  MARKERS: 3;
  TRACKED: 2;
  RUNS: 5;
  TAGS: 1;
  WINDOW: 10;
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
  run_index_t: 0..RUNS-1;
  kind_t: enum {control, data, marker};

  -- run is the run announced by a control flit, data_left for a data flit and
  -- the run field of a replay start flit; bad and crc are merged into beat 1
  -- of a control flit on its way from T
  beat_t: record
    valid: boolean;
    kind: kind_t;
    beat: beat_index_t;
    seq: pointer_t;
    run: run_t;
    bad: array [position_t] of boolean;
    crc: pointer_t;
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
  -- then the runs not yet closed, then visible flits not in a run
  tracker: array [entry_index_t] of entry_t;
  tracked: tracked_t;
  releasing: tracked_t;
  runs: array [run_index_t] of run_t;
  run_count: 0..RUNS;
  data_issued: tracked_t;

  -- assembler: the issue stage and stages M, I and A
  issue_seq: outstanding_t;
  issue_flit: beat_t;
  stage_m: beat_t;
  stage_i: beat_t;
  stage_a: beat_t;

  -- transmit: T, the port output register, skid and replay twin
  stage_t: beat_t;
  port: beat_t;
  skid: beat_t;
  twin: beat_t;
  frame_open: pointer_t;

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
  -- control flit sent first and the replay start flits just seen
  sent: outstanding_t;
  first: array [slot_t] of beat_t;
  expect: pointer_t;
  beat_due: beat_t;
  last_control: pointer_t;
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
  end;
end;

procedure drop(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

-- tracker

function run_start(r: run_index_t): tracked_t;
var start: 0..TRACKED * RUNS;
begin
  start := releasing;
  for i: run_index_t do
    if i < r then
      start := start + runs[i];
    end;
  end;
  return start;
end;

function opened(): tracked_t;
begin
  return run_start(run_count - 1) + runs[run_count - 1];
end;

function tail_issued(): tracked_t;
begin
  return releasing + data_issued - run_start(run_count - 1);
end;

function window_past(first_entry: tracked_t; length: run_t): boolean;
begin
  for i: entry_index_t do
    if i >= first_entry & i < first_entry + length then
      if tracker[i].timer > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- every flit of the run that the next control flit closes is past its
-- window; that run is the one the assembler opened last, while closing
-- flits of older runs may still be in the pipeline
function run_closable(): boolean;
begin
  return window_past(run_start(run_count - 1), runs[run_count - 1]);
end;

-- issue stage

function can_issue_new(): boolean;
begin
  return !hold_new & issue_seq < slot_limit & !issue_flit.valid;
end;

function data_due(): boolean;
begin
  return tail_issued() < runs[run_count - 1];
end;

function control_allowed(run: run_t): boolean;
begin
  return can_issue_new() & !data_due() & run_closable() &
         run + opened() <= tracked & run_count < RUNS;
end;

procedure issue(choice: 0..RUN_MAX+1; var m: beat_t);
var f: beat_t;
begin
  drop(m);
  if issue_flit.valid then
    m := issue_flit;
    m.beat := 1;
    drop(issue_flit);
  elsif can_issue_new() & data_due() then
    drop(f);
    f.valid := true;
    f.kind := data;
    f.beat := 0;
    f.seq := issue_seq;
    f.run := runs[run_count - 1] - tail_issued();
    data_issued := data_issued + 1;
    issue_seq := issue_seq + 1;
    m := f;
    issue_flit := f;
  elsif choice > 0 then
    -- the rule guard checked the choice on the registered state
    drop(f);
    f.valid := true;
    f.kind := control;
    f.beat := 0;
    f.seq := issue_seq;
    f.run := choice - 1;
    runs[run_count] := choice - 1;
    run_count := run_count + 1;
    issue_seq := issue_seq + 1;
    m := f;
    issue_flit := f;
  end;
end;

-- T to the port: CRC fold and the bad bits of the closing flit

procedure merge(var b: beat_t);
var length: run_t;
begin
  if b.kind = control & b.beat = 1 then
    length := runs[0];
    assert window_past(releasing, length) "closing flit merged while a window of its run is open";
    for p: position_t do
      if p <= length then
        b.bad[p] := tracker[releasing + p - 1].bad;
      else
        b.bad[p] := false;
      end;
    end;
    if isundefined(frame_open) then
      b.crc := b.seq;
    else
      b.crc := frame_open;
    end;
    frame_open := b.seq;

    -- close_done: the oldest run moves to release
    releasing := releasing + length;
    data_issued := data_issued - length;
    for i: run_index_t do
      if i + 1 < run_count then
        runs[i] := runs[i + 1];
      else
        undefine runs[i];
      end;
    end;
    run_count := run_count - 1;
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
        assert b.crc = b.seq "CRC does not cover its frame";
      else
        assert b.crc = last_control "CRC does not cover its frame";
      end;
      last_control := b.seq;
    end;
    first[b.seq % SLOTS] := b;
    sent := sent + 1;
  else
    assert b.kind = first[b.seq % SLOTS].kind & b.run = first[b.seq % SLOTS].run "resent flit differs from the first";
    if b.kind = control then
      assert b.bad = first[b.seq % SLOTS].bad & b.crc = first[b.seq % SLOTS].crc "resent flit differs from the first";
    end;
  end;
  expect := advance_pointer(expect, 1);
end;

-- one clock cycle

procedure clock(ready: boolean; late_error: 0..TAGS; alloc: 0..TAGS;
                word: ack_word_t; choice: 0..RUN_MAX+1);
var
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
  if advance then
    stage_t := stage_a;
    stage_a := stage_i;
    stage_i := stage_m;
    issue(choice, stage_m);
  end;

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
    shift(frame_open, count);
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

function choice_useful(choice: 0..RUN_MAX+1): boolean;
begin
  if choice = 0 then
    return true;
  end;
  return !skid.valid & !issue_flit.valid & !data_due() & control_allowed(choice - 1);
end;

ruleset ready: boolean; late_error: 0..TAGS; alloc: 0..TAGS; code: 0..SLOTS+2;
        choice: 0..RUN_MAX+1 do
  rule "clock"
    (!ready | port.valid) &
    (alloc = TAGS | tracked - (releasing > 0 ? 1 : 0) < TRACKED) &
    (late_error = TAGS | exists i: entry_index_t do
       i < tracked & tracker[i].timer > 0 & tracker[i].tag = late_error end) &
    legal_word(code) & choice_useful(choice)
  ==>
  begin
    clock(ready, late_error, alloc, make_word(code), choice);
  end;
end;

procedure reset(slots: outstanding_t; window_cycles: timer_t; replay_requests: boolean);
begin
  undefine tracker;
  tracked := 0;
  releasing := 0;
  undefine runs;
  runs[0] := 0;
  run_count := 1;
  data_issued := 0;
  issue_seq := 0;
  drop(issue_flit);
  drop(stage_m);
  drop(stage_i);
  drop(stage_a);
  drop(stage_t);
  drop(port);
  drop(skid);
  drop(twin);
  undefine frame_open;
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

invariant "the run queue never limits the assembler"
  run_count < RUNS;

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
cover "two closing flits in the pipeline" run_count >= 3;
cover "window full" issue_seq = slot_limit & slot_limit = SLOTS;
