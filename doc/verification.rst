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
at 0.37 ns with 1.25 ns and ``ring_clk`` at 2.9 ns with 10 ns. All three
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
PHY stream into flits, and checks every flit against what was driven. It
follows the model: the same CRC by the serial definition, the same decoding
and the same ordering rules. At start the bench checks its CRC and replay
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
  slot, run and header counts) and carry the frame CRC. Headers leave in the
  accepted order, and each credit value is the sum of whole returns, oldest
  first.
* Data flits equal the reads in accepted order. After a memory reset a prefix
  of the older reads is sent, followed by all-zero fillers and then the new
  reads.
* The ``bad`` bits of each closing control flit match the verdicts: a read
  whose error arrived 2 to 24 mem_clk cycles after its second beat must be
  marked, a read with no error must not, and a read with an error outside
  that range may be either. Fillers and reads whose verdict was due inside a
  memory reset must be marked.
* A run is closed no earlier than ``WINDOW`` core cycles after its youngest
  read was taken. Under the default frame policy a run of n opens no earlier
  than ``WINDOW`` − 2n − 3 cycles after its youngest read was taken. No run
  exceeds the run limit.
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

The counters are checked against ranges that the scoreboard keeps. An error
whose match depends on timing inside the block (outside 2 to 24 cycles, or
within 100 ns of a reset) widens the ``LATE_ERRORS`` range by one.

Tolerances
~~~~~~~~~~

The interface page leaves some latencies open. The testbench allows these
(T is ``IDLE_TIMEOUT`` bits 31:24). The response logic goes idle when the
assembler takes the last header or credit, up to six cycles before the
control flit that carries it leaves the port. Two cycles are added to the
eight that the page allows, for the ready register and the sampling edge.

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
     - 106 core cycles plus 5 mem_clk cycles from the release, 200 core
       cycles when the FIFO was full and the port stopped
   * - header offered across a core reset
     - taken within 6 cycles of the release
   * - replay start flits after an accepted request
     - after at most four new flits
   * - error that matches nothing for sure
     - 60 mem_clk cycles or more after the read, a tag never read, or the
       tag of a read taken while the port was stopped and then dropped by a
       memory reset, once ``rd_ready`` is back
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
``BENCH FAIL``. Every run has a watchdog of 10 to 40 µs of simulated time.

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
     - resets, then 3,000 ns with no traffic, then one read, header and
       credit; then single headers and credits with the response timeout at
       200 and the others at 20 and 5, and at 20 with the others at 200, some
       followed by reads for 120 or 320 cycles
     - no flit sent, ``rd_ready`` high, PHY outputs zero, every register at its
       reset value, and each input taken after the rest; ``rsp_ready`` and
       ``crd_ready`` equal, falling only when idle for the response timeout
       and within the tolerance above, and back within four cycles of an
       offer; prints the idle window for power
     - W-2
   * - ``paced``
     - full traffic with 10% of reads poisoned; ``phy_ready`` low one cycle in
       17 (both beat phases), then at random one in 17, then in bursts
     - every beat, no loss or repeat, and no replay asked
     - DR-2
   * - ``replay``
     - 34 lone headers, then 36 reads at run limit 3, every third one and
       some others with the error 24 cycles after the second beat
     - frame C\ :sub:`k`, D\ :sub:`k+1` to D\ :sub:`k+3`, C\ :sub:`k+4` with
       k nearest 40 and the last error in its final cycle, replayed from
       D\ :sub:`k+1` and C\ :sub:`k`; a replay restarted by a second request;
       four ignored words; new flits held at 256 outstanding and a replay of
       all 256; replays from the first and fourth data flit of a run of eight
       and from its control flit (``run`` 8, 5 and 0); with 48, 31, 17, 16
       and 1 flits outstanding, 300 idle cycles and then an acknowledgment
       and a replay request, both honoured, and a request for the flit just
       freed ignored; ``REPLAYS`` and ``IGNORED``
     - DR-1, R2-2
   * - ``poison``
     - errors 2 and 24 cycles after the second beat and in between, errors 70
       cycles late, repeated tags, errors for unread tags, then random
       verdicts at full rate under both frame policies
     - ``bad`` bits in the right closing flit, ``POISONED`` and
       ``LATE_ERRORS``
     - DR-1
   * - ``reset_mem``
     - memory resets just after an edge with ``rd_valid`` high: one with two
       verdicts due inside it, one with the FIFO full and the port stopped,
       four at random points of runs; then twelve rounds with ``WINDOW`` at
       63 of eight reads taken while the port is stopped, a short memory
       reset, and a verdict for each of them as soon as ``rd_ready`` is back
     - ``rd_ready`` low in reset and back in time, verdicts due inside the
       reset marked, fillers, reads from the first cycle after the reset
       kept, 380 of 400 beats taken after the full-FIFO reset, and every
       verdict for a dropped read counted in ``LATE_ERRORS``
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
     - a ring reset during traffic with run limit 3 and ``WINDOW`` 40, a read
       in the first cycle after it ends, then a write to ``GATE_FORCE``
     - the ring registers back at reset values, traffic unaffected and the
       limit of 3 kept until the write, which sends the whole set
     - W-3
   * - ``ring``
     - reads of every register and of unused addresses, writes to read-only
       and unused addresses, ``WINDOW`` at 50 and 0, run limits 1, 2, 5, 0, 9,
       15 and 8, the early policy, forced gates, short and long idle
       timeouts, reads with ``rd_last`` wrong on one beat
     - register values and masks, runs within each limit and full at limits
       up to 3, isolated reads at least 15 ns sooner under the early policy,
       ``FRAMING_ERRORS``
     - R2-1
   * - ``backpressure``
     - full read rate, ``phy_ready`` low for 200 cycles twice, an error for the
       last read taken before ``rd_ready`` fell
     - ``rd_ready`` falls, at most 80 beats held, no data lost, the last read
       marked bad
     - DR-3
   * - ``headers``
     - one read behind a full header queue with the port stopped, then
       ``rsp_valid`` high for 512 cycles, then from an empty queue, then with
       credits
     - at least 72 headers held, ``rsp_ready`` low when full, no idle port
       cycle while a header has waited 12 cycles, at least 256 headers in the
       512 cycles and 190 in 200 from empty, order
     - DR-7, DR-8
   * - ``random``
     - 28 segments of random rates, ``phy_ready`` patterns, verdicts,
       acknowledgments, replay requests, configuration writes, framing
       errors and single resets of each domain (``+seed=N``)
     - everything above
     - all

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
   python3 -m pytest tests/test_model.py

The same file list runs in the four-state simulator (``tools/`` gives its
command). All twelve runs take about 3 s together in Verilator.

Mutants
-------

The sign-off mutant check catches 27 of the 30 mutants drawn over all modules
and 19 of the 20 drawn in control logic (bars 26 and 14). The draw follows
the RTL. The mutants below have survived in the draws so far, and none of
them changes what the interface page defines at the ports:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why the ports cannot show it
   * - ``ufp_ingress_core``, restart count
     - bit 2 of the next count inverted, so ``core_ready`` rises after 8
       cycles instead of 12
     - ``rd_ready`` comes back about four core cycles sooner after a reset.
       The page bounds that return only from above, and the crossing is
       still cleared on both sides before it opens.
   * - ``ufp_tracker``, run opening test
     - bit 0 of an entry timer taken as 0 in the comparison with 2k + 5
     - Every threshold 2k + 5 is odd, so a timer with bit 0 cleared is at
       most 2k + 5 exactly when the timer itself is. The mutant is
       equivalent, but its proof does not finish in the time the check
       allows.
   * - ``ufp``, replay region idle
     - ``hold_new`` taken as 1, so the replay clock never stops
     - Only power changes. Every output of the region holds its idle value
       while nothing is replayed, whether its clock runs or not.
   * - ``ufp_config_sync``, configuration capture
     - ``cfg_ack`` taken as 1, so the copies are captured in every cycle in
       which the request level is low
     - Each write still arrives, a few cycles sooner when the level rises.
       The hazard that the acknowledgment guards against, a capture while the
       ring side changes its held copy after a core reset, needs real
       synchronizer timing and cannot show in a zero-delay simulation.

A mutant that keeps one tracker entry's timer running through a memory reset
is caught in the ``reset_mem`` run. The entries of dropped flits are free
after the reset, so a verdict for such a flit once ``rd_ready`` is back must
count in ``LATE_ERRORS``.

Open points
-----------

* The ``run`` field of a replay start flit is taken to count ``ack_seq``
  itself when it is a data flit (L − i + 1 for flit i of a run of L).
* ``rsp_ready`` and ``crd_ready`` are held to the response timeout only in
  the ``idle`` run, where the testbench knows ``IDLE_TIMEOUT`` and keeps the
  queue and the credit count far from full. Elsewhere they are only checked
  to take an offered transfer.
* A verdict that arrives after a memory reset ends but before ``rd_ready``
  is back is dropped by the block without a count. The page says that an
  access in the first cycle after a reset ends is taken normally, so this is
  a question for the interface page. Until it is settled, the testbench
  allows either count for verdicts within 100 ns of a memory reset, except
  for the rounds of the ``reset_mem`` run that send them once ``rd_ready``
  is back.
* A word with both an oversized ``ack_count`` and ``ack_replay`` is never
  sent, since the page does not say whether it counts once or twice in
  ``IGNORED``. Framing errors are sent on one beat of a read only, for the
  same reason.
