Portalegre-UFP protocol models
==============================

The replay and ordering rules of ``ufp`` are model-checked with two Murphi
models in ``model/murphi``, run by the model checker rumur. ``link.m`` holds
the messages between the block and the host, and ``replay_pipe.m`` holds the
core beat pipeline cycle by cycle with every table that the replay reads and
writes. Both run at the smallest size at which an acknowledgment, a replay
request, a late error and a full replay buffer can meet. A model that needed
more than five minutes was cut down, and what was cut is listed below.

Running the models
------------------

``make model`` runs ``model/murphi/run``, which needs the Debian package
rumur and installs nothing. For each model it generates the verifier with
four threads, compiles it with ``cc -O2 -mcx16 -lpthread``, runs it for at
most 300 s and fails when a property fails, a scenario listed as a cover is
never reached, or the limit is passed. Scratch files and ``results.txt`` go to ``build/model``. The closing
line reads ``2 passed, 0 failed`` when both pass.

.. list-table:: Measured on the project machine with four threads
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Time
   * - ``link.m``
     - two faults an episode
     - 934,860
     - 30 s alone
   * - ``link.m``
     - one fault, one watched flit
     - 1,535,753
     - 48 s alone
   * - ``link.m``
     - both, as run by the script
     - 2,470,613
     - 84 to 98 s
   * - ``replay_pipe.m``
     - replay (two slots in use, window of 3 cycles)
     - 1,461,967
     - 79 s alone
   * - ``replay_pipe.m``
     - window (four slots, window of 10 cycles, no replay request)
     - 1,097,913
     - 63 s alone
   * - ``replay_pipe.m``
     - both, as run by the script
     - 2,559,880
     - 133 to 144 s

Each model holds its configurations as separate start states, so one run of
the script covers both, and the rows marked alone come from runs with one
start state. Times vary with the load on the machine.

Properties
----------

Both models check the same four properties, as assertions at the point where
a rule acts and as invariants.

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
     - the bad bits of every accepted closing control flit equal the verdict
       of the watched flit, at its position
     - every resent flit equals its first transmission (kind, run or
       data_left, bad bits, CRC), the ``run`` of a replay start flit counts
       the data flits from ``ack_seq`` on, each closing flit is merged only
       when every window of its run is past, and its CRC covers exactly its
       frame
   * - order
     - the host accepts flits in sequence, and no intact flit in an intact
       frame can fail its CRC
     - port beats arrive in sequence, both beats of a flit back to back,
       nine (here three) replay start flits before a resend that starts at
       ``ack_seq`` and runs up to the newest flit, no flit skipped
   * - deadlock
     - no stuck state, and from every state the link drains to every flit
       acknowledged once the environment stops
     - no state whose transitions all lead back to it

A message that a state does not expect is an error. In ``link.m`` the block
asserts that ``ack_count`` never exceeds the unacknowledged flits and that a
replay request names an unacknowledged flit or the next one to be sent, and
the host asserts that replay start flits never start beyond what it has
accepted and that an intact frame never holds a flit of the wrong kind or
sequence number. In ``replay_pipe.m`` a legal acknowledgment or request that
the block ignores is an error.

The checks were seen to fail on seeded faults: the twin loaded before the
bad bits and CRC are merged (resent flit differs), no skid register (beats of
two flits mixed), replay start flits sent before the pipeline is empty
(replay beat meets a new beat), a restart that drops the flit under way
(beats of two flits mixed), and a replay start flit whose run is one short
(data flit where the run should end).

The link model
--------------

The block side holds the replay buffer with its write and acknowledged
pointers, the tracker entries with their error windows, the run being sent
and the replay control. It sends data flits of the announced run, control
flits that close the run when every window of it is past and open a new run
of 0 to 2 visible reads, three replay start flits and the resent flits. The
link carries at most two flits, and one acknowledgment word travels back.

The link may damage a flit (the host sees it and its CRC fails) or lose it
whole (the host never sees it). Faults are limited to two an episode in the
first configuration and one in the second, and an episode ends when the host
has accepted every flit sent and is in step again. A frame fails its CRC
when one of its flits was damaged, lost or not the flit that the host took it
for. The host acknowledges the flits of every frame that passes and asks for
a replay from its next flit when one fails.

A host that has lost its framing follows the run fields it reads, taking any
run from 0 to 2 from a damaged flit, and looks for a replay start flit only
where it expects a control flit. It then skips identical start flits and
takes the next flit as the first one resent. This is the receiver that the
extra replay start flit is meant for. It locks on within the burst when the
start flit that falls where it expects a control flit arrives intact.

Late errors are followed for one watched read. Its verdict is set by an
error while its window is open, and the host checks the bad bit of that read
in the closing control flit that it accepts first.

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

Left out
~~~~~~~~

* Header and credit contents, templates and the run limit register. A
  control flit with no run is sent whenever the closing rule allows it, as if
  headers were queued.
* The CRC arithmetic, replaced by the rule above.
* Errors by tag. An error hits one read, and the tag compare is in the
  pipeline model.
* Windows that end out of allocation order. They end in order here, so a
  ``WINDOW`` write between two reads of one run is not covered.
* Damaged acknowledgment words, memory and core resets, and more than two
  faults in one episode.

The pipeline model
------------------

One rule firing is one core clock edge. Its inputs are ``phy_ready``, a late
error from the error FIFO, a newly visible read, an acknowledgment word and
the assembler's choice of run for a control flit. It holds the issue stage,
M, I, A, T, the port output register, the skid register with its registered
ready (``advance`` is the inverse of the skid's valid flag), the replay twin,
the replay buffer with its ``data_left`` side table, the write and
acknowledged pointers, the issue count behind ``window_full``, the tracker
entries with their window timers, bad bits and release pointer, the queue of
open runs, the frame CRC state, and replay control with ``hold_new``, the
marker sequencer and the macro read register.

A control flit is issued only when every window of the run that it closes is
past. Beat 1 of a closing control flit takes the registered bad bits of the
oldest run not yet closed and the CRC on its way from T, and the twin loads
the same merged beat and writes it one cycle later. The tracker then releases
one entry a cycle. Replay start flits, and replayed beats from the macro
read register, enter the port output register or the skid, bypass the CRC
fold and leave the frame state as it was.

An observer at the port records every flit at its first transmission and
checks what follows against it. The host is any legal host: it acknowledges
only flits that have left the port and asks for a replay only from such a
flit that is still unacknowledged.

Sizes
~~~~~

The replay configuration uses two of the four slots, a window of 3 cycles,
acknowledgments and replay requests. The window configuration uses all four
slots, a window of 10 cycles and acknowledgments only. Four slots are needed
for the window case, because with two the full buffer holds the issue stage
back and no two closing flits are ever in the pipeline together, which hid
the fault described under the counterexamples. Both use runs of up to 2,
three replay start flits, two tracker entries, one tag and one acknowledged
flit a word.

Left out
~~~~~~~~

* The crossing FIFO, the memory side and the ingress stage. A read becomes
  visible as an input, at most one a cycle, and the tracker never overflows.
* The response queue and credit counter. Control flits are the assembler's
  free choice, as in the link model.
* The acknowledgment capture register. The host's word acts in the cycle it
  is given, which only lets the host act one cycle sooner.
* Replay requests with four slots in use, and windows longer than 3 cycles
  together with requests. Both together took more than five minutes.
* A liveness check. It took more than five minutes, so deadlock is checked
  by rumur's stuck and stuttering check alone.
* Resets, clock gating and the ring.

Decisions the specification leaves open
---------------------------------------

1. On an accepted replay request ``hold_new`` stops the issue stage at the
   next flit boundary, and every flit already issued into the pipeline still
   goes out, before the replay start flits. The newest stored flit is taken
   when the pipeline and the twin are empty, so these flits are part of the
   replay. With four slots and one request, at most three new flits completed
   at the port after replay control took the word (a separate run of
   5,019,398 states in 214 s, not in the script). The pipeline registers allow
   one more when more slots are free.
2. A request that restarts a replay lets the flit under way finish, whether a
   replay start flit or a resent flit, drops the read already made for the
   next flit and sends nine new replay start flits. The burst of the earlier
   request can therefore be shorter than nine.
3. Acknowledgments that arrive during a replay free their slots, but the
   replay goes on resending them. No new flit is issued before the replay
   ends, so those slots still hold the flits.
4. The twin loads the merged beat when it leaves T, whether it goes to the
   port output register or to the skid.
5. ``run_closable`` looks at the run that the assembler opened last, which
   the next control flit closes, while ``close_bad`` takes the oldest run not
   yet closed. The tracker keeps the lengths of the open runs in a queue of at
   least four.
6. The host, which the specification does not describe, asks for a replay
   from the first flit that it has not accepted, skips flits that it had
   already accepted, and repeats a request after a silence longer than the
   error window and the round trip. At a frame boundary that request names
   the next flit the block would send.

Counterexamples
---------------

Failures caused by faults of the models themselves (too few pointer bits, a
host timer that fired while the block still owed a flit) were fixed in the
models. The three below concern the specification, and each is a testbench
case.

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
   ``headers`` 1).
3. The host model drops that flit and drives no acknowledgment word.
4. For 500 core cycles offer nothing. ``phy_valid`` must stay low.
5. Drive one word with ``ack_count`` 0, ``ack_replay`` 1 and ``ack_seq`` 0.
   The port must show nine replay start flits (``replay`` 1, ``seq`` 0,
   ``run`` 0, ``bad`` 0, no headers, CRC over the flit alone) and then flit 0
   bit for bit as first sent. ``REPLAYS`` reads 1.
6. Drive ``ack_count`` 1, then a word with ``ack_replay`` 1 and ``ack_seq`` 1.
   No flit may follow, ``IGNORED`` reads 1 and ``REPLAYS`` stays 1.

M2, a closing flit leaves inside the window of its run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``replay_pipe.m`` with ``run_closable`` taken from the oldest run not yet
closed (the run that ``close_bad`` reads) fails "closing flit merged while a
window of its run is open". In the window configuration, cycle by cycle:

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
be lost. The fix is decision 5 above. It matters only with the early frame
policy, because the default policy opens a run only when its windows end by
the time the closing flit is due.

Testbench case:

1. Reset, write ``FRAME_POLICY`` = 0x18 (early policy, run limit 8) and keep
   ``WINDOW`` at 36. Hold ``phy_ready`` high and keep ``rsp_valid`` high with
   headers for the whole case, so that a control flit is always due.
2. Offer one read, two beats with ``rd_tag`` 0x2A.
3. Drive ``err_valid`` with ``err_tag`` 0x2A exactly 24 ``mem_clk`` cycles
   after the edge that accepted the read's second beat.
4. The control flit that follows the read's data flit must have ``bad`` bit 0
   set (bit 196 of its beat 1), and ``POISONED`` must read 1. Between the data
   flit and that control flit ``phy_valid`` stays low until the read's window
   has ended.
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
