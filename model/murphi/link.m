-- Pointers count from the acknowledged pointer, which is therefore always
-- zero: every acknowledgment shifts them all down, to avoid states that
-- differ only by rotation. Values above SLOTS are behind it.

const
  SLOTS: 4;
  POINTERS: 8;
  RUN_MAX: 2;
  MARKERS: 3;
  TRACKED: 2;
  FRAMES: 2;
  AGE: 3;
  ACK_MAX: 2;
  LINK_DEPTH: 2;

type
  pointer_t: 0..POINTERS-1;
  slot_t: 0..SLOTS-1;
  outstanding_t: 0..SLOTS;
  run_t: 0..RUN_MAX;
  position_t: 1..RUN_MAX;
  marker_count_t: 0..MARKERS;
  tracked_t: 0..TRACKED;
  frame_index_t: 0..FRAMES-1;
  kind_t: enum {control, data, marker};

  -- run is the run announced by a control flit, the run field of a replay
  -- start flit and data_left for a data flit. A closing control flit names
  -- its frame by the sequence number of the opening control flit in
  -- close_seq, and only the bad bit of the watched flit can be set. seq is
  -- not a field: the host knows it by counting.
  flit_t: record
    kind: kind_t;
    seq: pointer_t;
    run: run_t;
    close: boolean;
    close_seq: pointer_t;
    bad: array [position_t] of boolean;
    corrupt: boolean;
  end;

  frame_t: record
    seq: pointer_t;
    length: position_t;
  end;

  replay_mode_t: enum {idle, markers, resend};
  host_mode_t: enum {in_sync, hunting, skipping};
  watch_t: enum {unwatched, visible, sent};

  ack_word_t: record
    valid: boolean;
    count: 0..ACK_MAX;
    replay: boolean;
    seq: pointer_t;
  end;

var
  -- block: replay buffer
  write_pointer: outstanding_t;
  store: array [slot_t] of flit_t;

  -- block: tracker, oldest first. The entries of the open frames come first,
  -- in frame order, then the visible flits in no run, and the youngest
  -- open_windows entries are inside their error window. A bad bit is kept
  -- only for the watched entry. run_length and run_sent follow the run
  -- announced by the last control flit, which is the newest frame.
  tracked: tracked_t;
  open_windows: tracked_t;
  frames: array [frame_index_t] of frame_t;
  frame_count: 0..FRAMES;
  run_length: run_t;
  run_sent: run_t;
  watched_entry: 0..TRACKED-1;
  watched_bad: boolean;

  -- block: replay control
  replay_mode: replay_mode_t;
  markers_left: marker_count_t;
  replay_seq: pointer_t;
  replay_next: pointer_t;

  -- link, oldest flit first
  link: array [0..LINK_DEPTH-1] of flit_t;
  link_count: 0..LINK_DEPTH;
  ack_word: ack_word_t;

  -- host
  host_mode: host_mode_t;
  expect: pointer_t;
  position_left: run_t;
  frame_ok: boolean;
  frame_start: pointer_t;
  next_accept: pointer_t;
  owed_acks: outstanding_t;
  owe_request: boolean;
  marker_seq: pointer_t;
  marker_run: run_t;

  -- host: frames whose opening flit it accepted and whose close it has not
  -- applied, oldest first
  host_frames: array [frame_index_t] of pointer_t;
  host_frame_count: 0..FRAMES;

  -- ghosts: a flit was lost since the host last locked on, faults in this
  -- episode, one watched data flit with its verdict (an error arrived inside
  -- its window; every other flit is taken as good), and whether the
  -- environment has stopped for good: no more reads, headers or credits
  fault_limit: 1..2;
  watching: boolean;
  quiet: boolean;
  lost: boolean;
  faults: 0..2;
  watch: watch_t;
  watch_seq: pointer_t;
  verdict: boolean;

-- pointers

function advance(p: pointer_t; n: 0..POINTERS): pointer_t;
begin
  return (p + n) % POINTERS;
end;

function distance(origin: pointer_t; target: pointer_t): 0..POINTERS-1;
begin
  return (target + POINTERS - origin) % POINTERS;
end;

procedure shift(var p: pointer_t; n: 0..ACK_MAX);
begin
  if !isundefined(p) then
    p := (p + POINTERS - n) % POINTERS;
  end;
end;

-- replay buffer and link

procedure scrub();
begin
  for s: slot_t do
    if s >= write_pointer then
      undefine store[s];
    end;
  end;
end;

procedure send(f: flit_t);
begin
  link[link_count] := f;
  link_count := link_count + 1;
end;

procedure send_new(f: flit_t);
begin
  assert isundefined(store[f.seq].kind) "replay slot reused before its acknowledgment";
  store[f.seq] := f;
  write_pointer := write_pointer + 1;
  send(f);
end;

procedure pop_link();
begin
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < LINK_DEPTH then
      link[i] := link[i+1];
    end;
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

function data_left(p: pointer_t): run_t;
begin
  if store[p % SLOTS].kind = data then
    return store[p % SLOTS].run;
  end;
  return 0;
end;

-- reads, windows and late errors

ruleset watched: boolean do
  rule "read becomes visible"
    !quiet & tracked < TRACKED & (!watched | watching & watch = unwatched)
  ==>
  begin
    if watched then
      watch := visible;
      watched_entry := tracked;
      watched_bad := false;
      verdict := false;
    end;
    tracked := tracked + 1;
    open_windows := open_windows + 1;
  end;
end;

rule "oldest open window closes"
  open_windows > 0
==>
begin
  open_windows := open_windows - 1;
end;

rule "late error for the watched flit"
  !isundefined(watched_entry) & !verdict & watched_entry >= tracked - open_windows
==>
begin
  verdict := true;
  watched_bad := true;
end;

-- frames

function framed(): tracked_t;
var total: 0..TRACKED * FRAMES;
begin
  total := 0;
  for i: frame_index_t do
    if i < frame_count then
      total := total + frames[i].length;
    end;
  end;
  return total;
end;

-- every flit of the oldest open frame is past its window
function ripe(): boolean;
begin
  return frame_count > 0 & frames[0].length <= tracked - open_windows;
end;

-- A window ends within AGE flits of its frame's opening control flit, which
-- stands for the error window being far shorter than the 256 sequence
-- numbers. It also keeps close_seq free of aliases in the pointer space.
function port_may_send(): boolean;
begin
  return frame_count = 0 | ripe() | distance(frames[0].seq, write_pointer) < AGE;
end;

procedure close_oldest(var f: flit_t);
var length: position_t;
begin
  length := frames[0].length;
  assert length <= tracked - open_windows "frame closed while a window of it is open";
  f.close := true;
  f.close_seq := frames[0].seq;
  if !isundefined(watched_entry) then
    if watched_entry < length then
      f.bad[watched_entry + 1] := watched_bad;
      undefine watched_entry;
      watched_bad := false;
    else
      watched_entry := watched_entry - length;
    end;
  end;
  tracked := tracked - length;
  for i: frame_index_t do
    if i + 1 < frame_count then
      frames[i] := frames[i + 1];
    else
      undefine frames[i];
    end;
  end;
  frame_count := frame_count - 1;
end;

-- new flits

rule "send data flit"
  replay_mode = idle & link_count < LINK_DEPTH & write_pointer < SLOTS &
  run_sent < run_length & port_may_send()
==>
var f: flit_t;
begin
  undefine f;
  f.kind := data;
  f.seq := write_pointer;
  f.run := run_length - run_sent;
  f.close := false;
  f.corrupt := false;
  if watch = visible & watched_entry = framed() - run_length + run_sent then
    watch := sent;
    watch_seq := write_pointer;
  end;
  send_new(f);
  run_sent := run_sent + 1;
end;

-- The run takes every visible flit in no run, up to RUN_MAX, unless every
-- frame is open. Without a run or a close the flit carries headers, which
-- stop once the environment is quiet.
rule "send control flit"
  replay_mode = idle & link_count < LINK_DEPTH & write_pointer < SLOTS &
  run_sent = run_length & port_may_send() &
  (!quiet | ripe() | tracked > framed() & frame_count < FRAMES)
==>
var
  f: flit_t;
  run: run_t;
begin
  undefine f;
  f.kind := control;
  f.seq := write_pointer;
  f.close := false;
  for p: position_t do
    f.bad[p] := false;
  end;
  f.corrupt := false;

  run := 0;
  if frame_count < FRAMES then
    run := tracked - framed();
    if run > RUN_MAX then
      run := RUN_MAX;
    end;
  end;
  if ripe() then
    close_oldest(f);
  end;
  f.run := run;
  if run > 0 then
    frames[frame_count].seq := write_pointer;
    frames[frame_count].length := run;
    frame_count := frame_count + 1;
  end;
  send_new(f);
  run_length := run;
  run_sent := 0;
end;

-- replay

rule "send replay start flit"
  replay_mode = markers & link_count < LINK_DEPTH
==>
var f: flit_t;
begin
  undefine f;
  f.kind := marker;
  f.seq := replay_seq;
  f.run := data_left(replay_seq);
  f.close := false;
  f.corrupt := false;
  send(f);
  markers_left := markers_left - 1;
  if markers_left = 0 then
    replay_mode := resend;
    replay_next := replay_seq;
  end;
end;

rule "resend stored flit"
  replay_mode = resend & link_count < LINK_DEPTH
==>
var f: flit_t;
begin
  f := store[replay_next % SLOTS];
  f.seq := replay_next;
  send(f);
  replay_next := advance(replay_next, 1);
  if replay_next = write_pointer then
    replay_mode := idle;
    undefine replay_next;
    undefine replay_seq;
    scrub();
  end;
end;

rule "acknowledgment word"
  ack_word.valid
==>
var old: array [slot_t] of flit_t;
begin
  assert ack_word.count <= write_pointer "ack_count beyond the unacknowledged flits";

  -- free the oldest slots and shift every pointer down
  old := store;
  for s: slot_t do
    store[s] := old[(s + ack_word.count) % SLOTS];
    shift(store[s].seq, ack_word.count);
    shift(store[s].close_seq, ack_word.count);
  end;
  write_pointer := write_pointer - ack_word.count;
  shift(replay_seq, ack_word.count);
  shift(replay_next, ack_word.count);
  for i: 0..LINK_DEPTH-1 do
    shift(link[i].seq, ack_word.count);
    shift(link[i].close_seq, ack_word.count);
  end;
  for i: frame_index_t do
    shift(frames[i].seq, ack_word.count);
    shift(host_frames[i], ack_word.count);
  end;
  shift(expect, ack_word.count);
  shift(frame_start, ack_word.count);
  shift(next_accept, ack_word.count);
  shift(marker_seq, ack_word.count);
  shift(watch_seq, ack_word.count);
  shift(ack_word.seq, ack_word.count);

  if ack_word.replay then
    if ack_word.seq < write_pointer then
      replay_mode := markers;
      markers_left := MARKERS;
      replay_seq := ack_word.seq;
      undefine replay_next;
    else
      assert ack_word.seq = write_pointer "replay request outside the unacknowledged flits";
    end;
  end;
  if replay_mode = idle then
    scrub();
  end;
  undefine ack_word;
  ack_word.valid := false;
end;

-- host

procedure host_hunt(guess: run_t);
begin
  host_mode := hunting;
  position_left := guess;
  undefine expect;
  undefine frame_start;
  undefine marker_seq;
  undefine marker_run;
  frame_ok := true;
  lost := false;
end;

procedure host_lock(f: flit_t);
begin
  assert distance(f.seq, next_accept) <= SLOTS "replay from a flit the host never accepted";
  host_mode := skipping;
  marker_seq := f.seq;
  marker_run := f.run;
  position_left := 0;
  undefine expect;
  undefine frame_start;
  frame_ok := true;
  lost := false;
end;

-- a close is applied once, when its control flit is accepted for the first
-- time; a resent closing flit is a repeat and names no frame still open
procedure host_close(f: flit_t; fresh: boolean);
begin
  if !fresh then
    for i: frame_index_t do
      if i < host_frame_count then
        assert f.close_seq != host_frames[i] "repeated close taken for an open frame";
      end;
    end;
    return;
  end;

  assert host_frame_count > 0 & f.close_seq = host_frames[0] "frame closed out of order";
  for p: position_t do
    if watch = sent & distance(f.close_seq, watch_seq) = p then
      assert f.bad[p] = verdict "closing control flit disagrees with the verdict";
    else
      assert !f.bad[p] "bad bit for a flit that had no error";
    end;
  end;
  if watch = sent & distance(f.close_seq, watch_seq) <= RUN_MAX then
    watch := unwatched;
    undefine watch_seq;
    verdict := false;
  end;
  for i: frame_index_t do
    if i + 1 < host_frame_count then
      host_frames[i] := host_frames[i + 1];
    else
      undefine host_frames[i];
    end;
  end;
  host_frame_count := host_frame_count - 1;
end;

procedure host_accept(f: flit_t);
var
  fresh: 0..POINTERS-1;
  first_time: boolean;
begin
  fresh := distance(next_accept, advance(f.seq, 1));
  first_time := fresh >= 1 & fresh <= SLOTS;
  if f.close then
    host_close(f, first_time);
  else
    for p: position_t do
      assert !f.bad[p] "bad bit without a close";
    end;
  end;
  if first_time then
    if f.run > 0 then
      assert host_frame_count < FRAMES "more frames open than the block allows";
      host_frames[host_frame_count] := f.seq;
      host_frame_count := host_frame_count + 1;
    end;
    next_accept := advance(f.seq, 1);
    owed_acks := owed_acks + fresh;
  end;
  expect := advance(f.seq, 1);
  frame_start := expect;
  position_left := f.run;
  frame_ok := true;
  lost := false;
end;

procedure host_in_sync(f: flit_t; guess: run_t);
begin
  if position_left > 0 then
    -- data position: a data flit has no fields to check until the frame closes
    if !f.corrupt & frame_ok & !lost & f.kind != marker then
      assert f.kind = data & f.seq = expect "unexpected flit inside a run";
    end;
    if f.corrupt | f.kind != data | f.seq != expect then
      frame_ok := false;
    end;
    position_left := position_left - 1;
    expect := advance(expect, 1);
  elsif !f.corrupt & f.kind = marker then
    host_lock(f);
  elsif !f.corrupt & frame_ok & !lost then
    assert f.kind = control "data flit where the run should end";
    assert f.seq = expect "control flit out of order";
    host_accept(f);
  else
    -- frame CRC fails; the run field of anything but an intact control
    -- flit is garbage
    if !f.corrupt & f.kind = control then
      host_hunt(f.run);
    else
      host_hunt(guess);
    end;
    owe_request := true;
  end;
end;

procedure host_receive(f: flit_t; guess: run_t);
begin
  switch host_mode
  case in_sync:
    host_in_sync(f, guess);
  case hunting:
    if position_left > 0 then
      position_left := position_left - 1;
    elsif !f.corrupt & f.kind = marker then
      host_lock(f);
    elsif !f.corrupt & f.kind = control then
      position_left := f.run;
    else
      position_left := guess;
    end;
  case skipping:
    if !f.corrupt & f.kind = marker then
      if f.seq != marker_seq | f.run != marker_run then
        host_lock(f);
      end;
    else
      -- the first resent flit, or a damaged replay start flit taken for it
      host_mode := in_sync;
      expect := marker_seq;
      frame_start := marker_seq;
      position_left := marker_run;
      frame_ok := true;
      undefine marker_seq;
      undefine marker_run;
      host_in_sync(f, guess);
    end;
  end;
end;

function guess_used(): boolean;
begin
  return host_mode != in_sync | position_left = 0;
end;

ruleset guess: run_t do
  rule "flit arrives intact"
    link_count > 0 & (guess = 0 | guess_used())
  ==>
  var f: flit_t;
  begin
    f := link[0];
    pop_link();
    host_receive(f, guess);
  end;

  rule "flit arrives damaged"
    link_count > 0 & faults < fault_limit & (guess = 0 | guess_used())
  ==>
  var f: flit_t;
  begin
    faults := faults + 1;
    f := link[0];
    f.corrupt := true;
    pop_link();
    host_receive(f, guess);
  end;
end;

-- a lost replay start flit leaves no gap in the sequence
rule "flit lost"
  link_count > 0 & faults < fault_limit
==>
begin
  faults := faults + 1;
  if link[0].kind != marker then
    lost := true;
  end;
  pop_link();
end;

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

function drained(): boolean;
begin
  return tracked = 0 & run_length = 0 & replay_mode = idle & link_count = 0 &
         !ack_word.valid & !owe_request & owed_acks = 0 &
         write_pointer = 0 & next_accept = 0;
end;

-- the end of a quiet run is not a deadlock
rule "link stays idle"
  quiet & drained()
==>
begin
end;

-- faults are limited per episode, which ends once everything sent has been
-- accepted in step
rule "fault episode ends"
  faults > 0 & host_mode = in_sync & frame_ok & !lost & position_left = 0 &
  replay_mode = idle & link_count = 0 & !ack_word.valid & !owe_request &
  next_accept = write_pointer
==>
begin
  faults := 0;
end;

-- The host timer is taken to be longer than the error window and the round
-- trip, so it expires only after traffic has stopped and the block owes
-- nothing it could send. At a frame boundary the host asks from its next
-- flit and stays in step, because a flit lost whole leaves no trace, and the
-- block ignores the request when that flit was never sent.
ruleset guess: run_t do
  rule "host timer expires"
    quiet & link_count = 0 & !ack_word.valid & replay_mode = idle &
    owed_acks = 0 & !owe_request & open_windows = 0 &
    (tracked = 0 | write_pointer = SLOTS) &
    (guess = 0 | host_mode != in_sync | position_left > 0 | expect != frame_start)
  ==>
  begin
    if host_mode != in_sync | position_left > 0 | expect != frame_start then
      host_hunt(guess);
    end;
    owe_request := true;
  end;
end;

ruleset count: 0..ACK_MAX do
  rule "host sends acknowledgment word"
    !ack_word.valid & count <= owed_acks & (count > 0 | owe_request)
  ==>
  begin
    ack_word.valid := true;
    ack_word.count := count;
    ack_word.replay := owe_request;
    if owe_request then
      ack_word.seq := next_accept;
    else
      undefine ack_word.seq;
    end;
    owed_acks := owed_acks - count;
    owe_request := false;
  end;
end;

procedure reset(limit: 1..2; watch_errors: boolean);
begin
  write_pointer := 0;
  undefine store;
  tracked := 0;
  open_windows := 0;
  undefine frames;
  frame_count := 0;
  run_length := 0;
  run_sent := 0;
  undefine watched_entry;
  watched_bad := false;
  replay_mode := idle;
  markers_left := 0;
  undefine replay_seq;
  undefine replay_next;
  undefine link;
  link_count := 0;
  undefine ack_word;
  ack_word.valid := false;
  host_mode := in_sync;
  expect := 0;
  frame_start := 0;
  position_left := 0;
  frame_ok := true;
  next_accept := 0;
  owed_acks := 0;
  owe_request := false;
  undefine marker_seq;
  undefine marker_run;
  undefine host_frames;
  host_frame_count := 0;
  lost := false;
  faults := 0;
  fault_limit := limit;
  watching := watch_errors;
  quiet := false;
  watch := unwatched;
  undefine watch_seq;
  verdict := false;
end;

-- two configurations: two faults an episode for the replay rules, and one
-- fault with a watched flit for the bad bits
startstate "two faults"
begin
  reset(2, false);
end;

startstate "one fault and a watched flit"
begin
  reset(1, true);
end;

-- properties

invariant "host accepts only flits that were sent"
  next_accept <= write_pointer;

invariant "replay resends only flits that were stored"
  replay_mode = resend -> distance(replay_next, write_pointer) <= SLOTS;

-- every frame closed at the host and the watched verdict applied
invariant "the link drains only with every close applied"
  drained() -> host_frame_count = 0 & watch = unwatched;

-- from every state the link must drain even if the environment goes quiet
liveness "everything sent is acknowledged and the link is idle"
  quiet & drained();

-- scenarios the run must reach

cover "window full" write_pointer = SLOTS;
cover "replay from inside a run"
  replay_mode = markers & store[replay_seq % SLOTS].kind = data &
  store[replay_seq % SLOTS].run = 1 &
  !isundefined(store[(replay_seq + SLOTS - 1) % SLOTS].kind) &
  store[(replay_seq + SLOTS - 1) % SLOTS].kind = data;
cover "request restarts a replay under way"
  replay_mode != idle & ack_word.valid & ack_word.replay & ack_word.seq < write_pointer;
cover "host locks on flits it has already accepted"
  host_mode = skipping & marker_seq != next_accept;
cover "hunting host skips garbage run" host_mode = hunting & position_left = RUN_MAX;
cover "flit lost inside a frame" lost & host_mode = in_sync & position_left > 0;
cover "closing flit carries the watched verdict"
  watch = sent & verdict & isundefined(watched_entry);
cover "two frames open" frame_count = FRAMES;
cover "close and open in one control flit"
  link_count > 0 & link[0].kind = control & link[0].close & link[0].run > 0;
cover "control flit sent only to close"
  quiet & link_count > 0 & link[0].kind = control & link[0].close & link[0].run = 0;
cover "replay from inside an unclosed frame"
  replay_mode = markers & frame_count > 0 &
  distance(frames[0].seq, replay_seq) >= 1 &
  distance(frames[0].seq, replay_seq) <= frames[0].length;
cover "resent close reaches a host that applied it"
  link_count > 0 & link[0].kind = control & link[0].close & !link[0].corrupt &
  host_mode = in_sync & position_left = 0 &
  !(distance(next_accept, advance(link[0].seq, 1)) >= 1 &
    distance(next_accept, advance(link[0].seq, 1)) <= SLOTS);
