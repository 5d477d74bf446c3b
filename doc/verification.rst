Portalegre-UFP verification
===========================

The block is verified at its ports by one self-checking testbench, ``ufp_tb``
(``tb/ufp_tb.sv`` with the package ``tb/ufp_tb_pkg.sv``), written from the
interface page alone. It instantiates ``ufp`` once as ``dut`` with its default
parameters and every port connected, and it looks at nothing inside it. A
reference model in Python, ``model/ufp_model.py``, states the same rules as
the scoreboard and checks a recorded port trace.

Testbench
---------

Each clock domain has one process that samples the ports at the rising edge
and then drives the inputs 100 ps later. The clocks start at unrelated phases:
``core_clk`` at 0.13 ns with the period given by ``+period_ns``, ``mem_clk``
at 0.37 ns with 1.328125 times that period and ``ring_clk`` at 2.9 ns with
10 ns (The testbench at both speed grades). All three
resets are held low from time zero, and no output is judged before a reset
has been asserted for four edges of its domain, because flops and memories
start random in gate simulation.

The drivers act as the DDR5 controller, the response and credit sources, the
host and the register ring:

* Reads are offered beat by beat with random data and an incrementing tag
  below 0xE0. Tags 0xE0 to 0xEF are only used on purpose for repeated tags,
  and 0xF0 to 0xFF are never read, so an error on them matches nothing. A
  read may carry a planned late error, sent a given number of mem_clk cycles
  after its second beat is taken.
* Headers and credit returns (1 to 63) are offered at a set rate, and
  ``rsp_valid`` and ``crd_valid`` stay high until the transfer.
* The host acknowledges flits that it has received and sends replay requests
  only where the outcome is defined (below).
* The ring carries the bench's own requests and, between them, packets for
  other addresses, responses to this block's addresses and idle cycles with
  random fields.

The scoreboard pairs accepted read beats by its own beat phase, decodes the
PHY stream into flits, and checks every flit against what was driven and
against the rules of the interface page, with the same CRC by the serial
definition and the same flit decoding as the model. At start the bench checks its CRC and replay
start flit functions against ``tests/cases/crc_vectors.hex`` and
``tests/cases/marker_vectors.hex``, which the model generated, and fails if
the files cannot be read.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* ``phy_data`` and ``phy_last`` keep the last beat sent while ``phy_valid`` is
  low (zero after a core reset), and a beat is held unchanged until the PHY
  takes it. ``phy_valid`` never drops inside a flit while ``phy_ready`` has
  been high for four edges.
* Beats alternate ``phy_last`` low and high. New flits take consecutive
  sequence numbers from 0 after each core reset, and never more than 256 are
  unacknowledged.
* Control flits keep the format rules (zero bits, unused slots, the credit
  slot, run and header counts, ``bad`` and ``seq`` zero without ``close``).
  Each ``crc`` covers the new flits sent since the previous new control flit
  and the flit itself. Headers leave in the accepted order, and each credit
  value is the sum of whole returns, oldest first. A control flit that
  carries no header or credit, opens no run and closes no frame fails.
* Data flits equal the reads in accepted order. After a memory reset a prefix
  of the older reads is sent, followed by all-zero fillers and then the new
  reads.
* The scoreboard keeps the open frames in order. A flit with ``close`` set
  must close the oldest one, name it by the sequence number of its opening
  control flit, and come after the frame's last data flit. No frame opens
  while eight are open, and no run exceeds the run limit.
* The ``bad`` bits of each closing control flit match the verdicts of its
  frame, and are zero beyond its run: a read whose error arrived 2 to 28
  mem_clk cycles after its second beat must be marked, a read with no error
  must not, and a read with an error outside that range may be either.
  Fillers and reads whose verdict was due inside a memory reset must be
  marked.
* A frame is closed no earlier than ``WINDOW`` core cycles after each of its
  reads was taken, except for reads whose window a memory reset ended.
* Once the port has run freely for 16 cycles, a new control flit that leaves
  without closing the oldest frame, although every window of that frame had
  surely ended when the flit was chosen, fails. So does a run shorter than
  the reads surely visible when it was chosen, up to the run limit, while
  fewer than five frames are open. The bounds are in the tolerances below.
* After an accepted replay request nine replay start flits follow within four
  flits, with the asked ``seq``, the ``run`` stored for it and a CRC over
  themselves, then every flit from ``ack_seq`` to the newest, bit for bit as
  first sent.
* No ready output is high at an edge where its domain is in reset (the pin is
  low or the synchronizer has not yet released it).
* The ring outputs equal the inputs of the previous edge, or the response to
  a request for this block, valid or not.
* At the end of each run the bench stops its sources, waits until every read,
  header and credit has been sent and every frame closed, checks 120 cycles of
  silence, and reads the five counters over the ring.
* ``core_clk`` and ``mem_clk``, measured at the block's pins over the whole
  run, are within 0.1% of their intended periods and of the ratio 1.328125.

The counters are checked against ranges that the scoreboard keeps. An error
whose match depends on timing inside the block widens the ``LATE_ERRORS``
range by one: one outside 2 to 28 mem_clk cycles after the second beat but
less than ``WINDOW`` core cycles plus 6 mem_clk cycles after it, or one from
4 mem_clk cycles before a core reset or 8 before a memory reset to 80 after
it. An error that late or later must be counted.

Tolerances
~~~~~~~~~~

The interface page leaves some latencies open. The testbench allows these
(T is ``IDLE_TIMEOUT`` bits 31:24). The response logic goes idle when the
assembler takes the last header or credit, up to six cycles before the
control flit that carries it leaves the port. Two cycles are added to the
eight that the page allows, for the ready register and the sampling edge.

A flit cannot be visible on the core side before its second beat is taken,
and the specification puts the crossing at about two mem_clk and three core
cycles. The testbench takes the edge that took the second beat as the
earliest visibility and that edge plus three mem_clk and five core cycles as
the latest, the extra cycles covering the clock phases and the wake of a
stopped clock. A control flit is taken as chosen eight core cycles before its
second beat leaves: six through the beat pipeline and two for the registered
close flag. The runs and the workload never came within five cycles of these
bounds.

.. list-table::
   :header-rows: 1

   * - Event
     - Allowed
   * - configuration write, from the edge that takes the request
     - old or new value for 50 ns
   * - configuration sent again after a core reset
     - reset or programmed value for 400 ns after the release
   * - ``rd_ready`` low after a core reset asserts
     - by the eighth mem_clk edge; beats taken before the first low edge
       from the third one on are dropped
   * - ``rd_ready`` back after a memory reset
     - the interface page's bound (Resets, ``mem_rst_n`` alone), 200 core
       cycles when the FIFO was full and the port stopped
   * - header offered across a core reset
     - taken within 6 cycles of the release
   * - replay start flits after an accepted request
     - after the new flits that the interface page allows
       (Acknowledgments and replay)
   * - error that matches nothing for sure
     - 60 mem_clk cycles or more after the read, a tag never read, or the
       tag of a read taken while the port was stopped and then dropped by a
       memory reset, once ``rd_ready`` is back
   * - frame left open by a new control flit
     - until the flit is chosen more than ``WINDOW`` + 1 cycles after the
       latest visibility of the frame's youngest read
   * - run shorter than the visible reads
     - reads taken less than the latest visibility and two cycles before the
       flit was chosen are not counted
   * - isolated read to its first beat at the port
     - 24 core cycles from the edge that took its second beat: the latest
       visibility (about nine cycles), up to seven for the control flit that
       opens the run, and the eight from the FIFO read to the port that the
       specification allows
   * - response readies falling, from the last offer
     - more than T cycles
   * - response readies falling, from the control flit that carried the
       last header or credit
     - T − 6 cycles or more
   * - response readies falling, from the later of those two
     - T + 10 cycles at most

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. Every run has a watchdog of 10,000 to 40,000 core_clk cycles.
The sign-off bench check takes twelve runs at most, so review cases without
a run of their own are cases inside the run that suits them.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Review case
   * - ``workload``
     - reads every mem_clk cycle, ``rsp_valid`` always high, some credits,
       ``phy_ready`` high, acknowledgments
     - over 10,000 core cycles after 2,000 of warm-up: at least 990 port beats
       of data flits and of control flits carrying a header or credit per
       1000 core cycles, and at least 990 read beats per 1000 mem_clk cycles;
       prints the peak number of unreleased flits and the window for power
     - DR-7, DR-9
   * - ``idle``
     - resets, then 2,400 mem_clk cycles with no traffic, then one read,
       header and credit; then single headers and credits with the response
       timeout at 200 and the others at 20 and 5, and at 20 with the others at
       200, some followed by reads for 120 or 320 cycles
     - no flit sent, ``rd_ready`` high, PHY outputs zero, every register at its
       reset value, and each input taken after the rest; ``rsp_ready`` and
       ``crd_ready`` equal, falling only when idle for the response timeout
       and within the tolerance above, and back within four cycles of an
       offer; prints the idle window for power
     - W-2
   * - ``paced``
     - full traffic with 10% of reads poisoned; ``phy_ready`` low one cycle in
       17 (both beat phases), then at random one in 17, then in bursts; then
       ``phy_ready`` low for 200 cycles twice at the full read rate, with an
       error for the last read taken before ``rd_ready`` fell
     - every beat, no loss or repeat, and no replay asked; ``rd_ready`` falls,
       at most 80 beats held, no data lost, the last read marked bad
     - DR-2, DR-3
   * - ``replay``
     - 34 lone headers, then 36 reads at run limit 3, five in six with the
       error 28 cycles after the second beat; a core reset while replay
       start flits leave, then a replay asked while headers flow; then,
       after a core reset, the link model's cases M1 and M3
     - frame C\ :sub:`k`, D\ :sub:`k+1` to D\ :sub:`k+3` with k nearest 40
       and the error for D\ :sub:`k+3` marked in its closing flit, replayed
       from D\ :sub:`k+1` and C\ :sub:`k`; a replay restarted by a second
       request; four ignored words; new flits held at 256 outstanding and a
       replay of all 256; replays from the first and fourth data flit of a run
       of eight and from its control flit (``run`` 8, 5 and 0); with 48, 31,
       17, 16 and 1 flits outstanding, 300 idle cycles and then an
       acknowledgment and a replay request, both honoured, and a request for
       the flit just freed ignored; a replay from the first data flit of a run
       of eight still being sent, with replay start flits of ``run`` 8;
       ``REPLAYS`` and ``IGNORED``; after the reset in the replay start
       flits, nine of them and the flits asked, as first sent. M1: flit 0
       lost, 500 silent cycles, a request from 0 answered with nine replay
       start flits and flit 0 as sent, ``REPLAYS`` 1, and after flit 0 is
       acknowledged a request from 1 ignored with no flit sent, ``IGNORED``
       1. M3: once flit 1 is sent, a request from 1 is answered with replay
       start flits of ``run`` 0 and flit 1, ``REPLAYS`` 2
     - DR-1, R2-2, M1, M3
   * - ``poison``
     - errors 2 and 28 cycles after the second beat and in between, errors 70
       cycles late, repeated tags, errors for unread tags, random verdicts at
       full rate, runs limited to 1 and 2; then the end of the window and the
       pipeline model's case M2 (below)
     - ``bad`` bits in the right closing flit, ``POISONED`` and
       ``LATE_ERRORS``; the last cycle of the window exactly; closing flits
       in order with the second frame's verdict in its last cycle; a verdict
       at each delay from 2 to 28 cycles marked with headers always queued;
       tag reuse at the interface's distance (Testbench of ECO 2)
     - DR-1, R2-1, M2
   * - ``reset_mem``
     - ten memory resets in full traffic, asserted and released at ten
       phases of core_clk each, every other one with the port stopped, and
       a read offered from the first cycle after each release; then memory
       resets just after an edge with ``rd_valid`` high: one with two
       verdicts due inside it, one with the FIFO full and the port stopped,
       one with flits already at the port and verdicts due in the reset, one
       120 cycles into a port stop that began just after a long run was
       announced, four at random points of runs; then twelve rounds with
       ``WINDOW`` at 63 of eight reads taken while a header flit holds the
       stopped port, a short memory reset, and a verdict for each of them as
       soon as ``rd_ready`` is back
     - ``rd_ready`` low in reset and back in time, at every phase no frame
       of the reset open when it rises and the read offered at the release
       taken at once, verdicts due inside the reset marked, fillers, reads
       from the first cycle after the reset kept, 380 of 400 beats taken
       after the full-FIFO reset, at least three fillers marked bad after the
       reset inside a long run, and every verdict for a dropped read counted
       in ``LATE_ERRORS``
     - DR-4, DR-5, W-4
   * - ``reset_core``
     - a core reset after a long rest, then resets just after an edge with
       ``rsp_valid`` and ``crd_valid`` high, placed at both beat phases of a
       read, until each phase has been hit
     - readies low in reset, no mispaired read, the first read after the
       reset kept unless split, the header offered across the reset taken,
       counters cleared, and the run limit of 2 sent again
     - DR-4, DR-6, R2-3, R2-4, W-2
   * - ``reset_ring``
     - a ring reset during traffic with run limit 3 and ``WINDOW`` 48, a read
       in the first cycle after it ends, then a write to ``GATE_FORCE``; then
       twelve ring resets swept across the send and capture of a
       configuration write (below)
     - the ring registers back at reset values (``WINDOW`` 42), traffic
       unaffected and the limit of 3 kept until the write, which sends the
       whole set; the core keeps the old set or takes the new one whole, both
       seen in the sweep, and takes the reset values with the next write
     - W-3, W-5
   * - ``ring``
     - reads of every register and of unused addresses, writes to read-only
       and unused addresses, ``WINDOW`` at 50 and 0, run limits 1, 2, 5, 0, 9,
       15, 3 and 8 each with the port stopped for 40 cycles once every flit
       is released, forced gates,
       short and long idle timeouts, 136 reads with ``rd_last`` wrong on one
       beat
     - register values and masks, the first runs after each stop equal to
       the limit, ``FRAMING_ERRORS`` past 128
     - R2-1
   * - ``headers``
     - one read behind a full header queue with the port stopped, then
       ``rsp_valid`` high for 512 cycles, then from an empty queue, then with
       credits
     - at least 72 headers held, ``rsp_ready`` low when full, no idle port
       cycle while a header has waited 12 cycles, at least 256 headers in the
       512 cycles and 190 in 200 from empty, order
     - DR-7, DR-8
   * - ``isolated``
     - 48 single reads at an idle port, 4 to 80 cycles apart, the last 16 with
       every idle timeout at 2; then 64 single reads taken at one core_clk
       phase with ``WINDOW`` at 35
     - each data beat leaves within ``WINDOW`` cycles of the edge that took
       the read's second beat, and the first beat within 24 cycles; prints the
       worst and mean of those cycles; the reads at one phase all close the
       same number of cycles after they were taken, within a quarter cycle,
       whichever tracker entry holds them
     - R2-1
   * - ``random``
     - 28 segments of random rates, ``phy_ready`` patterns, verdicts,
       acknowledgments, replay requests, configuration writes, framing
       errors and single resets of each domain (``+seed=N``)
     - everything above
     - all

The ``isolated`` run prints ``FIGURE isolated_worst_cycles`` and
``FIGURE isolated_mean_cycles``, in core cycles from the edge that took the
second beat to the first beat at the port. Because visibility comes later,
the figures bound the latency from visibility from above. The run takes no
signal from inside the block, so it runs unchanged on the final netlist.

The figures below come from the sign-off bench check on the RTL, in
Verilator: ``signoff run signoff/ufp.toml --only lock,design,bench --out
build/tb/signoff/base`` for DDR5-6400 and ``signoff run signoff/ufp_7200.toml
--only lock,design,bench --out build/tb/signoff/g7200`` for DDR5-7200. The
four-state simulator (``make bench``, builds ``build/tb/base`` and
``build/tb/g7200``) printed the same values.

.. list-table:: Figures of the RTL runs at both speed grades
   :header-rows: 1

   * - Figure
     - Run
     - DDR5-6400
     - DDR5-7200
   * - ``steady_start_ns``
     - ``workload``
     - 1952
     - 1743
   * - ``steady_end_ns``
     - ``workload``
     - 11364
     - 10109
   * - ``port_beats_per_kcycle``
     - ``workload``
     - 1000
     - 1000
   * - ``read_beats_per_kcycle``
     - ``workload``
     - 1000
     - 1000
   * - ``peak_unreleased_flits``
     - ``workload``
     - 30
     - 30
   * - ``idle_start_ns``
     - ``idle``
     - 352
     - 321
   * - ``idle_end_ns``
     - ``idle``
     - 3352
     - 2987
   * - ``isolated_worst_cycles``
     - ``isolated``
     - 14.3
     - 14.3
   * - ``isolated_mean_cycles``
     - ``isolated``
     - 13.9
     - 13.8

The steady window of the ``workload`` run is 10,000 core_clk cycles at both
grades (9,412 ns and 8,366 ns), and the idle window of the ``idle`` run is
2,400 mem_clk cycles.

The end of the window
~~~~~~~~~~~~~~~~~~~~~

The interface page gives the window in core cycles from visibility but the
arrival of an error only to within the two crossings, so the ``poison`` run
finds the last cycle of the window by sweeping ``WINDOW``. Each probe is one
read whose second beat is taken 0.372 to 0.478 of a core_clk period after a
core_clk edge (0.35 to 0.45 ns at the base grade), with its error exactly d
mem_clk cycles later, after a rest that leaves the clock gates as for the
probe before. The phase is taken from the last core_clk edge as the
simulator placed it, which lies within half a picosecond of its ideal time.
The read and its error then cross with the same synchronizer delays every
time, and a change of ``WINDOW`` by one moves only the end of the window by
one cycle. The sweep runs ``WINDOW`` from C − 4 to C + 3, C being d ×
1.328125 rounded up, after one probe that is not counted.

The smallest window that marks the read must lie within two cycles of C, at or
below the reset value 42 for d = 28, with every larger window marking and
every smaller one not. At that window the error arrives in the window's last
cycle, and at one cycle less in the first cycle after it. Both are probed
again with the counters read before and after: the first must raise
``POISONED`` by one and leave ``LATE_ERRORS``, the second must raise
``LATE_ERRORS`` by one and leave ``POISONED``. The run fails if the sweep
finds no such window, finds it out of range, or the repeated probes disagree.
In the sweep with nothing else to send, the closing flit leaves a fixed time
after the window ends, so each step of ``WINDOW`` must also delay it by one
cycle, within a quarter cycle.

.. list-table:: Smallest marking window in the ``poison`` run (runs as above)
   :header-rows: 1

   * - d (mem_clk cycles)
     - Clock gates and headers
     - C
     - DDR5-6400
     - DDR5-7200
   * - 28
     - gates free, no headers
     - 38
     - 36
     - 36
   * - 28
     - headers always queued
     - 38
     - 36
     - 36
   * - 12
     - headers always queued
     - 16
     - 15
     - 15

The smallest marking window at d = 28 is the same 36 core cycles at both
grades, so the default of 42 covers the latest verdict with six cycles to
spare at either.

An error 2 cycles after the read marks it even at ``WINDOW`` 1, so no window
puts it after the end, and d = 2 is checked only as a delay that must mark.

M2 of the pipeline model becomes a case with headers always queued, so that a
control flit is due at every flit boundary, and ``FRAME_POLICY`` at 1, so that
each read opens a frame of its own. In ten rounds a second read follows the
first by 0 to 9 mem_clk cycles, with its error 28 cycles after its second beat
and ``WINDOW`` at the smallest marking window found with headers, so the error
arrives in the last cycle of its window. A closing flit for the second frame
issued while the first frame's closing flit is still on its way would take the
bad bits before the error, and the read would close good. The case then sends
one read at a time with its error at every delay from 2 to 28 cycles, and four
more 28 cycles late with their second beats in the four quarters of a core_clk
period, and ``POISONED`` must rise by 31. A tracker that judges the frame at
the close head instead of the issue head fails this case in six of the ten
rounds, and the window check of the scoreboard elsewhere in the run (fault
``close-head`` below). The window sweeps alone do not show it, since a single
read leaves no second frame to close early.

A ring reset in the capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write is taken at a ring_clk edge and sent to the core at a
later edge, and the core captures it a few core cycles after that, within the
50 ns that the interface page allows. The ``reset_ring`` run sets ``WINDOW``
10 and run limit 2, then writes ``WINDOW`` 60 or ``FRAME_POLICY`` 3, in turn,
and asserts ``ring_rst_n`` 8.3 to 16.0 ns after the edge that took the write,
in steps of 0.7 ns, which is less than a core cycle. The steps cover the send
edge 10 ns after the write and the core cycles after it. After each reset it
reads the run limit from the first run after a 40-cycle stop of the port, and
the window from the cycles between a read and its closing flit with headers
always queued, which are the window plus about 12. The core must run with
the old pair or with the new one. A ring reset value in either field fails,
and so does a sweep in which either outcome is missing. The next write, to
``GATE_FORCE``, must bring both reset values.

The testbench at both speed grades
----------------------------------

The block is built for two speed grades from one RTL. Both run mem_clk at
1.328125 times the period of core_clk, so every rule that the testbench
counts in cycles holds unchanged at both. ring_clk is 10 ns at both.

.. list-table::
   :header-rows: 1

   * - Grade
     - Design description
     - core_clk
     - mem_clk
   * - DDR5-6400
     - ``design.json``
     - 0.94118 ns
     - 1.25 ns
   * - DDR5-7200
     - ``design_7200.json``
     - 0.8366 ns
     - 1.11111 ns

Clocks
~~~~~~

Every run takes the period of core_clk from ``+period_ns``, which the
sign-off bench check appends from the first clock of the design
description, and derives the period of mem_clk from it by
``MEM_CLOCK_RATIO`` (1.328125) in ``tb/ufp_tb_pkg.sv``. No argument sets the
period of mem_clk. ``+mem_phase_ns`` moves its first rising edge, 0.37 ns by
default. Each run prints both periods in its first line, for example::

   run poison, seed 1, core_clk period 0.83660 ns, mem_clk period 1.11111 ns from 0.370 ns

Each edge is placed at its own ideal time, rounded to the picosecond. The
testbench used to round each half period instead, and the rounding added
up: at DDR5-7200 it drove 0.836 ns and 1.112 ns, a ratio 0.15% off, and at
the base grade 0.942 ns. With the edges placed one by one, the mean periods
over a run equal the intended ones to the fifth decimal at both grades.

At the end of every run the testbench measures the mean period of core_clk
and of mem_clk at the block's pins, from the first rising edge to the last,
and prints them::

   clocks as driven over 31441 core_clk edges: core_clk 0.83660 ns, mem_clk 1.11111 ns, ratio 1.32812

The run fails if either period is off its intended value by more than 0.1%,
or their ratio is off 1.328125 by more than 0.1%. The check holds the ratio
as a constant of its own, not ``MEM_CLOCK_RATIO``, so that a wrong
derivation fails. ``tests/cases/clock_faults.py`` builds copies of the
testbench with one fault each and requires the ``headers`` run at the
DDR5-7200 period to fail with the message below. ``python3
tests/cases/clock_faults.py --build build/tb/clock_faults`` gave both.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Failure
   * - ``ratio``
     - ``MEM_CLOCK_RATIO`` 1.4942, which gives the fixed 1.25 ns of before
       at DDR5-7200
     - ``mem_clk to core_clk ratio 1.49420 as driven, off 1.328125 by more
       than 0.1%``
   * - ``core-base``
     - core_clk driven at the base grade's period whatever ``+period_ns``
       gives
     - ``core_clk driven at 0.94118 ns, intended 0.83660 ns``

Under the ``ratio`` fault every other check of the ``headers`` run passed,
as the testbench with the fixed period of mem_clk did at DDR5-7200. That
testbench ran the sweeps of the ``poison`` run at a ratio of 1.494 and found
the smallest marking window at 40 against a C of 42, and its ``reset_ring``
run failed (Verilator, build ``build/tb/orig``).

Times that follow the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every time in ``tb/ufp_tb.sv`` that stands for a number of cycles was set in
ns for the base grade. Each is now a count of cycles or a fraction of a
period. At the base grade the watchdogs are 6% shorter than before and every
other time is within a picosecond of its old value.

.. list-table::
   :header-rows: 1

   * - Time
     - Before
     - Now
   * - mem_clk period
     - 1.25 ns
     - 1.328125 core_clk periods
   * - watchdog of each run
     - 10 to 40 µs
     - 10,000 to 40,000 core_clk cycles
   * - phase band of the reads at a fixed phase (``poison``, ``reset_core``,
       ``isolated``)
     - 0.35 to 0.45 ns after a core_clk edge
     - 0.372 to 0.478 of a core_clk period
   * - delay from acceptance in which a ``WINDOW`` write may still reach a
       read
     - 20 ns
     - 16 mem_clk cycles
   * - counts left open around resets
     - 5 ns before a core reset, 10 ns before a memory reset, 100 ns after
       either
     - 4, 8 and 80 mem_clk cycles
   * - ``rd_ready`` back after the rest (``idle``)
     - 20 ns
     - 16 mem_clk cycles
   * - memory resets at random points of a run (``reset_mem``)
     - 0.2 to 1.1 ns after a mem_clk edge
     - 0.16 to 0.88 of a mem_clk period
   * - core resets placed after a read's second beat (``reset_core``)
     - 0 to 1.1 ns in steps of 0.22 ns
     - steps of 0.176 mem_clk periods
   * - phase of a time against core_clk
     - from the last edge, by the last period as placed
     - from the last edge, by the intended period

At DDR5-7200 the old values would have put a memory reset 1.1 ns after a
mem_clk edge only 11 ps before the next one, and a core reset past the next
mem_clk edge. The times kept in ns are those set by ring_clk or shorter than
any cycle of either grade: the drive delay of 100 ps, the release offsets at
start, the 50 ns of a configuration write, the 400 ns after a core reset in
which the configuration is sent again, the 500 ns in which a counter may lag
a core reset, the ring reset sweep from 8.3 to 16.0 ns in steps of 0.7 ns
(less than a core_clk period at both grades), and the 5 ps guard of the
phase bands.

The new placement of the edges moves every run's timeline, also at the base
grade, and two runs then missed the case they were built for. In
``replay`` the position of the runs of three among the 36 reads depends on
the clock phases. With the old pattern of verdicts (every third read, and
half of the reads two after it), no run of three ended on a read with a
verdict. Five reads in six now carry one. In ``ring``, the short run limits
before limit 8 kept the tracker nearly full, so ``rd_ready`` stayed low
through the stop and the first run after it was 6 long. The reads now pause
before each stop until every flit is released. Both were already fragile
before: with only the start of mem_clk moved from 0 to 1.2 ns in steps of
0.05 ns, the testbench of before failed ``replay`` at 13 of the 25 phases and
``ring`` at 13 (base grade, build ``build/tb/origph``). The ``random`` run
also stopped catching a mutant of the replay sequencer that it had caught by
chance, and the ``replay`` run gained a case for it (Mutants). ``replay``
and ``ring`` now pass at every start phase of mem_clk tried (Open points).

The phase sweep (``make phase-sweep``) found two more errors of the
testbench, each fixed by one line. A core reset that falls just after a
mem_clk edge reaches ``rd_ready`` one edge later, so the flush after a core
reset now ends at the fourth mem_clk edge at the earliest, not the third.
A memory reset now marks the disturbance of the close decisions at the pin,
not at the next mem_clk edge, so that a control flit chosen before the reset
and leaving at the very core edge of the pin is not judged with the reset's
cut windows (Open points).

Results at both grades
~~~~~~~~~~~~~~~~~~~~~~

Every run passes on the RTL at both grades, in the sign-off bench check
(``signoff run signoff/ufp.toml --only lock,design,bench --out
build/tb/signoff/base`` and ``signoff run signoff/ufp_7200.toml --only
lock,design,bench --out build/tb/signoff/g7200``, no failure in either) and
in the four-state simulator (``make bench BUILD=build/tb/base`` and ``make
bench BUILD=build/tb/g7200 DESIGN=design_7200.json``). The sign-off check
read 0.9412 ns and 1.25 ns, and 0.8366 ns and 1.111 ns, as the applied
periods. The twelve runs took 4.0 s and 3.4 s together, with other builds
running on the machine. Their figures are under Runs, the smallest marking
windows under The end of the window, and the memory reset phases under Memory
reset phases.

The other benches that take ``+period_ns`` (the restart, status, SRAM gate
and latency testbenches) derive mem_clk in the same way, place their edges
one by one and print both periods in their first line. The restart
testbench, which sign-off runs as an extra bench at both grades, also has
the clock check. The others check what they did before. The reset testbench
takes no period argument and runs at the base grade's fixed periods, only on
the placed netlist. ``scripts/ufp_power_tb.sv`` wraps the testbench and
takes its clocks.

.. list-table:: Other benches on the RTL, four-state simulator
   :header-rows: 1

   * - Bench (target)
     - Figures
     - DDR5-6400
     - DDR5-7200
   * - restart (``make restart-sim``)
     - resets checked, mem_clk edges off the predicted return
     - 24 memory and 16 core, 0
     - 24 memory and 16 core, 0
   * - latency (``make latency-rtl``)
     - ``fifo_to_phy_cycles``, ``match_to_bad_cycles``
     - 5, 1
     - 5, 1

Each target ran with ``BUILD=build/tb/base``, and with
``BUILD=build/tb/g7200 DESIGN=design_7200.json``, and passed, as did
``make status-sim`` and ``make sram-gate-sim`` (their figures are under
Status sets across a core reset and SRAM clock gates).

Reference model
---------------

``model/ufp_model.py`` holds the CRC by the serial definition and in matrix
form, the control flit encoding and decoding with its format rules, replay
start flits, the ring node with its register map, and ``PortChecker``, which
applies the scoreboard's rules to a port trace (one event a line: time in ns,
event and hex fields). The response clock rules apply once the trace sets
``IDLE_TIMEOUT`` (event ``timeout``). They read the levels of ``rsp_ready``
and ``crd_ready`` where these change (``ready``) and the edges where an offer
waits on a low ready (``offer``). ``python3 model/ufp_model.py check TRACE``
checks a trace, and ``python3 model/ufp_model.py vectors tests/cases`` writes
the vector files. ``tests/test_model.py`` checks that x\ :sup:`35` + x\ :sup:`33` + 1
is primitive, that G(x) is its product with x + 1, that odd-weight, two-bit
and burst errors are detected, that the serial CRC equals the matrix form per
flit, per beat and from two 128-bit partial terms, that the bad bits enter as
a separate linear term, the flit format, the register map, and that the
checker passes a legal stream and flags damaged ones, including a response
clock that stops too early, too late or wakes too slowly.

Running
-------

From the project root, with Verilator:

.. code-block:: sh

   verilator --binary --timing --assert --top-module ufp_tb -Mdir build/tb/obj \
       rtl/ufp_pkg.sv $(ls rtl/*.sv | grep -v ufp_pkg) sim/macros/*.sv \
       sim/cells/*.sv tb/ufp_tb_pkg.sv tb/ufp_tb.sv
   build/tb/obj/Vufp_tb +test=replay +period_ns=0.94118
   build/tb/obj/Vufp_tb +test=replay +period_ns=0.8366 +mem_phase_ns=0.9
   python3 -m pytest tests/test_model.py

The same file list runs in the four-state simulator (``tools/`` gives its
command). All twelve runs take 3 to 4 s together in the sign-off bench
check at either grade.

Mutants
-------

The sign-off mutant check catches 29 of the 30 mutants drawn over all
modules and 19 of the 20 drawn in control logic (bars 26 and 14), counting
the restart testbench that sign-off runs as an extra bench; the locked
testbench alone, which is what binds at a release, catches 28 of 30 and 19 of
20. Three more were replaced as proved equivalent. The draw follows the RTL
(the release run of release 1.2; at its release bars the testbench alone
counts, and both bars pass). These figures are those of ``signoff run
signoff/ufp.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/tb/signoff/ci`` with the clocks of The testbench at both speed grades,
which also covered 906 of 906 lines and 396 of 397 branches. The two
survivors change nothing that the interface page defines at the ports:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why the ports cannot show it
   * - ``ufp``, replay region idle
     - ``hold_new`` taken as 1, so the replay clock never stops
     - Only power changes. Every output of the region holds its idle value
       while nothing is replayed, whether its clock runs or not, and
       acknowledgments are taken on the free clock. With the mutant the
       port outputs of all twelve testbench runs are identical at every
       edge. The SRAM gate testbench sees the running clock inside the
       block (fault ``replay-never-idle``), but a bench that sign-off runs
       may not reach inside the block.
   * - ``ufp``, ring reset synchronizer on core_clk
     - ``u_ring_reset_core_sync.stages[0]`` held at 0, so the core side's
       copy of a ring reset ends one core_clk edge early
     - The ring node's synchronizers stay in the ring reset until two
       ring_clk edges after the pin rises, while the core side's first
       send follows within three core_clk edges, so the ring takes the
       first set after the reset at the same ring_clk edge with or without
       the mutant. Only the age of the counts in that set changes, by one
       core cycle, and the interface page allows counts up to about 20 ring
       cycles old. A sweep of 60 ring resets 0.17 ns apart, with a framing
       error on every read, showed one read lower by one after 20 of them,
       within that allowance.

The restart count of ``ufp_ingress_core`` (bit 2 of the next count
inverted, so that ``core_ready`` rises after 8 cycles instead of 12)
survived on releases 1.0 and 1.1, because the interface page bounds
``rd_ready``'s return after a reset only from above. The microarchitecture
page fixes the restart chain (the reset synchronizer, its copy on core_clk,
twelve cycles with the tracker empty, ``core_ready``'s synchronizer and four
edges with it high), so ``tests/restart/ufp_restart_tb.sv`` predicts from
its own clock edges the mem_clk edge at which ``rd_ready`` returns after
each of 24 memory and 16 core resets at phases spread over a period, and
allows one edge either way. Every return falls on the predicted edge, and
the mutant returns three edges early at every reset
(``tests/cases/restart_faults.py``, also with a count of 16, which returns
three edges late). Sign-off runs it as an extra bench and ``make
restart-sim`` runs it in the simulator. It holds a timing of the
microarchitecture at the ports, so a deliberate change of the restart chain
must change it too.

A mutant that holds the enable of a group of SRAM clock gates low must be
caught. ``tests/cases/gate_low_bench.py`` runs the locked testbench on a
copy of the RTL for each group held low: the two replay groups fail in the
``replay`` run (``phy_data`` unknown in a resent beat), the FIFO read,
FIFO write and header groups in the ``workload`` run. A mutant that holds
an enable high changes only power and is caught by the SRAM gate testbench
alone; none was drawn on this RTL.

A draw with ``--seed 2`` left mutants that the runs now catch: a span bit of
the unread mask of an announced run (the ``reset_mem`` reset inside a long
run), bit 0 of the window loaded into one tracker entry (the reads at one
phase in the ``isolated`` run) and bit 7 of the framing count (the ``ring`` run's 136 framing
errors). Three survivors of that draw's control logic stay. One keeps the
core side of the crossing active while a memory reset is held, so that flits
the reset should drop may still be read; the testbench accepts any prefix of
the older reads after a memory reset, because which flits the core had read
when the reset arrived is not seen at the ports. One keeps the replay clock
running, which changes only power, like the survivor above. The third lets
a half-issued replay start flit finish in any phase rather than only in the
drain phase of a restarted replay, and is now caught (below).

The replay sequencer's marker flag (``issue_marker`` in ``ufp_replay``) has
no reset, so a core reset while replay start flits leave keeps it set. The
mutant above then issues replay start beats all through the next drain, and
a drain with flits still on their way never ends. The ``random`` run met
this by chance with the testbench's clocks of before. When the clocks moved
(The testbench at both speed grades) it no longer did, and the mutant
survived the default draw. The ``replay`` run now resets the core after the
first replay start flit and then asks a replay while headers flow, which
the mutant fails at both grades with over a thousand failures, beginning
with a control flit's CRC.

A mutant that keeps one tracker entry's timer running through a memory reset
is caught in the ``reset_mem`` run. The entries of dropped flits are free
after the reset, so a verdict for such a flit once ``rd_ready`` is back must
count in ``LATE_ERRORS``.

Each new check of the frame rule was seen to fail on a copy of the RTL with
one fault, built without the RTL's assertions as the mutant check builds it.
``tests/cases/bench_faults.py`` holds the faults and names the run and the
failure each must give. It builds with Verilator into
``build/ufp/bench_faults`` unless ``--build`` names another folder. With the
clocks of The testbench at both speed grades, ``python3
tests/cases/bench_faults.py --build build/tb/bench_faults`` saw all fourteen
faults fail as named, those of ECO 2 included.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Run
     - Failure
   * - ``close-head``
     - the tracker judges the frame at the close head, whose closing flit is already issued
     - ``poison``
     - a read closed good with its verdict in time
   * - ``close-name``
     - a closing flit names the frame at the close head
     - ``workload``
     - a flit closes a frame other than the oldest open one
   * - ``window-short``
     - a frame may close seven cycles before its windows end
     - ``poison``
     - the error one cycle after the window marks the read
   * - ``close-late``
     - a control flit that opens a run never closes a frame
     - ``workload``
     - a control flit leaves without closing a frame whose windows had ended
   * - ``frames-unbounded``
     - runs open with eight frames open
     - ``ring``
     - a frame opens with eight open
   * - ``run-short``
     - runs hold at most one flit whatever the limit
     - ``ring``
     - the first run after a stop is shorter than the limit
   * - ``idle-control``
     - control flits are sent with nothing to carry, open or close
     - ``headers``
     - a control flit carries nothing
   * - ``entry-window``
     - one tracker entry loads its window without bit 0
     - ``isolated``
     - a read at the fixed phase closes a cycle early
   * - ``held-reset``
     - the ring reset clears the held configuration, which the core then captures
     - ``reset_ring``
     - the core runs with the reset run limit and window
   * - ``next-flit-replay``
     - a replay request that names the next flit to be sent is taken
     - ``replay``
     - replay start flits with no replay asked (M1)

SRAM clock gates
----------------

``tests/gating/ufp_sram_gate_tb.sv`` (``make sram-gate-sim``) watches the
fourteen SRAM clock pins inside the block through a sustained workload, a
replay at a quiet port, 1,500 idle cycles, 100 cycles with ``scan_en`` high
and a short burst after them. With ``scan_en`` low every rising edge at a
pin must come with that macro's own enable (``ce_in``, ``ren_in`` or
``wen_in``) high, and every cycle whose enable is high at the gate's input
clock must give an edge. No edge may reach a macro in the idle stretch,
where the four regional clocks must have stopped, and with ``scan_en`` high
each pin must see one edge for each edge of its clock. The port stream is
checked as in the testbench. It runs on the RTL only, because the wrappers
lose their names in a netlist, and a macro enabled while its regional clock
is stopped is not counted as a missed access.

In the derivative (``ufp_r2``) the bench watches twelve pins. Its one
replay group is the pair ``u_rpl0`` and ``u_rpl1``, whose access is taken
from the wrapper's ports (beat 1 of a write, or a read of either beat), and
both macros' ``ce_in`` must equal it. The make target picks the group list
from the configuration's macros and fails unless the run reports the
number of macros that the configuration has (12 or 14).

The figures below are from ``make sram-gate-sim`` with ``BUILD`` set to
``build/tbv/base``, ``build/tbv/g7200`` (``DESIGN=design_7200.json``) and
``build/tbv/r2`` (``DESIGN=design_r2.json``). Edges and accesses were equal
in every group of every configuration.

.. list-table:: Edges per 1000 cycles of the gate's clock, workload (RTL)
   :header-rows: 1

   * - Group
     - DDR5-6400
     - DDR5-7200
     - derivative
   * - replay beat 0 (``u_rpl0``, ``u_rpl2``)
     - 499.7
     - 500.0
     -
   * - replay beat 1 (``u_rpl1``, ``u_rpl3``)
     - 500.3
     - 500.0
     -
   * - replay pair (``u_rpl0``, ``u_rpl1``), one write per flit
     -
     -
     - 500.3
   * - FIFO write (mem_clk)
     - 1000.0
     - 1000.0
     - 1000.0
   * - FIFO read
     - 752.1
     - 752.2
     - 752.1
   * - header
     - 1000.0
     - 1000.0
     - 1000.0

The idle stretch gave no edge at any macro, and no pin missed an edge in
shift, in any configuration. ``tests/cases/sram_gate_faults.py`` shows the checks
failing on copies of the RTL with the FIFO write gates held on, the FIFO read
or header gates held off, the beat 1 replay gates held on, the header gates
without their test enable, and the replay region never idle, and on copies
of the derivative's RTL with its replay gates on the beat 1 enable alone and
with its macros clocked on a beat 0 write (8 of 8 faults caught, ``python3
tests/cases/sram_gate_faults.py --build build/tbv/gatefaults``).

The derivative
--------------

The derivative differs only in its replay wrapper, so every bench runs on
its RTL unchanged and the figures below come from the runs named. The
locked testbench passes all its runs (``signoff run signoff/ufp_r2.toml
--only lock,design,bench,coverage,mutants --out build/tbv/r2_ci``: bench 17
of 17, 1000 port and 1000 read beats per 1000 cycles), with 100% of lines
(912 of 912) and branches (403 of 403) covered. Mutants: 29 of 30 caught,
28 of 30 by the testbench alone, 19 of 20 control mutants; the survivors are
the two of the base configuration (Mutants). The draw put one mutant in the
derivative's wrapper (``write`` stuck at 1 in its access term), which the
``replay`` run caught.

``tests/replay_ram/ufp_replay_ram_tb.sv`` (``make replay-ram-sim``, in CI)
drives each wrapper alone with 6,000 random operations per seed (seeds 1 to
3) that its ports allow: a flit's beat 0 and beat 1 written at one address
with idle cycles between them or none, and reads of beat 0 then beat 1,
each repeated while the pipeline stalls. Each beat read is checked against
the data written, the cycle after its access. Both wrappers pass, about
6,200 reads of each beat per seed, and ``tests/cases/replay_ram_faults.py``
shows it failing on a derivative wrapper that holds beat 1 in place of beat
0, one with its halves swapped, one that writes on beat 0, and a base
wrapper with a gate on the wrong enable (4 of 4). The bench does not probe a
read of a slot between its two writes, which the replay sequencer never
issues and which the two wrappers answer differently.

.. list-table:: Other benches on the derivative's RTL
   :header-rows: 1

   * - Bench
     - Result
   * - restart (``make restart-sim``)
     - 24 memory and 16 core resets, 0 off the predicted return
   * - latency (``make latency-rtl``)
     - ``fifo_to_phy_cycles`` 5, ``match_to_bad_cycles`` 1
   * - status (``make status-sim``)
     - 1,032 sets at 36 of 36 phases
   * - phase sweep (``make phase-sweep``)
     - 300 of 300 runs for the derivative, 900 of 900 for the three
       configurations (``build/tbv/phase_sweep.log``)
   * - latency and reset on the synthesized netlist
     - pass, the same figures (``build/tbv/r2``)

The latency, status and restart fault scripts take the configuration
(``--design``) and catch 9 of 9 faults on the derivative as on the base
grade. The gate-level runs on the final netlist are part of ``make
signoff``.

Fixed latencies
---------------

The specification fixes two latencies that the ports show only together
with others: the first beat of a data flit reaches ``phy_data`` at most
eight core cycles after its read from the crossing FIFO (five by the
pipeline), and the poison tag match is registered into the bad-data bits one
cycle after the match. The ``isolated`` run bounds neither directly, so a
separate testbench, ``tests/latency/ufp_latency_tb.sv``, measures both at
registers and macro pins. These keep their names in the netlist, and the
same testbench runs on the RTL and on a gate netlist.

.. list-table:: Ends of the two latencies
   :header-rows: 1

   * - Latency
     - Start
     - End
   * - FIFO read to the port
     - the core_clk edge at which the read clock of the four
       ``fakeregfile_64x64`` macros of the crossing FIFO
       (``u_fifo_ram.u_fifo0`` to ``u_fifo3``) rises with ``ren_in`` high at
       an even ``raddr_in``, the first beat of a flit
     - the edge at which the PHY takes the first beat of that data flit
       (``phy_valid`` and ``phy_ready`` high)
   * - tag match to bad bit
     - the start of the cycle in which the tracker compares the error, which
       ends with the edge that advances the error FIFO's read pointer
       (``u_error_fifo.read_count``)
     - the edge after which the bad bit of the read's tracker entry
       (``u_tracker.entry_bad``) is set, from which the closing control flit
       takes its ``bad`` bits

Both are counted in core_clk edges, so a bad bit set at the edge that ends
the match cycle counts as one cycle. The testbench drives 32 single reads at
an idle port, 40 to 140 cycles apart, three in four with a verdict 2 to 24
mem_clk cycles after the second beat, and four errors for tags never read.
It then drives 160 reads at the full rate, 40% with a verdict, and 120 more
with headers offered in half the cycles and some credits. ``phy_ready``
stays high throughout, so nothing contends for the port after a FIFO read.
Besides the two latencies it checks that the four macros read together at
consecutive addresses, that every data flit equals its read, that every read
with a verdict closes bad and every other one good, and that no entry bit is
set without a matching error. The limits are ``+fifo_to_phy_limit`` (default
8) and ``+match_to_bad_limit`` (default 1), and the run ends with
``LATENCY PASS`` or ``LATENCY FAIL``.

In the RTL the probes are hierarchical paths. For a netlist,
``tests/latency/latency_probes.py`` writes them from its instance names (one
flop a bit, read inverted where the cell gives only ``QN``) and fails when a
probe is missing or found twice. The error FIFO's read pointer must read
zero after reset, which checks the polarity. ``make latency`` runs the RTL
and the netlist that ``LATENCY_NETLIST`` names (default
``$(BUILD)/8_final.v``) and writes into ``LATENCY_DIR`` (default
``$(BUILD)/latency``). The netlist runs with the kit's cell models, without
delays and with flops starting from random states. Each figure is read back
from the log and compared with ``LATENCY_FIFO_LIMIT`` and
``LATENCY_MATCH_LIMIT``, and a figure that is missing or not a whole number
fails the target.

.. list-table:: Figures of ``make latency`` in the four-state simulator, build ``ufp``
   :header-rows: 1

   * - Figure
     - RTL of release 1.0 and ECO 1
     - Final netlist of release 1.0
     - Final netlist of ECO 1
     - Limit
   * - ``fifo_to_phy_cycles`` (worst)
     - 5
     - 5
     - 5
     - 8
   * - ``fifo_to_phy_mean_cycles``
     - 5.00
     - 5.00
     - 5.00
     -
   * - ``fifo_to_phy_reads``
     - 312
     - 312
     - 312
     -
   * - ``match_to_bad_cycles`` (worst)
     - 1
     - 1
     - 1
     - 1
   * - ``match_to_bad_errors``
     - 148
     - 148
     - 148
     -

The worst FIFO read to port latency was five cycles in each part of the
run: isolated, at the full rate and with headers. The script
``tests/cases/latency_faults.py`` runs the target on three bad inputs, each
of which must fail it.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Target
     - Failure
   * - ``fifo-limit``
     - ``LATENCY_FIFO_LIMIT=4``
     - ``latency-rtl``
     - ``fifo_to_phy_cycles 5 above the limit 4``
   * - ``match-limit``
     - ``LATENCY_MATCH_LIMIT=0``, on the final netlist
     - ``latency-gates``
     - ``match_to_bad_cycles 1 above the limit 0``
   * - ``bad-late``
     - RTL whose tracker registers the match once more before it sets the
       bad bit
     - ``latency-rtl``
     - ``match_to_bad_cycles 2 above the limit 1``

Memory reset phases
-------------------

A memory reset is synchronized into core_clk on assertion and on release, so
its phase against core_clk decides in which core cycle the tracker and the
crossing act. The ``reset_mem`` run therefore opens with ten memory resets
in full traffic (reads every cycle with 10% verdicts, headers and credits).
Reset k (0 to 9) is asserted (k + 0.5)/10 of a core_clk period after an edge
and released ((3k + 5) mod 10 + 0.5)/10 of a period after one, so assertion
and release each take ten phases. The phases are measured from the core_clk
edges as the simulator placed them. Each reset follows two reads whose
verdicts are due 14 and 22 mem_clk cycles later and lasts 3 to 6 mem_clk
cycles. In every other reset, the first included, the port stops just before
it and restarts 30 cycles after the release, so that frames are still open
when the memory side could first open again. At the release a read with its
verdict 12 cycles later is offered at once, so that ``rd_valid`` is high
from the first mem_clk cycle after the pin rises.

Besides the scoreboard's checks of the port stream (prefix of the older
reads, fillers, ``bad`` bits of the verdicts due in the reset and of the
fillers, closes in order), each reset must bring ``rd_ready`` back within
the interface page's bound (Resets, ``mem_rst_n`` alone; 30 cycles more with
the port stopped), the read offered at the release must be taken at the
first two edges with ``rd_ready`` high, and every frame open when
``rd_ready`` rose must be closed at the port eight cycles later.

.. list-table:: Memory reset phases in the ``reset_mem`` run (runs as in Runs)
   :header-rows: 1

   * - Assertion phase
     - Release phase
     - Port
     - ``rd_ready`` back after (core cycles), DDR5-6400
     - DDR5-7200
   * - 0.05
     - 0.55
     - stopped
     - 72
     - 78
   * - 0.15
     - 0.85
     - free
     - 49
     - 46
   * - 0.25
     - 0.15
     - stopped
     - 76
     - 79
   * - 0.35
     - 0.45
     - free
     - 42
     - 46
   * - 0.45
     - 0.75
     - stopped
     - 72
     - 74
   * - 0.55
     - 0.05
     - free
     - 48
     - 50
   * - 0.65
     - 0.35
     - stopped
     - 84
     - 74
   * - 0.75
     - 0.65
     - free
     - 42
     - 41
   * - 0.85
     - 0.95
     - stopped
     - 75
     - 74
   * - 0.95
     - 0.25
     - free
     - 40
     - 43

The RTL passes at every phase at both grades, as release 1.0 did. The sweep
adds about 3 µs of simulated time to the run, and the twelve runs took 2.7 s
together in the sign-off bench check. Coverage and mutants are unchanged by it
(100% of lines, 394 of 395 branches, 28 of 30 and 20 of 20 mutants caught).
Each new check was seen to fail on a copy of the RTL with one fault, from
``tests/cases/reset_phase_faults.py``, which builds and runs them as
``tests/cases/bench_faults.py`` does.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Failure in ``reset_mem``
   * - ``ready-early``
     - ``core_ready`` rises twelve cycles after a memory reset whether or not
       the tracker still holds flits
     - ``rd_ready`` back with 7 frames of the reset still open
   * - ``ready-pulse``
     - ``rd_ready`` falls for a cycle after every cycle high
     - the read offered from the release not taken at the first two edges
       with ``rd_ready`` back
   * - ``ready-slow``
     - the memory side opens the crossing 61 mem_clk cycles late
     - ``rd_ready`` back 159 core cycles after the release

The ``isolated`` run on the final netlist
-----------------------------------------

The sign-off gate-level check runs every testbench run, ``isolated``
included, on the synthesized netlist and on the netlist written from the
final layout, in Verilator with the cells' Liberty functions and no delays,
from three random starts and from all ones. All eight ``isolated`` runs
printed ``isolated_worst_cycles`` 14.3 and ``isolated_mean_cycles`` 13.9,
the figures of the RTL, in release 1.0's sign-off and again on ECO 1's final
netlist in the sign-off of ``ufp_eco1`` (build ``ufp``). No delays are needed because the figures count
core_clk cycles between events at the ports, and static timing at sign-off
covers the delays within each cycle.

Status sets across a core reset
-------------------------------

The ring node takes the five counters from the core's held copy
(``status_held_*``) at a ring_clk edge where the synchronized status request
differs from its acknowledgment. If the held copy changes within a core_clk
period of that edge, real flops can take some bits of the old set and some
of the new. In zero-delay RTL a capture is atomic, so a check at the ports
alone cannot see this. ``tests/status/ufp_status_tb.sv`` therefore watches
the held copy and the ring node's capture condition, and counts a set as
mixed when the held copy changed within one core_clk period before or after
the capture edge. Every set taken in the run is judged this way.

Before each core reset the testbench makes the counts 1, 2, 3, 4 and 5
(``REPLAYS``, ``IGNORED``, ``LATE_ERRORS``, ``POISONED``,
``FRAMING_ERRORS``) with one replay, two oversized acknowledgments, three
errors for tags never read, four reads with verdicts and five reads with
``rd_last`` wrong on one beat. The ring then reads the five registers in
turn, one a ring_clk cycle, from eight ring cycles before the reset to 24
after its release. The reset lasts eight core cycles and is asserted at an
offset from a capture edge predicted from the last one. At the ports, reads
before the reset must return the old set exactly, reads across it either
the old count or the cleared one (0, as nothing happens after the reset), no
old count may follow a cleared one, and requests taken ten ring cycles or
more after the release must read cleared.

The offsets start at −15.00 ns and step by 35/36 of the core_clk period
given by ``+period_ns``. The step is shorter than a core_clk period, so the
reset lands in every core cycle of the 30 ns (three ring cycles) of one
handshake, and the sweep takes as many offsets as reach across those 30 ns,
but at least 36. Because 35 and 36 have no common factor, any 36 offsets in
a row fall on 36 core_clk phases (the offset modulo the period) spread
evenly over the period. The testbench takes the offset at which each reset
was actually asserted, sorts its phase into 36 bins of a 36th of a period
centred on the first offset's phase, and fails if fewer than 36 bins were
reached.

.. list-table:: Reset sweep at both grades
   :header-rows: 1

   * - Grade
     - core_clk period
     - Step
     - Resets
     - Offsets
     - Phases reached
   * - DDR5-6400
     - 0.94118 ns
     - 0.91504 ns
     - 36
     - −15.000 to +17.026 ns
     - 36
   * - DDR5-7200
     - 0.8366 ns
     - 0.81336 ns
     - 37
     - −15.000 to +14.281 ns
     - 36

The fixed 0.85 ns step that the testbench used before reached 33 of these
phases at DDR5-6400 and 21 at DDR5-7200, where it was longer than a core_clk
period and could miss a core cycle of the handshake.

The run prints ``FIGURE status_sets_checked``, ``status_sets_mixed``,
``status_reads_checked``, ``status_offset_step_ns`` and
``status_phases_reached``, and ends with ``STATUS PASS`` or ``STATUS FAIL``.
``make status-sim`` runs it on the RTL and must pass. ``make signoff`` runs
it at both grades, the DDR5-7200 run in that grade's build folder. The first
two rows below were taken while ECO 1 was a patched copy, with the
testbench's clocks and 0.85 ns step of that time, and the last two on the
present RTL by ``make status-sim BUILD=build/st`` and ``make status-sim
BUILD=build/st_7200 DESIGN=design_7200.json``, which also gave the sweep
figures above.

.. list-table:: Status runs in the four-state simulator
   :header-rows: 1

   * - RTL
     - ``status_sets_checked``
     - ``status_sets_mixed``
     - Reads checked
     - Result
   * - release 1.0
     - 1219
     - 3
     - 1400
     - ``STATUS FAIL``
   * - ECO 1 (patched)
     - 1030
     - 0
     - 1402
     - ``STATUS PASS``
   * - present RTL, DDR5-6400
     - 1032
     - 0
     - 1407
     - ``STATUS PASS``
   * - present RTL, DDR5-7200
     - 1013
     - 0
     - 1449
     - ``STATUS PASS``

In release 1.0 the core reset clears the held copy at the first core_clk
edge after it is asserted. The three mixed sets came from the resets at
−1.40, −0.55 and +0.30 ns, which cleared the held copy 0.750 ns before,
0.124 ns before and 0.502 ns after the ring node took a set. All reads at
the ports returned whole sets in both versions, as expected in zero-delay
RTL. Release 1.0 also showed that a core reset can leave the status
handshake with two toggles in flight, because it clears the request while
the ring node may still be synchronizing the level before it. After the
resets at +10.50, +12.20 and +13.90 ns the ring node took a set at every
ring_clk edge instead of every third, until the next reset. The held copy
then changed about 2 ns after one capture and 7 ns before the next, so no
set was mixed by it. The changed RTL, which clears the request only with the
ring's reset, showed neither.

Each check at the ports was seen to fail on a copy of the changed RTL with
one fault, and the phase count on a copy of the testbench whose step is a
whole core_clk period. The faults are in ``tests/cases/status_faults.py``,
and ``python3 tests/cases/status_faults.py --build build/st`` saw all four
fail as listed, as did the same run at DDR5-7200 (``--build build/st_7200
--make "make DESIGN=design_7200.json"``). The mixed-set check is shown by
release 1.0 itself.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Failure
   * - ``copy-late``
     - the ring node's ``REPLAYS`` copy is one set behind the others
     - ``REPLAYS`` reads the old 1 after a cleared value
   * - ``copy-swapped``
     - the ring node's ``IGNORED`` copy takes the ``LATE_ERRORS`` count
     - ``IGNORED`` reads 3 before the reset, and across it neither the old
       2 nor the cleared 0
   * - ``zeros-kept``
     - the ring node keeps each copy while the core sends a count of zero
     - every counter still reads its old count ten ring cycles after the
       reset, and no cleared count is read
   * - ``step-whole``
     - the reset sweep steps by a whole core_clk period
     - the resets reach 1 core_clk phase of the 36 planned

With the changed RTL all twelve runs of the testbench pass, in the
four-state simulator and in Verilator.

Footprint
---------

Both grades share one footprint, ``floorplan/ufp_footprint.def``: the die,
the rows, the ten macros' places and orientations and every pin, written
once from release 1.5's final layout by ``scripts/footprint_def.py``. Three
checks hold it.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Seen to fail on
   * - floorplan stage
     - the die, every row and every macro place it built equal the file's,
       every port has exactly one pin in the file and every pin is a port,
       and each pin is created with the file's layer, shape and place
     - a die, a row, a macro place, a missing pin and a pin of no port,
       each in a copy of the file written by
       ``tests/cases/footprint/bad_footprints.py``
   * - sign-off's ``frozen`` check, in ``signoff/ufp.toml`` and
       ``signoff/ufp_7200.toml``
     - ports, pin shapes, pin order along each edge and outline of each
       grade's final layout against the file, so each grade is judged on
       its own build
     - release 1.5's final layout with ``ack_count[0]`` moved one M4 track
       along the west edge (``tests/cases/footprint/move_pin.py`` and
       ``moved.toml``)
   * - ``tests/test_footprint.py``
     - the script's output on a small layout, and its refusal of a layout
       without pins
     - ``tests/cases/footprint/no_pins.def``

The moved copy gave, with ``signoff run tests/cases/footprint/moved.toml
--only frozen --out build/fp/signoff_moved``::

   FAIL  frozen       2 of 4 items passed, 55 s
           fail pins: 1 changes: ack_count[0] (was M4 0.0 88.8 0.084 88.824, is M4 0.0 88.848 0.084 88.872)
           fail pin_order: 3 changes: ack_count[0] (was left edge after ack_count[3], is left edge after ack_count[2]), ...

and the same check passed on release 1.5's own final layout and on both
grades' layouts of release 1.6 (builds ``v16`` and ``v16_7200``). The check
needs a start with cells, so the file carries the macros as well as the die,
rows and pins. Since the outline no longer follows the netlist, the
project's size check holds the starting utilization to its 65% floor only
and reports its growth over the 65.2% that the outline was derived from
(65.90% at DDR5-6400 and 66.13% at DDR5-7200, 0.70 and 0.93 points over
it, with the header refill's cells; builds ``v16`` and ``v16_7200``).

Spare cells
-----------

The spare cells (``spare_*``, specification, Spare cells) serve no function
until an ECO uses them, so every check either takes them as they are or
leaves them out by the prefix with a reason:

.. list-table::
   :header-rows: 1

   * - Check
     - Spare cells
   * - scan stage and stitch
     - spare flops stay plain flops without scan pins, so no chain takes
       them; they hold no state of the design and an ECO wires their D
   * - floorplan check (CI)
     - its rule that no plain flop is left leaves out ``spare_*`` and prints
       how many, for the reason above
   * - scan simulation
     - flushes the chains that the placement log names; spare flops are on
       none and are not compared
   * - reset simulation
     - spare outputs are open and reach no port, their D is tied low
   * - recovery stage
     - holds every ``spare_*`` cell out of the swap and the downsizing and
       stops if one changed
   * - gating check and clock report
     - spare flops sit behind their region's gate, count as gated flops (40
       of 5,512) and as sinks of their leaf tree
   * - ``scripts/check_spares.py`` (``make targets``)
     - every spare of the floorplan in place in the final layout with its
       master and orientation, inputs on the cluster's tie net, outputs
       open, flop clocks on a driven clock net, every row place within 25 um
       of a cluster, and ``doc/spare_map.csv`` as generated
   * - sign-off and the equivalence checker
     - no entry: on build ``r13`` sign-off's structure, equiv, rtl,
       crossings and constrained checks passed with the spares, and the
       equivalence checker proved the placed netlist of trial ``fpA1``
       equal to the RTL

``tests/test_spares.py`` shows the spare check failing on layouts in
``tests/cases/spares/`` with a spare removed, a spare moved, a row place
beyond 25 um and a stale map, and on edited copies with a cell resized, a
spare added or not fixed, an input untied, an output connected and a flop
clock left open or driven by a spare.

On the layout of ECO 2 the check also takes the ECO's used spare pins,
``eco/eco2_spares.csv`` (``--used``, given by ``make targets`` of the ECO's
build only). Exactly the listed pins may leave their tie nets, each must be
on its listed net (an output with the register pin that it now drives), and
every other spare is still tied, open, clocked and in place, with the tie
net holding its TIELO and the unused data inputs. The spare map is the same
file for both layouts. ``tests/test_spares.py`` shows the check failing on
an ECO-like layout (``tests/cases/spares/eco.def``) with a used input or
output left out of the file, with a row that the layout does not show and
with malformed files, and failing without ``--used``. In release 1.4,
``make eco2-spares-fault``, then part of ``make signoff``, ran the check on
the ECO's own layout with one used input pin left out of the file and
required it to fail; that target left the build with ECO 2's roll-up into
the RTL in release 1.5.

Testbench of ECO 2
------------------

ECO 2 raised the reset value of ``WINDOW`` from 36 to 42. Its cases are
part of the testbench itself, in ``tb/ufp_tb.sv``, and no patched copy is
built. The testbench takes the last verdict delay as 28 mem_clk cycles and
the default window as 42 (``ERROR_LAST``, ``WINDOW_COVERS`` and
``WINDOW_RESET``), so the window sweeps of the ``poison`` run (The end of
the window) run with d = 28 and the case after the sweeps sends one read at
every delay from 2 to 28 cycles. These checks came with the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it does
   * - reset value over the ring
     - ``reset_ring``
     - reads ``WINDOW`` after a ring reset and requires 42
   * - reset value of the core's copy
     - ``reset_core``
     - writes ``WINDOW`` = 20 into the ring node's held set, holds the ring
       in reset across a core reset so that no set is resent, and takes a
       read with a verdict 28 mem_clk cycles late; the verdict must be
       carried and the frame must close when a read under ``WINDOW`` 42
       written over the ring closes
   * - latest verdict with the default window
     - ``poison`` and the runs that send verdicts
     - verdicts up to 28 mem_clk cycles after the second beat are always
       carried with the default window; the verdict sweep adds a 28-cycle
       read in every phase band and expects ``POISONED`` to move by 31
   * - tag reuse at the interface's distance (M4-1)
     - ``poison``, before any ``WINDOW`` write
     - tag 0xE2 is reused exactly 36 mem_clk cycles after the second beat
       of the read that last carried it (``WINDOW`` core cycles plus 4
       mem_clk cycles, rounded up), with a verdict at 2 or at 28 cycles for
       the first or the second read, from four phase bands (16 trials); only
       the read with the verdict may leave marked bad
   * - default restored through its constant (M4-3)
     - ``poison``, ``reset_mem``, ``isolated``, ``ring``
     - every place that restored the window with the literal 36 writes
       ``WINDOW_RESET``

Two more edits followed from the new window. ``reset_ring`` writes
``WINDOW`` 48 instead of 40, so that its verdicts stay inside a window
longer than the default, and the close time after that write is checked
within 2 cycles instead of 6. Reads are taken at least 5 ps inside their
phase band, since a read that fell exactly on a band's edge had moved a case
of ``close_in_order`` out of its planned phase.

Before the ECO joined the RTL, the patched copy of the testbench was run on
release 1.3's final netlist and gave the failures below, which are the
cases' own check. That run is no longer part of the build. With the present
clocks (The testbench at both speed grades) the same three messages were
seen on a copy of the present RTL with ``WINDOW_DEFAULT`` at 36, in
Verilator at both grades (build ``build/tb/w36``). The ``poison`` message
came from one of the eight 28-cycle trials of the reuse case, and another
trial lost the verdict of the second read.

.. list-table::
   :header-rows: 1

   * - Run
     - Message on release 1.3
   * - ``reset_ring``
     - ``WINDOW reads 36 after a ring reset, expected the reset value 42``
   * - ``reset_core``
     - ``core works with WINDOW 36 after a core reset, before the ring sends
       its set, expected the reset value 42``
   * - ``poison``
     - ``verdict 28 cycles after the first read not carried``

The faults of the ECO's cases are in ``tests/cases/bench_faults.py`` with
the others (Mutants): the core's copy resetting to 36 or to 30
(``reset_core``), the ring node's register resetting to 36
(``reset_ring``), and every window eight cycles longer than ``WINDOW``
(``poison``).

Repair benches
--------------

Three benches beside the locked testbench hold the RTL to rules that
release 1.7 broke at its ports (design review, rows F7-1 to F7-6). Each runs
in every configuration, in CI and among the own checks of ``make
signoff``, and takes its RTL files as a variable (``REPAIRS_RTL``,
``GAP_RTL``, ``RACE_RTL``), so that it also runs on an earlier release's
RTL.

.. list-table::
   :header-rows: 1

   * - Bench (target)
     - Drives
     - Checks
   * - ``tests/repairs/ufp_repairs_tb.sv`` (``make repairs-sim``), cases
       ``idle_stop``, ``zero_timeout``, ``phy_reset``, ``short_reset``
     - offers two cycles either side of the response stop at three
       timeouts; one-cycle offers at ``IDLE_TIMEOUT`` 0 and 0x00101010, then
       again on the ready; 24 core resets in traffic, held 1 to 3 edges or
       released before the next, with ``phy_ready`` high or low; 96 core
       reset pulses of 0.06 to 0.96 of a period
     - readies not falling within T cycles of an offer and rising within
       four; every offer carried; ``phy_valid`` low just after the pin
       falls, before and at the next edge; ``phy_data`` and ``phy_last`` the
       last beat taken or zero while ``phy_valid`` is low; the port stream
       (format, CRC, order, reads, headers, credits); no assertion of the
       design failing
   * - ``tests/repairs/ufp_header_gap_tb.sv`` (``make header-gap-sim``),
       seeds 1 to 3
     - headers offered at 40 to 60% a cycle, bursts of reads, acknowledgments
       4 to 8 flits behind, a replay every 100 to 200 cycles, 20,000 cycles
     - no cycle with ``phy_valid`` low and ``phy_ready`` high while the
       oldest uncarried header was taken 12 or more edges before, outside a
       core reset, a replay and a full window; headers carried in order
   * - ``tests/repairs/ufp_ring_race_tb.sv`` (``make ring-race-sim``)
     - two ring nodes, one seeing a ring reset at an edge and the other not,
       swept around writes to each register, reads and every configuration
       send; then copies that take either node's value flop by flop run on
       with the reset held and released
     - the held set old or new whole in every mix; a packet valid in either
       node whole in both; every set that a model of the core side captures
       from a mixed copy was written or is the reset set

.. list-table:: Repair benches on release 1.7's RTL (the files of ``1191a52``)
   and on the repaired RTL (``567d340``), runs of the run record of the RTL
   repairs
   :header-rows: 1

   * - Bench
     - Release 1.7
     - Repaired
   * - ``repairs-sim``
     - all four cases fail in the three configurations; 10 to 61 failures
       of ``first_beat_three_advances`` in ``phy_reset`` and ``short_reset``
     - pass; 24,510 / 1,997 / 6,661 / 16,801 checks (base grade)
   * - ``header-gap-sim``, seed 1
     - 22, 21 and 22 gaps (base, DDR5-7200, derivative), with 9 to 66
       headers queued
     - 0 gaps in every seed
   * - ``ring-race-sim``
     - 6 held sets and 10 packets mixed in 75 trials; 349 of 4,326 mixed
       copies fail
     - pass; 0 of 300 mixed copies fail

Replay restart bench
--------------------

``tests/replay/ufp_replay_restart_tb.sv`` (``make replay-restart-sim``)
holds the block to the interface page's rule for a replay request accepted
while a replay is in progress (Acknowledgments and replay): flits of the
earlier replay already in the pipeline, at most four after the edge that
carries the request, still leave whole, then nine replay start flits, then
the stored flits from the new ``ack_seq``. The locked testbench asks its
second request only once resent flits are leaving, so it never puts one
inside the replay start flits.

After a reset and traffic that leaves 27 flits stored (frames of
data flits and control flits with headers, none acknowledged), the bench
sends a first request from flit a and a second from flit b exactly k core
cycles later, for every k from 1 until the first replay's sixth resent
flit has started, and for several pairs a and b (a data flit inside a
frame, a control flit with headers, the oldest flit; six pairs). It runs the sweep
with ``phy_ready`` held high and again with ``phy_ready`` low on 30% of
cycles. Every flit from the first request on must be whole and equal to
the next flit expected: of the first replay's stream (its replay start
flits, each ``make_marker`` of a and its run, then the stored flits as
first sent) for at most four flits whose first beat is taken after the
second request, then nine replay start flits for b and the stored flits
from b to the newest, then silence. The bench fails if the sweep does not
reach past the first replay's last replay start flit.

On the RTL of this release, in all three configurations, the run checks
648 trials, 256 of them with the second request inside the first replay's
start flits, and passes (``make replay-restart-sim`` with
``DESIGN=design.json``, ``design_7200.json`` and ``design_r2.json``).
``tests/cases/replay_restart_faults.py`` plants one fault, the replay start
flag's clear inverted (``markers_done`` read as its complement where the
flag clears): a request that lands inside a replay start flit then ends
that flit with a stored flit's second beat. The locked testbench, sign-off's
mutant check and every other test of CI pass with it (a clean clone with
the fault ran CI's command to the end with exit 0); the bench fails with
``ready pass, k 2, a 6, b 4: flit with first beat taken 7 edges after the
first request is not the next flit expected`` (``python3
tests/cases/replay_restart_faults.py --build build/rrf``). The bench runs
in CI and among the own checks of ``make signoff`` in every configuration.
The release run of ``make signoff`` has not been repeated since it was
added; the RTL and layouts are unchanged.

Open points
-----------

* The ``run`` field of a replay start flit is taken to count ``ack_seq``
  itself when it is a data flit (L − i + 1 for flit i of a run of L).
* In the locked testbench ``rsp_ready`` and ``crd_ready`` are held to the
  response timeout only in the ``idle`` run, where the testbench knows
  ``IDLE_TIMEOUT`` and keeps the queue and the credit count far from full.
  Elsewhere they are only checked to take an offered transfer. The repair
  bench's ``idle_stop`` and ``zero_timeout`` cases hold them to it around
  the stop (Repair benches).
* A verdict that arrives after a memory reset ends but before ``rd_ready``
  is back is dropped by the block without a count. The page says that an
  access in the first cycle after a reset ends is taken normally, so this is
  a question for the interface page, which now settles it (Resets,
  ``mem_rst_n`` alone: a verdict in the two mem_clk cycles before ``rd_ready``
  rises is counted). The locked testbench still allows either count for verdicts from 8 mem_clk cycles before a memory
  reset to 80 after it (100 ns at the base grade), except
  for the rounds of the ``reset_mem`` run that send them once ``rd_ready``
  is back.
* A word with both an oversized ``ack_count`` and ``ack_replay`` is never
  sent, since the page did not say whether it counts once or twice in
  ``IGNORED``; it now says once, and the locked testbench is unchanged. Framing errors are sent on one beat of a read only, for the
  same reason.
* A replay request for the flit after the newest is sent only while nothing
  is queued, so that no flit is on its way and the request must be ignored.
  Near the newest flit with traffic queued, the outcome depends on the flits
  already issued, and the testbench does not ask.
* The bad bits are taken when the closing flit reaches the transmit stage,
  about five cycles after it was chosen. A closing flit chosen a few cycles
  before the last window ends therefore leaves the same flits at the ports.
  A trial build that took a frame as ripe one cycle early passed the
  ``poison``, ``workload``, ``paced`` and ``random`` runs. Seven cycles early
  is caught by the window sweep (fault ``window-short``).
* The sweeps put an error 28 mem_clk cycles late in the last window cycle at
  ``WINDOW`` 36, two cycles below C, at both grades (The end of the window).
  Before ECO 2 an error 24 cycles late did so at 31, where the specification
  estimated about 33.
* ``make phase-sweep`` (``scripts/phase_sweep.py``) runs every run in each
  configuration with ``+mem_phase_ns`` from 0 to 1.2 ns in steps of 0.05
  ns, 300 runs per configuration in Verilator, outside sign-off, which runs
  the default phase only. On the RTL of release 1.8 (``make phase-sweep
  BUILD=build/tbv FLOW_THREADS=4`` on ``567d340``) 899 of 900 pass; the two
  grades share one binary and the derivative has its own. The miss, kept
  as a listed miss: DDR5-7200's ``reset_mem`` at 0.60 ns reports
  ``rd_ready high at an edge in memory reset`` at 2,520.596 ns and then data
  flits that pair halves of two reads. There the memory reset pin falls at
  the same simulated instant as a mem_clk edge; the simulator runs the edge
  first, the block takes the offered beat, and the reset then clears
  ``rd_ready``, while the testbench counts that edge as in reset. Starts of
  0.595, 0.599, 0.601 and 0.605 ns pass, and on release 1.7's RTL, whose
  traffic puts the reset at 2,589.5 ns, 0.60 ns passes. All 900 passed on
  release 1.7's RTL. Release 1.6's 600 runs of
  the two grades also passed (``python3 scripts/phase_sweep.py --jobs 6
  --build build/rq/phase``, 1 min 46 s). On the RTL of release 1.5 four
  fail (``build/rq/phase_old``): ``headers`` reports ``port idle while
  headers wait`` at 0.95 and 1.0 ns (DDR5-6400) and at 0.6 and 0.65 ns
  (DDR5-7200). At those phases the closing flit of the one read's frame is
  the first flit after the port restarts and takes all eight headers in
  flops. The SRAM part was read only once the pop had made room, and the
  port idled four cycles with 64 headers in the SRAM. A header is queued
  wherever the queue keeps it (Response headers and credits, interface
  page), so the RTL was at fault. The queue now reads on into two refill
  entries from the registered issue of such a flit (run record of the header
  refill). The sweep first found two errors of the testbench, since fixed:
  the flush after a core reset ends at the fourth mem_clk edge, and a memory
  reset marks the close decisions' disturbance at its pin.
