Portalegre-UFP protocol models
==============================

The replay and frame rules of ``ufp`` are model-checked with two Murphi
models in ``model/murphi``, run by the model checker rumur. ``link.m`` holds
the messages between the block and the host, and ``replay_pipe.m`` holds the
core beat pipeline cycle by cycle with every table that the replay and the
frame closing read and write. Both run at the smallest size at which an
acknowledgment, a replay request, a late error, two open frames and a full
replay buffer can meet. A model that needed more than five minutes was cut
down, and what was cut is listed below.

Running the models
------------------

``make model`` runs ``model/murphi/run``, which needs the Debian package
rumur and installs nothing. For each model it generates the verifier with
two threads, compiles it with ``cc -O2 -mcx16 -lpthread``, runs it for at
most 300 s and fails when a property fails, a scenario listed as a cover is
never reached, or the limit is passed. Scratch files and ``results.txt`` go
to ``build/model``, or to the folder named by ``MODEL_OUT``. The closing line
reads ``2 passed, 0 failed`` when both pass.

The figures below come from the run of ``make model`` on the models of the
frame rule (runs open at once, frames close later by name), on the project
machine with two threads, and from runs of the same models with one start
state left in.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Time
   * - ``link.m``
     - two faults an episode
     - 2,966,944
     - 94 s alone
   * - ``link.m``
     - one fault, one watched flit
     - 4,463,230
     - 108 s alone
   * - ``link.m``
     - both, as run by the script
     - 7,430,174
     - 181 s
   * - ``replay_pipe.m``
     - replay (two slots in use, window of 3 cycles)
     - 1,281,720
     - 63 s alone
   * - ``replay_pipe.m``
     - window (four slots, window of 8 cycles, no replay request)
     - 1,511,930
     - 75 s alone
   * - ``replay_pipe.m``
     - both, as run by the script
     - 2,793,650
     - 143 s

Each model holds its configurations as separate start states, so one run of
the script covers both. Most of the time of ``link.m`` goes to the liveness
check after the search (about 40 s of search). Times vary with the load on
the machine.

Properties
----------

Both models check the properties below, as assertions at the point where a
rule acts and as invariants.

.. list-table::
   :header-rows: 1

   * - Property
     - ``link.m``
     - ``replay_pipe.m``
   * - ownership
     - a slot is written only after the acknowledgment that freed it
     - the twin writes only the slot of the next sequence number inside the
       acknowledged window
   * - data
     - the bad bits of every closing control flit that the host accepts
       first equal the verdict of the watched flit, at its position in the
       frame named by ``seq``, and are zero in a flit with ``close`` = 0
     - every resent flit equals its first transmission (kind, run or
       data_left, ``close``, ``seq``, bad bits, CRC), the ``run`` of a replay
       start flit counts the data flits from ``ack_seq`` on, and the CRC of
       every control flit covers the flits from the one after the previous
       control flit
   * - frame order
     - a fresh close names the oldest frame that the host holds open
     - a closing flit names the frame at the close head when it reaches T,
       and at the port every close names the oldest frame opened there and
       not yet closed
   * - closing
     - every frame is closed and its verdict applied once the link drains,
       and a resent closing flit names no frame that the host holds open, so
       the host applies every close exactly once
     - a closing flit is issued and merged only when every window of its
       frame is past, and at every flit boundary where the issue stage may
       start a flit and the oldest frame without a closing flit is past its
       windows, the control flit issued closes it
   * - order
     - the host accepts flits in sequence, and no intact flit in an intact
       frame can fail its CRC
     - port beats arrive in sequence, both beats of a flit back to back,
       nine (here three) replay start flits before a resend that starts at
       ``ack_seq`` and runs up to the newest flit, no flit skipped
   * - deadlock
     - no stuck state, and from every state the link drains to every flit
       acknowledged and every frame closed once the environment stops
     - no state whose transitions all lead back to it

A message that a state does not expect is an error. In ``link.m`` the block
asserts that ``ack_count`` never exceeds the unacknowledged flits and that a
replay request names an unacknowledged flit or the next one to be sent, and
the host asserts that replay start flits never start beyond what it has
accepted and that an intact frame never holds a flit of the wrong kind or
sequence number. In ``replay_pipe.m`` a legal acknowledgment or request that
the block ignores is an error, and so is a run longer than the visible flits
in no run or a frame beyond the queue.

The checks were seen to fail on seeded faults, each in a copy of the model:

.. list-table::
   :header-rows: 1

   * - Model
     - Seeded fault
     - Failure
   * - ``replay_pipe.m``
     - the registered ripe flag compares the timers with 0 instead of 1, so
       it is a cycle late
     - frame past its windows not closed at a free flit boundary
   * - ``replay_pipe.m``
     - the flag compares the timers with 2, a cycle early
     - closing flit issued while a window of its frame is open
   * - ``replay_pipe.m``
     - the running CRC is not restarted after a control flit
     - CRC does not cover the flits since the previous control flit
   * - ``replay_pipe.m``
     - a closing flit takes its name from the close head instead of the
       issue head
     - closing flit names another frame than the close head
   * - ``replay_pipe.m``
     - a resent control flit loses its ``close`` bit
     - resent flit differs from the first
   * - ``link.m``
     - the host applies a repeated close as a fresh one
     - frame closed out of order
   * - ``link.m``
     - the block takes a frame as ripe with one window still open
     - frame closed while a window of it is open
   * - ``link.m``
     - the block sends no control flit only to close
     - stuck state once the environment is quiet with a frame open

The earlier seeded faults (twin loaded before the merge, no skid register,
replay start flits before the pipeline is empty, a restart that drops the
flit under way, a replay start flit whose run is one short) were run on the
models before the frame rule and were not repeated.

The link model
--------------

The block side holds the replay buffer with its write and acknowledged
pointers, the tracker entries with their error windows, the queue of open
frames with the sequence number of each opening control flit, the run being
sent and the replay control. A control flit opens a run of every visible
flit in no run, up to 2, unless two frames are open. It closes the oldest
frame when every window of that frame has ended, carrying ``close``, the
frame's name and its bad bits, and then releases its tracker entries. A
control flit with neither a run nor a close stands for one with headers and
is sent only while the environment is not quiet. Data flits of the announced
run, three replay start flits and the resent flits complete the block's
flits. The link carries at most two flits, and one acknowledgment word
travels back.

The link may damage a flit (the host sees it and its CRC fails) or lose it
whole (the host never sees it). Faults are limited to two an episode in the
first configuration and one in the second, and an episode ends when the host
has accepted every flit sent and is in step again. A CRC span (the flits
after one control flit up to the next) fails when one of its flits was
damaged, lost or not the flit that the host took it for. The host
acknowledges the flits of every span that passes and asks for a replay from
its next flit when one fails.

The host keeps the frames whose opening control flit it has accepted. It
applies a close when it accepts the closing flit for the first time, which
it knows by counting flits from the last replay start flit, and then drops
the frame. A closing flit that it accepts again in a replay is a repeat and
changes nothing.

A host that has lost its framing follows the run fields it reads, taking any
run from 0 to 2 from a damaged flit, and looks for a replay start flit only
where it expects a control flit. It then skips identical start flits and
takes the next flit as the first one resent. This is the receiver that the
extra replay start flit is meant for. It locks on within the burst when the
start flit that falls where it expects a control flit arrives intact.

Late errors are followed for one watched read. Its verdict is set by an
error while its window is open, and the host checks the bad bit of that read
in the closing flit that it accepts first.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - replay slots
     - 4, sequence numbers counted with one bit more
     - 256 with 9-bit pointers
   * - longest run
     - 2
     - 8
   * - open frames
     - 2
     - 8
   * - replay start flits
     - 3
     - 9
   * - tracked reads
     - 2
     - ``TRACKED_FLITS``
   * - ``ack_count``
     - 0 to 2
     - 0 to 31
   * - flits in flight on the link
     - 2
     - many
   * - flits sent after a frame's opening flit while a window of the frame
       is open
     - 2
     - about 18 (36 cycles, two a flit)

Left out
~~~~~~~~

* Header and credit contents, templates and the run limit register.
* The CRC arithmetic, replaced by the rule above.
* Errors by tag. An error hits one read, and the tag compare is in the
  pipeline model.
* Windows that end out of allocation order. They end in order here, so a
  ``WINDOW`` write between two reads of one run is not covered.
* Windows that stay open while more than two flits leave after the frame's
  opening flit. The port stops until they end. With three it took 6 minutes
  21 s (14,471,616 states), past the limit. Within the bound no two open
  frames share a name in the model's sequence space.
* Damaged acknowledgment words, memory and core resets, and more than two
  faults in one episode.

The pipeline model
------------------

One rule firing is one core clock edge. Its inputs are ``phy_ready``, a late
error from the error FIFO, a newly visible read, an acknowledgment word and
whether headers or credits are queued. It holds the issue stage with the data
flits left in the announced run, M, I, A, T, the port output register, the
skid register with its registered ready (``advance`` is the inverse of the
skid's valid flag), the replay twin, the replay buffer with its
``data_left`` side table, the write and acknowledged pointers, the issue
count behind ``window_full``, the tracker entries with their window timers,
bad bits and release count, the frame queue with its close head and issue
head, the registered ``close_ready`` (ripe flag and the mask of the cycle
after a close issue) and ``run_ready``, the start of the running CRC, and
replay control with ``hold_new``, the marker sequencer and the macro read
register.

At a flit boundary the issue stage starts the data flit of the announced run
if one is left. Otherwise it starts a control flit when headers or credits
are queued, ``run_ready`` is not zero or ``close_ready`` is set. The control
flit opens a frame of ``run_ready`` flits and, with ``close_ready``, closes
the frame at the issue head and takes its name, and the issue head moves.
Beat 1 of every control flit takes the running CRC on its way from T, which
then restarts. Beat 1 of a closing flit also takes the registered bad bits
of the frame at the close head, which then moves, and the tracker releases
one entry of that frame a cycle. The twin loads the same merged beat and
writes it one cycle later. Replay start flits, and replayed beats from the
macro read register, enter the port output register or the skid, bypass the
CRC fold and leave the frame state as it was.

The model also passes with the mask of the cycle after a close issue
removed (2,793,594 states). The cycle after a close issue always issues beat
1 of the closing flit, or holds it, so the ripe flag that describes the
frame before is never read at a flit boundary.

An observer at the port records every flit at its first transmission, keeps
the frames opened and not yet closed there, and checks what follows against
them. The host is any legal host: it acknowledges only flits that have left
the port and asks for a replay only from such a flit that is still
unacknowledged.

Sizes
~~~~~

The replay configuration uses two of the four slots, a window of 3 cycles,
acknowledgments and replay requests. The window configuration uses all four
slots, a window of 8 cycles and acknowledgments only. Four slots are needed
for the window case, because with two the full buffer holds the issue stage
back and no two closing flits are ever in the pipeline together. Both use
runs of up to 2, a frame queue of two, three replay start flits, two tracker
entries, one tag and one acknowledged flit a word.

Left out
~~~~~~~~

* The crossing FIFO, the memory side and the ingress stage. A read becomes
  visible as an input, at most one a cycle, and the tracker never overflows.
* The response queue and credit counter. Whether headers or credits are
  queued is an input.
* A full frame queue with a visible flit in no run. The two tracker entries
  fill at most two frames, so ``run_ready`` is never held at zero by the
  queue.
* The acknowledgment capture register. The host's word acts in the cycle it
  is given, which only lets the host act one cycle sooner.
* A window of 10 cycles in the window configuration. The model took 252 s
  with it (4,938,441 states, 206 s for that configuration alone), too near
  the limit, so the window is 8 cycles, which still puts two closing flits
  in the pipeline together.
* Replay requests with four slots in use, and windows longer than 3 cycles
  together with requests. Both together took more than five minutes.
* A liveness check, which took more than five minutes before the frame rule
  and was not tried again. Deadlock is checked by rumur's stuck and
  stuttering check alone, and the closing of a ripe frame by the assertion
  at the flit boundary.
* Resets, clock gating and the ring.

Decisions the specification leaves open
---------------------------------------

1. On an accepted replay request ``hold_new`` stops the issue stage at the
   next flit boundary, and every flit already issued into the pipeline still
   goes out, before the replay start flits. The newest stored flit is taken
   when the pipeline and the twin are empty, so these flits are part of the
   replay. With four slots and one request, at most three new flits
   completed at the port after replay control took the word (a separate run
   of 5,019,398 states in 214 s on the models before the frame rule, not
   repeated). The block's bound, counted from the edge at which the
   acknowledgment port carries the request, is in the interface page,
   Acknowledgments and replay.
2. A request that restarts a replay lets the flit under way finish, whether a
   replay start flit or a resent flit, drops the read already made for the
   next flit and sends nine new replay start flits. The burst of the earlier
   request can therefore be shorter than nine.
3. Acknowledgments that arrive during a replay free their slots, but the
   replay goes on resending them. No new flit is issued before the replay
   ends, so those slots still hold the flits.
4. The twin loads the merged beat when it leaves T, whether it goes to the
   port output register or to the skid.
5. ``close_ready`` looks at the frame at the issue head, the oldest without a
   closing flit, while ``close_bad`` reads the frame at the close head, the
   oldest whose closing flit has not reached T. Between them are the frames
   whose closing flits are in the pipeline.
6. The host, which the specification does not describe, asks for a replay
   from the first flit that it has not accepted, skips flits that it had
   already accepted, and repeats a request after a silence longer than the
   error window and the round trip. At a frame boundary that request names
   the next flit the block would send.
7. A resent closing flit repeats a close that the host has already applied.
   The host tells it from a fresh one by its sequence number, counted from
   the replay start flit, and ignores it.

Counterexamples
---------------

Failures caused by faults of the models themselves (too few pointer bits, a
host timer that fired while the block still owed a flit, a seeded variant
with a parameter out of its range) were fixed in the models. The three below
concern the specification, and each is a testbench case. The frame rule
models gave no new counterexample.

M1, a flit lost whole stalls the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link.m`` without the host timer at a frame boundary ends stuck after three
steps. The block sends control flit 0 with no run, the link loses it, and no
more traffic comes. The host is at a frame boundary and sees nothing, and the
block keeps the flit unacknowledged for good. Nothing in the specification
makes either side resend it. The model passes with the host repeating its
request from its next flit after a silence, which the block either answers
with a replay or ignores when that flit was never sent.

Testbench case:

1. Reset every domain, hold ``phy_ready`` high and offer no read.
2. Offer one header on ``rsp_header``. The block sends control flit 0 (run 0,
   ``headers`` 1, ``close`` 0).
3. The host model drops that flit and drives no acknowledgment word.
4. For 500 core cycles offer nothing. ``phy_valid`` must stay low.
5. Drive one word with ``ack_count`` 0, ``ack_replay`` 1 and ``ack_seq`` 0.
   The port must show nine replay start flits (``replay`` 1, ``seq`` 0,
   ``run`` 0, ``close`` 0, ``bad`` 0, no headers, CRC over the flit alone)
   and then flit 0 bit for bit as first sent. ``REPLAYS`` reads 1.
6. Drive ``ack_count`` 1, then a word with ``ack_replay`` 1 and ``ack_seq`` 1.
   No flit may follow, ``IGNORED`` reads 1 and ``REPLAYS`` stays 1.

M2, a closing flit leaves inside the window of its frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``replay_pipe.m``, before the frame rule, failed "closing flit merged while
a window of its run is open" when the flag that allows a close looked at the
oldest run not yet closed at T (the run that ``close_bad`` reads) instead of
the one that the next control flit closes. In the window configuration,
cycle by cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - read R (tag 0) becomes visible with a window of 10 cycles
   * - 2
     - control flit C0 is issued with a run of 1 on R, closing the empty
       frame after reset
   * - 4 and 5
     - data flit D1 (R) is issued
   * - 6
     - control flit C2 is issued to close D1, because the oldest open run is
       still the empty one that C0 closes and C0's beat 1 has not reached T
   * - 11
     - C2's beat 1 takes the bad bits with R's window still open for one
       cycle

An error for R in that last cycle would arrive inside its window and still
be lost. The frame rule keeps the fix as decision 5: the flag looks at the
issue head, and the pipeline model checks it at every flit boundary. Since
every run now opens at once, the case applies with the default settings.

Testbench case:

1. Reset, keep ``WINDOW`` at 36 and ``FRAME_POLICY`` at its reset value.
   Hold ``phy_ready`` high and keep ``rsp_valid`` high with headers for the
   whole case, so that a control flit is always due.
2. Offer one read, two beats with ``rd_tag`` 0x2A.
3. Drive ``err_valid`` with ``err_tag`` 0x2A exactly 24 ``mem_clk`` cycles
   after the edge that accepted the read's second beat.
4. The control flit that opens the read's frame is followed by its data
   flit. Control flits after it carry ``close`` 0 until the read's window
   has ended. The first control flit with ``close`` 1 carries ``seq`` equal
   to the sequence number of the opening control flit and ``bad`` bit 0 set
   (bit 196 of its beat 1), and ``POISONED`` must read 1.
5. Repeat with the error at every delay from 2 to 24 ``mem_clk`` cycles. Each
   must set the bit.

M3, a host out of step with nothing unacknowledged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link.m`` failed its drain property while that property also asked for the
host to be in step. The host had accepted flits 0 to 3 when a replay from 0,
which its timer had asked for before they arrived, came in. It locked on the
replay start flits, the resent flit 0 arrived damaged, and the host lost its
framing. Every flit was accepted by then, so its next request named flit 4,
the next to be sent, which the block ignores, and no replay start flit ever
came to realign it. Nothing is lost, and the host realigns at the first
replay after new traffic, which the model now checks. Answering a request for
the next flit with nine replay start flits (``run`` equal to the data flits
still due in the open run) would let it realign at once.

Testbench case:

1. After reset send one header. The host model accepts flit 0 and returns
   ``ack_count`` 1.
2. Drive ``ack_replay`` 1 with ``ack_seq`` 1. No flit may follow, and
   ``IGNORED`` reads 1.
3. Offer one header. The block sends flit 1. Drive ``ack_replay`` 1 with
   ``ack_seq`` 1 again. The port must show nine replay start flits with
   ``seq`` 1 and ``run`` 0, then flit 1 as first sent.

Cases for the decisions
~~~~~~~~~~~~~~~~~~~~~~~

* Decision 1. With ``rsp_valid`` and ``phy_ready`` high, ask for a replay
  from a flit already received. Every flit that appears after the word and
  before the first replay start flit carries the next new sequence number,
  and the replay resends through the last of them before new flits go on.
* Decision 2. Ask for a replay from s, and after the fourth replay start flit
  ask from s + 1. The flit under way completes, nine replay start flits with
  ``seq`` s + 1 follow, then the resend from s + 1. No flit shows one beat
  only.
* Decision 3. With s to s + 3 unacknowledged, ask for a replay from s and,
  while the replay start flits go out, send ``ack_count`` 2. Flits s and s + 1
  are still resent unchanged, and the next new flit takes sequence number
  s + 4 only after the replay.
* Decision 7. Offer one read with a late error inside its window and keep
  headers queued. Once the closing flit of its frame (``close`` 1, ``bad``
  bit 0 set) has left, ask for a replay from the read's data flit. The resent
  closing flit must equal its first transmission, and ``POISONED`` must stay
  at 1.
* Replay inside an open frame. Offer two reads with a window of 36 and keep
  headers queued. Right after the second data flit leaves, ask for a replay
  from the first data flit. Both data flits are resent with nine replay start
  flits of ``run`` 2, and the frame is closed afterwards by a new control
  flit that names the opening flit.
