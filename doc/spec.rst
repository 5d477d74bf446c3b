Portalegre-UFP specification
============================

Portalegre-UFP (``ufp``) is the upstream frame packer of an OMI DDR5 memory
buffer chip. It takes 256-bit read data from the DDR5 controller, 56-bit
response headers and credit returns from the rest of the chip, and packs them
into 64-byte flits for the single 8-lane upstream port. Every flit is
kept in a replay buffer until the host acknowledges it, and a late ECC verdict
from the controller is carried to the host as a bad-data bit in the control
flit that closes the data's frame.

The block is one flat level of about 39,000 placed instances and ten SRAM
macros in ASAP7. One RTL serves two speed grades, the DDR5-6400 base part
and a DDR5-7200 grade whose core_clk and mem_clk run 9/8 as fast (Speed
grades). The ports, the flit format, the registers and the behaviour at
resets are defined in the interface page; the split into RTL modules is in
the microarchitecture page. This page gives the plan behind them: pipeline,
clocks, floorplan, power and the sizes and margins that follow from the
targets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - Read-data ingress
     - mem_clk input register, two-clock crossing FIFO, tag store, error FIFO
     - four ``fakeregfile_64x64`` (64 beats of 256 bits), flop tag store
       (32 flits), eight-entry error FIFO
   * - Response and credit queue
     - header queue with flop prefetch, credit count
     - two ``fakeram7_64x28`` (64 headers), eight head and two refill
       entries in flops
   * - Flit assembler
     - chooses each flit, builds control flits, opens runs and closes frames
     - beat register
   * - Poison tracker
     - one entry per data flit from visibility to release, error windows,
       tag match
     - ``TRACKED_FLITS`` entries of tag, bad bit and timer, a queue of eight
       open frames
   * - Replay buffer, CRC and transmit
     - frame CRC, port output with skid, replay copy, acknowledgments and
       replay
     - four ``fakeram_256x128`` (256 flits), side table of run counts
   * - Register ring
     - ring node on ring_clk, configuration and status crossings
     - register file, held copies

Speed grades
------------

The block is built from one RTL for two speed grades of the buffer chip,
the DDR5-6400 base part and DDR5-7200. In the DDR5-7200 grade core_clk and
mem_clk are both 9/8 as fast, so the ratio of their frequencies stays
1.328125 and the PHY still holds ``phy_ready`` low one cycle in 17. Every
rule that these pages count in cycles therefore holds unchanged in both
grades: the ``WINDOW`` default of 42 core cycles, the bounds on late
verdicts and the tag reuse distance of the interface page, the two fixed
latencies, the FIFO and tracker thresholds and ``TRACKED_FLITS`` = 48.
ring_clk and the clocks of ``shift`` are the same in both grades.

What changes between the grades is time. A figure in ns that follows from
core_clk or mem_clk is 8/9 as long in the DDR5-7200 grade, and so are the
regions' idle timeouts, because software sets them in core cycles. Port
budgets are shares of each grade's periods. The setup and hold
uncertainties, the clock tree limits, the SLVT share, the share of flops
behind a regional gate and the IR drop limit are the same absolute figures
in both grades. The table gives each grade's figures, and the rest of this
page counts in cycles or names the grade.

.. list-table:: Clocks and figures of each grade
   :header-rows: 1

   * - Figure
     - DDR5-6400
     - DDR5-7200
   * - sign-off configuration
     - ``ufp``
     - ``ufp_7200``
   * - core_clk in ``func``
     - 1.0625 GHz, 941.18 ps
     - 1.1953125 GHz, 836.60 ps
   * - mem_clk in ``func``
     - 800 MHz, 1250 ps
     - 900 MHz, 1111.11 ps
   * - ring_clk, and every clock in ``shift``
     - 100 MHz, 10 ns
     - 100 MHz, 10 ns
   * - upstream link
     - 8 lanes at 32 Gb/s, 500 million flits/s
     - 8 lanes at 36 Gb/s, 562.5 million flits/s
   * - port, one flit every two core cycles
     - 531 million flits/s
     - 598 million flits/s
   * - read data, one beat every mem_clk cycle
     - 800 million beats/s
     - 900 million beats/s
   * - latest late verdict, 28 mem_clk cycles after the second beat
     - 35 ns
     - 31.1 ns
   * - ``WINDOW`` default, 42 core cycles
     - 39.5 ns
     - 35.1 ns
   * - replay buffer, 256 flits at the link rate
     - 512 ns
     - 455 ns
   * - ``phy_`` budget outside and inside the block (45% of core_clk)
     - 424 and 517 ps
     - 376.5 and 460.1 ps
   * - ``rsp_``, ``crd_``, ``ack_`` budget (40% of core_clk)
     - 376 and 565 ps
     - 334.6 and 502.0 ps
   * - ``rd_``, ``err_`` budget (50% of mem_clk)
     - 625 and 625 ps
     - 555.6 and 555.6 ps
   * - ``ring_`` budget (40% of ring_clk)
     - 4 and 6 ns
     - 4 and 6 ns
   * - regional gate enable path, time left after the gate's early clock
     - about 650 ps
     - about 545 ps
   * - SRAM power that sign-off adds (256x128, 64x64, 64x28 macro)
     - 5, 2 and 1 mW, 30.0 mW in all
     - 5.625, 2.25 and 1.125 mW, 33.75 mW in all
   * - layout and full sign-off
     - from release 1.0
     - from release 1.6

The regional gate's enable path loses all of the 104.6 ps by which the
core_clk period shrinks, since the gate's early clock keeps the same
absolute lead (Clock plan). The SRAM power that sign-off adds scales with
the clocks, and so does the rest of the workload power at the same activity
per cycle. The DDR5-7200 grade's power goals are therefore at most (80.0 −
30.0) × 9/8 + 33.75 = 90.0 mW at the typical corner on the sustained
workload and at most 5.7 × 9/8, rounded to 6.4 mW, idle at the slow corner
(the base grade's targets are in Targets). Standard-cell leakage depends on
the cells and not on the clock, so its leakage target is set from its trial.
At global route the trial's standard cells leak 13.5% more at SS than the
base grade's, and that ratio on the base grade's 73.6 uW after recovery,
with recovery saving no more than it does there, gives at most 87 uW at SS
(run record of the DDR5-7200 trial). Sign-off judges the power goal of
``ufp_7200`` and the project's target checks the idle and leakage goals,
from release 1.6.

Each grade has its own sign-off configuration with its own limits, its
functional constraints (``constraints/ufp_func.sdc`` and
``constraints/ufp_7200_func.sdc``) and its design description
(``design.json`` and ``design_7200.json``). The constraints differ only in
the two functional periods, and the limits in those periods and the SRAM
power above. The testbench must take core_clk's period from the grade and
derive mem_clk's from it by the fixed ratio in every run, with at most a
shift of mem_clk's phase, so that no run can pair one grade's core_clk
with the other's mem_clk.

Both grades are laid out from release 1.6 on one footprint: the same die,
core, rows, macro places and pins (``floorplan/ufp_footprint.def``, taken
from release 1.5's final layout), so that a chip takes either grade's
abstract in the same place. Each grade's sign-off proves the footprint
against that file in its ``[frozen]`` table. The derivative of release
1.7 takes the base grade's clocks and targets on the same footprint
(Floorplan of the derivative). ``make signoff`` lays out and signs off the
three configurations, and CI places all three and runs sign-off's early
checks on each placed layout.

Pipeline and latency
--------------------

The core beat pipeline is: FIFO macro read (M), ingress output register (I),
assembler beat register (A), transmit register (T, one copy for the CRC and
one for the port), CRC fold into the port output register (O) with its replay
twin. The first beat of a data flit reaches ``phy_data`` five core cycles
after its FIFO read when nothing stalls, against a limit of eight. The opening
control flit is sent while the data is read, so it costs no extra latency.

The skid register beside O takes the one beat that is in flight when
``phy_ready`` falls. Every earlier stage holds on the skid's valid flag, a
register, so ``phy_ready`` reaches only the load enables of O and the skid.
At the link rate ``phy_ready`` is low one cycle in 17.

The poison tag match is registered into the bad-data bits one cycle after
the match. The bad-data bits enter the CRC as their own linear term at the
final XOR, so a late match adds two XOR levels to the fold, not a tree.

Throughput
----------

The port carries one flit every two core cycles, and the link takes 16 of
every 17 of them in both grades (Speed grades gives the rates).
``phy_ready`` paces the block to the link.

The controller supplies at most one beat per mem_clk cycle, which is 753
beats per 1000 core cycles at the ratio of the two clocks. A run opens as
soon as its data is visible, so at the full read rate runs hold three or
four flits and control flits between them carry the queued headers and
credits. Runs of
eight with one control flit between them would carry 889 data beats per 1000
cycles, 18% above the read rate, so reads never wait for the port. The
sustained run that the throughput targets refer to holds ``phy_ready`` high;
at the link rate (``phy_ready`` low one cycle in 17) the port can carry at
most 941 beats per 1000 cycles, and the paced runs check integrity there,
not throughput.

Sizing of the tracker
---------------------

A data flit holds its tracker entry from visibility on the core side until
the control flit that closes its frame leaves. That is the window (42 cycles
by default), the wait for a new control flit once the frame is due, and about
4 cycles of pipeline. Because a control flit closes at most one frame and,
under sustained reads, also opens one, the number of open frames stays where
a burst left it, so frames can stay open up to about 70 cycles. At the full
read rate a flit arrives every 2.66 core cycles. The workload run measured a
peak of 27 unreleased flits at release 1.3's window of 36, and the six more
cycles of the default window add about 2.3 flits, so the peak is expected
near 30. At ``TRACKED_FLITS`` = 48 that leaves about 18 entries free. At
most eight frames are open at once. When the limit binds, visible flits join
the next run instead.

The trial syntheses gave 25,713, 26,840 and 28,943 cells at ``TRACKED_FLITS``
= 24, 32 and 48, and the first routed layout 39,012 placed instances at 48,
the largest accepted value, against a first estimate of about 50,000. The
size is therefore about 39,000 placed instances at ``TRACKED_FLITS`` = 48;
no logic is added to reach the first estimate.

``rd_ready`` falls at 62 beats held or at ``TRACKED_FLITS`` − 1 unreleased
flits. It is registered, and each beat waits in the input register, so up to
three beats are accepted after the count that lowers it. The thresholds leave
room for exactly those.

Error window
------------

A late error arrives 2 to 28 mem_clk cycles (2.5 to 35 ns) after the read's
last beat. The controller's earlier revision, which release 1.3 was sized
for, returned it within 24 cycles (30 ns). From that beat to the flit's
visibility on the core side are the input register, the FIFO write and the
pointer synchronizer, about two mem_clk and three core cycles (5.3 ns). The
error takes the same kind of path through the error FIFO. The window,
counted from visibility, must therefore cover 35 ns plus the difference of
the two paths and one cycle for the registered match and the error FIFO's
read, about 38 core cycles by this estimate.

The window sweep of the testbench measures the cover (verification page,
The end of the window). On release 1.3 an error 24 mem_clk cycles after the
read first marks the flit at a window of 31 cycles, and the default of 36
kept five cycles of margin above that. Four more mem_clk cycles are 5 ns, or
5.3 core cycles, so an error 28 cycles late needs a window of 31 + 5.3,
rounded up to 37, and the same margin gives 42. The sweep of the ECO's
testbench, run with the error 28 mem_clk cycles late on the patched RTL
(bench run ``poison`` of build ``ufp/eco2``), found the smallest marking
window at 36 with the clock gates free and with headers queued, one below
the estimate, so 42 leaves six cycles.

The times in this derivation are the base grade's. Each of its terms is a
number of core_clk or mem_clk cycles, and both clocks are 9/8 as fast in the
DDR5-7200 grade, so the derivation gives the same window and margin there.

.. list-table:: Default window
   :header-rows: 1

   * - Figure
     - Release 1.3
     - From release 1.4
   * - latest verdict after the second beat
     - 24 mem_clk cycles (30 ns)
     - 28 mem_clk cycles (35 ns)
   * - smallest window that marks it
     - 31 core cycles, measured
     - 37 core cycles derived, 36 measured
   * - margin
     - 5 core cycles
     - 5 core cycles
   * - ``WINDOW`` at reset
     - 36 (0x24)
     - 42 (0x2A)
   * - latest verdict that the default marks
     - about 27.8 mem_clk cycles
     - about 32 mem_clk cycles

``WINDOW`` is loaded from the ring, but reads flow before software writes
it, so the reset value must cover the latest verdict by itself. The RTL
resets ``WINDOW`` to 42 in the ring node's register and in the core's copy,
both from ``WINDOW_DEFAULT`` in ``ufp_pkg``. Release 1.4 made that change
as a metal-only ECO on release 1.3's layout (ECO 2, below), and from
release 1.5 it is part of the RTL and of the layout.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Relation
   * - ``core_clk``
     - PHY PLL, south edge
     - main
   * - ``mem_clk``
     - DDR5 controller, north edge
     - asynchronous
   * - ``ring_clk``
     - register ring, east edge
     - asynchronous

Speed grades gives each grade's periods in ``func`` and ``shift``. Setup
uncertainty is 28 ps and hold uncertainty 8 ps on every clock in both modes
and both grades, with 5% on-chip variation on cells and nets (10% on the
SRAM macros, whose views are typical only). In ``shift`` ``scan_en`` is held
at 1, every clock gate is transparent through its test enable, and the three
clocks stay asynchronous, so no scan chain crosses a clock domain.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside the block
   * - ``phy_``
     - south
     - 45% of the core_clk period
   * - ``rd_``, ``err_``
     - north
     - 50% of the mem_clk period
   * - ``rsp_``, ``crd_``, ``ack_``
     - west
     - 40% of the core_clk period
   * - ``ring_``
     - east
     - 40% of the ring_clk period

The rest of the period is inside the block. Speed grades gives both parts
in ps for each grade.
Port delays count from the mean clock arrival at the registers. Every port is
driven by or captured in a register next to its pins, so the inside budget
is one register and the wire to the pin.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer, mem to core
     - Gray code, two-flop synchronizers
   * - FIFO read pointer and tracker release count, core to mem
     - Gray code, two-flop synchronizers
   * - tag store, FIFO data
     - held data, read only between pointers
   * - error tags, mem to core
     - eight-entry two-clock FIFO with Gray pointers
   * - core ready level, core to mem; memory reset, mem to core
     - two-flop synchronizers of a level
   * - configuration, ring to core; status, core to ring
     - toggle handshake with held data

Every crossing path is bounded by a maximum delay of one period of the faster
clock, so that a Gray pointer's bits arrive within one capture cycle of each
other.

Clock plan
----------

core_clk enters at the south edge in the central column and runs up a planned
trunk of placed buffers on the upper routing layers with a non-default rule.
The trunk feeds four regional clock gates, each an integrated clock gate with
its test enable on ``scan_en``. A gate stands, clear of the macros, where the
way from the trunk's hub through the gate to the farthest flop of its region
is shortest, which keeps the arm and the deepest leaf tree short together
(from release 1.3; before it, where that flop was nearest). In release 1.3:

.. list-table::
   :header-rows: 1

   * - Region
     - Gate
     - Place
   * - ingress
     - ``u_gate_ingress``
     - upper central column, below the FIFO macro at its east side (91, 77 um)
   * - replay
     - ``u_gate_replay``
     - middle of the central column, between the replay bays (82, 59 um)
   * - assembly
     - ``u_gate_assembly``
     - lower central column (84, 43 um)
   * - response
     - ``u_gate_response``
     - upper band over RPL1, in the west FIFO pair's channel (55, 91 um)

The trunk's arms are balanced so that every gate sees the clock 120 to 170
ps after the pin, with at most 25 ps between gates. Below each gate the tree
builder builds the region's leaf tree. A fifth, ungated branch, balanced with
the leaves, clocks the gate-enable flops, idle counters, synchronizers, ack
capture, configuration copies and status counters. At least 85% of the
core_clk flops sit behind a regional gate.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - Part
     - Budget
   * - trunk, pin to gate
     - 150 ps
   * - gate (ICGx2, low threshold)
     - 25 ps
   * - leaf tree
     - 165 ps
   * - total, limit 350 ps
     - 340 ps
   * - SRAM gate input, late
     - 285 ps
   * - SRAM gate (ICGx5, low threshold)
     - 60 ps
   * - SRAM clock pin, late, limit 350 ps
     - 345 ps

Each gate's enable flop is a leaf of the ungated branch, placed beside its
gate and driving nothing else. Because the gate's clock arrives early, about
190 ps before the leaves, the enable path loses that much; it is a short
wire with the rest of the period left (Speed grades). A region stops only
when idle for its timeout, after its ready outputs went low one cycle
earlier, and the replay region never stops while a flit is unacknowledged.
mem_clk and ring_clk get ordinary trees from their edges. The mem_clk input
register has a local clock gate on its accept enable.

Each SRAM clock pin has a gate of its own (ICGx5, low threshold), placed in
the free row place nearest the pin and held there, at most 10 um from it.
The gate is the last stage above its macro. Below a regional gate, one
buffer beside the gate's output taps the branch for its SRAM gates before
the branch is padded, and after the pads the tree step hangs each SRAM gate,
through a chain of buffers or none, on a net of the branch between that tap
and the leaves, so that the macro's clock arrives near the mean latency of
its registers less a lead of 10 ps, within the SRAM lines of the insertion
budget. SRAM clock pins count in their domain's insertion delay at their
late arrival. Until release 1.6 the gates hung below the whole leaf tree and
below the pads, and the base grade's header, replay and FIFO read pins
arrived at 356 to 357.5 ps (design review, R7-3). The gate's enable is the
macro's own access enable, which the earlier gate clock shortens; the
timing of the enables at the slow corner is in the clock tree page.

Floorplan
---------

The core is a 3:2 rectangle sized from a starting utilization, the area of
the standard cells and taps before repair (spare cells included) plus the
macro area, over the core area. Releases 1.0 to 1.2 used 56%: at RTL freeze
the measured 4,663 um\ :sup:`2` of cells and taps gave a core of 20,330
um\ :sup:`2`, 174.7 by 116.4 um, inside a die with a 2.16 um margin on each
side (21,605 um\ :sup:`2`). The RTL is frozen from commit ``c712f87``: a
later change needs a reason from a report, a review or a failing test.

Release 1.3 recovers area. Its netlist measures 4,736.8 um\ :sup:`2` of
cells, taps and spare cells before repair (build ``fpA1``), and the macros
6,729.8 um\ :sup:`2`. At 65.2% that gives a core of 17,587 um\ :sup:`2`;
rows of 0.27 um and sites of 0.054 um round it to 162.43 by 108.27 um
(aspect 1.5002), where the measured starting utilization is 65.2%, and the
die is 166.75 by 112.59 um, 18,775 um\ :sup:`2` (13% below release 1.2).
The extra 0.2 points keep the measured figure at or above 65% whatever way
the rounding goes.

From release 1.6 the outline no longer follows the netlist. Both grades
take the die, rows, macro places and pins of release 1.5's final layout
from ``floorplan/ufp_footprint.def``, and the floorplan stops on any other.
The header refill's cells raise the starting utilization to 65.90% in the
base grade and 66.13% in DDR5-7200, and the final layouts stand at 69.5%
with no overflow and no router marker.

The replay macros are 84 um tall, which leaves 22 um of core above them,
less than a FIFO macro's 28 um. The FIFO macros therefore stand beside the
upper part of the inner replay macros. Three floorplans were tried at
placement and global route (run record ``floorplan-trials.rst``), and the
one below had the most setup slack with no overflow and the clock within
its limits.

.. list-table::
   :header-rows: 1

   * - Area
     - Place
   * - replay macros
     - flush with the south edge, y 0 to 84 um, in two pairs at the corners.
       West pair: RPL0 at the west edge facing east, RPL1 32.6 um east of
       it facing west. East pair mirrored.
   * - replay bays
     - the 32.6 um channel inside each pair: the slice's replay write and
       read registers, hold buffers and half the CRC tree
   * - central column
     - about 31 um wide between RPL1 and RPL2 from the south edge: PHY pins
       and port registers at the bottom, transmit and CRC fold above, then
       the assembler and tracker
   * - crossing FIFO
     - four 64x64 macros flush with the north edge, as two pairs. Each pair
       faces a pin channel that lies over an inner replay macro, 3.5 um
       clear of it on both sides (23.7 um wide), so one macro of a pair
       stands at the top of a bay and the other at the top of the column.
       The mem_clk input register and the hold buffers stand in the
       channels, and the pins at the bottom of a macro reach the channel
       through the 3.5 um beside the replay macro's top.
   * - response queue
     - the two 64x28 macros side by side in the north-west corner, flush
       with the north edge, above the west pins
   * - ring node
     - east edge of the upper band

Every macro keeps the kit's pin edge vertical with pins on M4 (orientations R0
and MY only), stands on the placement grid with a halo of at least 2 um, and
lies flush with a core edge or at least 14 um from it so that every row keeps
its taps. West and east pins sit above y = 84 um, and the read data pins
span at least 60 um over the FIFO macros. Signal routing uses M1 to M7.

Spare cells
~~~~~~~~~~~

The floorplan places spare cells for metal-only ECOs, from release 1.3 on. A
cluster is 20 regular-threshold cells in one row: three INVx2, three BUFx2,
two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1,
XNOR2x1, two DFFHQNx1, a TIEHIx1 and the TIELOx1 that ties every data input
of the cluster. Outputs are open. Clusters stand on a grid of about 25 um
over the rows (seven columns and five lines, less the points on macros), and
one more is added wherever a row place is still more than 22 um from a
cluster, so that every row place is within 25 um of one. That gives 20
clusters, 400 cells (1.0% of the placed instances) and 45.8 um\ :sup:`2`,
each cluster 8.5 um long.

All spare cells are named ``spare_NN_MM`` (cluster, cell), so that no RTL
register changes, and the map of clusters and cells that an ECO starts from
is ``doc/spare_map.csv``, written from each release's final layout by
``scripts/spare_map.py``. Each spare flop's clock pin is on the gated clock
of the region that it stands in (the region of the nearest flop behind a
regional gate after the first placement), where the tree builder takes it
as a sink: a tied clock would be an unclocked register. The spare flops
stay plain and out of scan conversion, stitching and the scan simulation,
because they hold no state of the design and an ECO wires their D itself.
No step sizes, swaps, moves or removes a spare: they are held in place from
the floorplan, the combinational ones are marked dont_touch, and the
recovery stage leaves all of them out and checks that none changed.

From release 1.5 all 400 spare cells are unused in each grade's layout:
every data input is on its cluster's tie net and every output is open.
Release 1.4 had wired six of them for ECO 2 on release 1.3's layout.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative (``ufp_r2``) holds its replay buffer in two fakeram7_256x256
macros of 33.25 by 84 um, each with its 525 pins on one vertical 84 um edge
on M4 and obstructions on M1 to M4 (microarchitecture page, Replay memory
of the derivative). It keeps the base grade's outline and pins. Its
floorplan takes the die, core and pins from ``floorplan/ufp_footprint.def``
and cuts its own rows around its own eight macros, because the footprint's
rows were cut around the four 256x128 macros. Sign-off holds the
derivative's ports, pins, pin order and outline to the footprint.

The frozen pins decide where a replay macro may stand. It leaves 24.27 um
of the core's height, less than two 14 um clearances, so it must be flush
with the north or the south edge.
On the south edge the PHY pins (x 35.3 to 48.9, 71.7 to 72.8, 81.5 to 96.9,
112.5 and 118.5 to 127.7 um) leave room for a macro and its halo only in
the south-east corner, since a macro flush in the south-west corner ends at
35.41 um. On the north edge the read-data pins (x 47.4 to 118.9 um) leave
only the two corners. Places in this subsection are die coordinates, like
the pin spans.

.. list-table::
   :header-rows: 1

   * - Area
     - Place
   * - replay macros
     - ``u_rpl0`` (bits 127:0) in the north-west corner, flush with the
       west and north edges, x 2.16 to 35.41 um and y 26.40 to 110.40 um,
       MY with its pin edge facing east. ``u_rpl1`` (bits 255:128) in the
       south-east corner, flush with the east and south edges, x 131.33 to
       164.58 um and y 2.16 to 86.16 um, R0 with its pin edge facing west.
   * - replay bays
     - a bay 37.6 um wide in front of each pin edge and open over its full
       84 um, x 35.41 to 73.01 um beside ``u_rpl0`` and x 93.73 to 131.33
       um beside ``u_rpl1``, for the write and read registers of that
       macro's slice
   * - crossing FIFO
     - the four 64x64 macros in a column on the core's centre line (x
       83.38 um), under the read-data pins. Each pair stands back to back
       with 4 um between, the left macro R0 at x 73.01 um with its pins
       west and the right one MY at x 85.37 um with its pins east. The
       upper pair is flush with the north edge (y 82.42 to 110.42 um) and
       the lower pair stands at y 50.40 to 78.40 um.
   * - response queue
     - the two 64x28 macros side by side under ``u_rpl0`` at the base
       grade's x places (2.16 and 20.79 um, MY), y 16.18 to 22.18 um,
       14.02 um clear of the south edge. Flush with that edge their halo
       would reach x 37.42 um, over the first PHY pins. The 0.22 um left
       between their halo and that of ``u_rpl0`` takes no row.
   * - central area
     - the core between the bays and below the FIFO column, with the PHY
       pins on its south edge: the port and transmit registers by those
       pins, the assembler, tracker and replay control above them
   * - ring node
     - the north-east corner above ``u_rpl1``, beside the east pins

The 81 west pins stand behind ``u_rpl0``, so their nets cross it above M4.
Orientation, placement grid, halo and edge clearance follow the base
grade's rules.

Three plans were taken through global route, each with three placement
seeds (run record of the derivative's floorplan trials). Where the FIFO
macros keep the base grade's places, one stands 4.2 um in front of the top
28 um of a replay pin edge, and 10 to 14% of the gcells in front of that
edge ran over 80% of their routing capacity. The plan above was the only
one with no such gcell in front of either edge in any seed. It met setup at
SS after global route by 32.3 to 45.2 ps with 18.0 ps of hold at FF, and
its trunk spread was 5 to 8 ps. On release 1.6's tree step its core_clk
insertion read 331.0 to 357.1 ps at global route.

The spare clusters follow the rules of Spare cells. The trial of this plan
placed 24 clusters (480 cells), with every row place within 16.8 um of one.
The final count is the one that the floorplan derives on the derivative's
own layout.

Power
-----

The grid uses the M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
over the block. IR analysis takes a fixed power for each macro from the
grade's limits (Speed grades). The static drop must stay within 2% on each
rail, and that limit is the block's share: the chip's own grid adds its drop
above the block's pins.

Idle standard-cell power must be at most 18% of full-load power. The full
load is the testbench's sustained workload; idle is the same clocks with no
traffic, where every region's clock has stopped after its timeout and only
the ungated branch, the mem_clk tree and the ring run.

Power budget
~~~~~~~~~~~~

The budget below is the base grade's, and Speed grades scales it to the
DDR5-7200 grade. Sign-off computes the power at the typical corner on the
sustained workload and adds the limits' fixed power to each SRAM (30.0 mW
in all), which no change of the design moves. Release 1.1 takes 87.8 mW:
20.1 mW in standard cells, 37.8 mW from the SRAM views and the fixed 30.0
mW (run record ``power-baseline.rst``). The views charge 1.345 pJ on every
rise and every fall of an SRAM clock pin whatever the enable, so a pin
costs 2.856 mW at the core_clk rate and 2.152 mW at the mem_clk rate, and a
pin's clock edges without an access are the only SRAM power that the
design can save.

A gate beside each SRAM clock pin, enabled by that macro's own access
enable, removes those edges. On the workload the replay macros are accessed
on 500 of 1000 core cycles, the FIFO is read on 753.6 and written on every
mem_clk cycle, and the header macros are accessed on every cycle, so the
gates save:

.. list-table::
   :header-rows: 1

   * - Gate group
     - Pins
     - Workload, typical (mW)
     - Idle, slow (mW)
   * - replay
     - 4
     - 5.71
     - 0
   * - FIFO read
     - 4
     - 2.81
     - 0
   * - FIFO write
     - 4
     - 0
     - 8.61
   * - header
     - 2
     - 0
     - 0
   * - all
     - 14
     - 8.53
     - 8.61

That leaves 79.3 mW on the workload before the gates' own power, about 0.3
mW for fourteen ICGx5 gates, so the target is at most 80.0 mW. It is a goal
of sign-off (``power_mw``). At idle the FIFO write clocks were 8.6 of the
11.4 mW that the block takes at the slow corner, so the idle target, the
whole block with its SRAMs at the slow corner, is at most 5.7 mW, half of
release 1.1's.

Standard-cell recovery
~~~~~~~~~~~~~~~~~~~~~~

After routing and timing repair, a recovery stage swaps cells from low to
regular threshold by slack, downsizes cells and, from release 1.6, swaps
once more, since the smaller loads leave the remaining low-threshold cells
more slack and a swap needs no routing. Every step stays within its setup
margin at the slow corner and its hold margin of 5 ps at the fast corner,
and with no new slew or capacitance violation. The setup margin was 10 ps in
release 1.2 and is the ECO reserve, 25 ps, from release 1.3 on (ECO
reserve, below). Every cell of the clock network stays out of both steps: trunk,
hub and pad buffers, the regional, local and SRAM gates, the tree buffers
and the macro clock buffers. The regional gates stay in low threshold
because high-threshold ones would add about 24 ps of insertion delay and
take core_clk past 350 ps, and an SRAM gate in high threshold would reach
about 59 ps of clock transition.

Release 1.1's standard cells leak 95.0 uW at the slow corner (45.5 uW of it
in the 12% of cells that are low threshold) and 8.3 uW at typical, under
the layout tool's default activity. The stage, run on release 1.1's routed
database as a trial, swapped 3,290 of its 4,166 low-threshold cells and
took the leakage at the slow corner to 68.2 uW. Release 1.2 starts with
more low-threshold cells (its gates and a new repair), so its target is
75 uW at the slow corner after the stage, 21% below release 1.1's. The
leakage hardly moves the power figure, because at the typical corner all
standard cells leak about 8 uW.

ECO reserve
~~~~~~~~~~~

A metal-only ECO can connect spare cells but cannot resize or swap a cell,
so the setup slack that it needs must be in the layout already. One spare
NAND2x1 in a path costs about 15 to 25 ps at the slow corner before its
wire, and the nearest cluster is at most 25 um away. Every path therefore
keeps at least 25 ps of setup slack at SS after the recovery stage, as
sign-off measures it. It is a goal of sign-off (``setup_slack_ns`` at least
0.025 ns).

Release 1.2 reached the recovery stage with 23.4 ps (build ``r12b``), so its
recovery could give back little. Its worst paths were two input ports,
rsp_valid into the response queue's header registers and phy_ready into
the transmit skid registers, with four or five hold cells on the stretch
that the long path from the valid pin shares with the short one from a data
pin, while their hold slack at FF after routing was 65 to 124 ps. Hold
repair now keeps the setup margin of its step, so that its cells go on the
short branch. The tree and global-route steps repair setup to 20 ps and the
eco step to 20 ps, so the layout reaches the recovery stage with 53.6 to
62.6 ps on the trial builds (run record ``floorplan-trials.rst``).

The recovery stage's own timing reads setup lower than sign-off: 8.5 ps on
the trial build ``fpA1`` of this floorplan (26.5 against 35.0 ps), 3.6 ps on
release 1.2's layout, 9 ps on release 1.1's and 2.8 ps on the first
DDR5-7200 layout (build ``u16_7200``, 25.6 against 28.4 ps), never
higher. Its setup
margin is therefore the reserve itself, 25 ps, and the correlation is the
guard. Sign-off read hold 0.9 ps worse than the flow on ``fpA1`` (2.9 ps on
release 1.1's), which the 5 ps hold margin covers. At these margins the
trial's leakage at the slow corner after the stage is 73.7 uW, within the
75 uW target.

Targets
-------

These are the targets of the base grade's layout. The DDR5-7200 grade has
the same targets but for its power, idle power and leakage goals (Speed
grades). The derivative has the base grade's targets on its twelve SRAM
clock pins, but for its power goal. Its two 256x256 replay macros take the
place of four 256x128 ones, which drops two replay clock pins (1.43 mW each
at the typical corner with their gates) and the leakage of two macros (0.13
mW each), so its power on the sustained workload must be at most 76.9 mW.
Each SRAM clock pin counts in its domain's insertion delay.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - setup and hold, every mode, SS and FF, 5% OCV
     - no negative slack
   * - setup slack at SS after the recovery stage (ECO reserve)
     - at least 25 ps
   * - die area
     - at most 19,000 um\ :sup:`2`
   * - core aspect ratio
     - 1.49 to 1.51
   * - starting utilization (cells, taps and spares before repair, and
       macros, over the core)
     - at least 65%
   * - spare clusters
     - within 25 um of every row place, none changed after the floorplan
   * - SLVT cells
     - at most 32%
   * - insertion delay per domain, SRAM clock pins included
     - at most 350 ps
   * - skew per domain
     - at most 80 ps
   * - trunk arrival at every gate
     - 120 to 170 ps, spread at most 25 ps
   * - core_clk flops behind a regional gate
     - at least 85%
   * - idle standard-cell power
     - at most 18% of full load
   * - power, typical corner, sustained workload
     - at most 80.0 mW (derivative 76.9 mW)
   * - idle power of the whole block, slow corner
     - at most 5.7 mW
   * - standard-cell leakage after recovery, slow corner
     - at most 75 uW
   * - SRAM clock pins
     - a gate of their own within 10 um
   * - static IR drop
     - at most 2% per rail
   * - port throughput, sustained run
     - at least 990 beats per 1000 core cycles
   * - read throughput, sustained run
     - at least 990 beats per 1000 mem_clk cycles

ECO 1: status capture
---------------------

Release 1.1 is release 1.0 with one functional ECO, which fixes the status
capture under a core reset (W-7 in the design review). The RTL change was
the patch ``eco/eco1.patch`` against release 1.0's ``rtl/``, made on the
routed database of release 1.0, and commit ``12c02fd`` rebuilds and signs
off both releases that way. Release 1.2 folds the patch into ``rtl/`` and
is laid out anew, so the patch and the ECO's sign-off configuration are no
longer in the tree; the edit stage and the cone script stay for later ECOs.
This section describes ECO 1 as it was made.

The patch changes two files. ``ufp_config_sync`` takes a registered copy of
the core reset (``local_reset``) for every one of its flops, keeps its held
status copy without a reset, and sends no copy while either reset is
asserted. The status request toggle is cleared by the ring's reset through
a new core_clk reset synchronizer in ``ufp`` (``u_ring_reset_core_sync``).
The interface and microarchitecture pages describe the result.

The ECO runs in these steps, all from ``make eco1`` and ``make signoff``:

#. The patch is applied to a copy of the RTL in ``$(BUILD)/eco1/src``, and
   the copy is synthesized with the release's script and constraints.
#. ``scripts/eco_cones.py`` compares each register, macro and clock gate
   input of the patched netlist with the released layout's netlist by
   value. Every leaf (register output, macro output, input port, constant)
   gets the same random word in both, and an input whose word differs has
   changed. The changed inputs' new cones are kept only back to nets whose
   word a net of the released netlist has, which they take instead.
#. The edit stage (``flow/eco_edit.tcl``) reads the released
   ``8_final.odb``, takes out the fill, cuts the changed inputs from their
   old cones, builds the new cones and registers with the names synthesis
   gave them, sweeps the old gates that nothing reads any more, and repairs
   slew on the new nets. New cells are placed beside the cells they connect
   to while every other cell is held, then only the nets whose pins changed
   are routed again. New registers are clocked from the leaf of the nearest
   register on the same clock root and stay out of the scan chains, so every
   chain keeps its flops and their order.
#. The release's eco stage (timing repair) and final stage (fill, netlist)
   and the GDS merge run on the edited database unchanged.

Equal words are not a proof. Sign-off's equivalence check proves the
final netlist equal to the patched synthesized netlist, and its RTL check
compares it with the patched RTL.

The goals of the ECO follow from the patch and the cone comparison, which
runs before the layout. The patch changes the reset of every flop of
``ufp_config_sync`` and the enable of its held copy, so all 221 register
inputs of the unit change (46 configuration copies, 80 counters, 80 held
copy bits, five event flags, ``settle``, the four synchronizer flops,
``cfg_ack``, ``cfg_loaded`` and ``status_request``), and three registers
are new. The comparison keeps 367 new cells in their cones and reuses 318
released nets. The new cells add one tie cell for each of the three
constant pins of the new registers and a few slew repair buffers for the
reset copy, which reaches all 221 registers. Each changed input can free at
most its old reset gate and one more gate of its old cone. No unchanged cell
may move. The nets to route again are the nets of the new and removed cells.

.. list-table:: Goals of ``ufp_eco1``
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - at most 400
     - 367 cone cells, 3 registers, 3 tie cells, up to 27 buffers
   * - ``cells_removed``
     - at most 442
     - two gates for each of the 221 changed inputs
   * - ``cells_resized``
     - at most 20
     - the eco stage's timing repair on the changed paths
   * - ``cells_moved``
     - 0
     - unchanged cells are held
   * - ``nets_rerouted``
     - at most 2,000
     - about two nets for each added or removed cell, and the clock leaf of
       the new registers

The sign-off configuration ``signoff/ufp_eco1.toml`` includes the same
limits and settings as ``signoff/ufp.toml`` (both include
``signoff/ufp_settings.toml``), names the patched copy and the ECO's
database, and adds these goals, the reset crossing of the new synchronizer
and a ``[frozen]`` table against the released ``8_final.def``. That table
keeps the ports, the pin shapes and their order, the outline and the
placement of every cell but those the edit stage removed, which it lists.

ECO 2: the error window's reset value
-------------------------------------

Release 1.4 is release 1.3 with one metal-only ECO, which changes the reset
value of ``WINDOW`` from 36 to 42 (Error window). The patch
``eco/eco2.patch`` changes ``WINDOW_DEFAULT`` in ``rtl/ufp_pkg.sv``, the
same constants in the reference model, and the testbench (verification
page, Testbench of ECO 2). Release 1.3's RTL, testbench and scripts stay as
they are, so that ``make`` builds its layout first, and the ECO is made on
that layout's final database. No cell is added, removed, resized or moved,
fill and taps included: the change is made by wiring spare cells and
routing the nets that it touches, and every other net keeps its wires.

Release 1.5 folds the change into ``rtl/``, the model and the testbench and
is laid out anew from them, with its spare cells unused. The patch,
``eco/eco2_spares.csv`` and ``ufp_eco2`` are therefore no longer in the
tree, and commit ``c8d5120`` rebuilds and signs off release 1.4 as below.
The spare stage and its scripts stay for later ECOs. This section describes
ECO 2 as release 1.4 made it.

Both registers take the default through a synchronous reset that synthesis
folds into the register's next-state logic, as the released netlist shows.
For ``cfg_window`` in ``ufp_config_sync`` the next state is
``local_reset ? 36 : (capture ? held : cfg_window)``, and for ``window`` in
the ring node ``reset ? 36 : (write_window ? data : window)``. 36 is 100100
and 42 is 101010 in binary, so bits 1, 2 and 3 change in each register and
bits 0, 4 and 5 keep their logic. Bit 1 and bit 3 now reset to 1 and bit 2
to 0, which in every one of the six is the old next state inverted while
the reset is asserted and unchanged otherwise. One XOR2 of the old
next-state net and the active-high reset, or one XNOR2 with the active-low
reset, therefore gives each new next state, and each cluster has one of
each.

The ECO runs in these steps, all from ``make eco2`` and ``make signoff``:

#. The patch is applied to a copy of the RTL, the model and the testbench in
   ``$(BUILD)/eco2/src``, and the copy is synthesized with the release's
   script and constraints.
#. ``scripts/eco_spares.py`` finds the registers whose next state changed,
   by value against the released netlist as for ECO 1, which must be exactly
   register D pins. For each, it enumerates every value of the leaves of the
   old and the new cone (register outputs and ports, at most 22) and keeps
   each single spare cell, of the kinds in the spare map, whose inputs are
   the old next-state net and one other net of the old cone up to four cells
   back and whose output equals the new next state for all of them. Random
   values alone are not enough: a register write decodes eight address
   bits, which no random pattern sets, so a net that merely follows the
   reset on every pattern passed for it. Spare cells are then taken for all
   six registers together, with the least wire by estimate (distance from
   the cluster to the register and to the nearest pin of each input net).
   The result is the committed ``eco/eco2_spares.csv``, one row for each
   used spare pin, and the build derives it again and stops if the
   committed file differs.
#. The stage ``flow/eco_spares.tcl`` reads the released ``8_final.odb``,
   moves each listed spare input from its cluster's tie net to its net,
   gives each spare output a new net and moves the register's D pin onto
   it. It removes the wires of every net whose pins changed and routes those
   nets alone, and stops if a cell has changed or a router marker is left.
   It writes the final database, DEF, netlist and parasitics, and reports
   the setup and hold slack through each touched net before and after.

No timing repair runs. The touched paths are the configuration paths into
the two registers, whose slack at the slow corner is hundreds of ps (the
ring node runs on the 10 ns ring clock), and the resets' other loads. A
touched path that missed would be answered by another spare or another
route, never by a new or resized cell.

.. list-table:: Goals of ``ufp_eco2``
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 each
     - a metal-only change
   * - ``nets_rerouted``
     - at most 24
     - four nets for each of the six registers: its old next state, which
       now reaches the spare instead of the register, its new next state,
       the reset net that the spare also reads, and the tie net that the
       spare leaves (registers that share a reset net or a cluster need
       fewer)
   * - ``setup_slack_ns``
     - at least 0.025
     - as release 1.3 (ECO reserve)
   * - ``die_area_um2``, ``power_mw``
     - at most 19,000 and 80.0
     - as release 1.3

The sign-off configuration ``signoff/ufp_eco2.toml`` includes the same
limits and settings as ``signoff/ufp.toml``, names the patched copy, its
synthesized netlist and the ECO's final DEF and GDS, and adds these goals
and a ``[frozen]`` table against release 1.3's ``8_final.def`` that keeps
the ports, the pin shapes and their order, the outline and the base layers
(the same cells in the same places, fill too). The spare map stays the
inventory of cells and places, the same for both layouts, and the spare
check takes ``eco/eco2_spares.csv`` on the ECO's layout only: exactly the
listed pins may leave their tie nets, and every other spare is still tied,
open and in place.
