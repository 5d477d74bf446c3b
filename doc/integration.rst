Portalegre-UFP integration notes
================================

``ufp`` is delivered as one hardened block: a flat ASAP7 layout with ten
SRAM macros, three asynchronous clocks and two modes, functional (``func``)
and scan shift (``shift``). Behaviour at the ports is defined in the
interface page, and the plan behind the figures is in the specification.

The block is built from one RTL for two speed grades, the DDR5-6400 base
part (``ufp``) and DDR5-7200 (``ufp_7200``), whose core_clk and mem_clk are
9/8 as fast (Clocks). From release 1.6 on both grades are laid out, on one
footprint. The die, core, rows, macro places and pins are taken from
release 1.5's final layout and are the same in both grades, and each
grade's sign-off proves its ports, pins, pin order and outline against that
footprint. A chip therefore reserves one place for the block and can take
either grade's abstract there. The grades differ in their periods and in
their cells and wires, and so in their constraints, netlists, GDS,
parasitics, timing models and power.

Release 1.6 changes the RTL in one place. The response queue has two refill
entries behind its eight head entries, so it holds up to 10 headers in flops
(interface page, Response headers and credits, and the run record of the
header prefetch refill). Both grades are laid out by release 1.3's flow
with the changes that the DDR5-7200 closure made to it (run record of the
DDR5-7200 closure), and each layout passed sign-off with its own
configuration.

Figures that name build ``v16`` (DDR5-6400) or ``v16_7200`` (DDR5-7200) are
release 1.6's and were read from those builds of commit ``3353ae0``.
Release 1.5 laid out the DDR5-6400 grade alone. Its figures, from build
``ufp`` of commit ``149a7b6`` (run record of release 1.5), are given beside
them where the comparison is of use.

Views
-----

``make handoff`` writes the views of the grade that make builds
(``DESIGN``) to ``$(BUILD)/handoff/`` and reads each one back before it
passes. They are views of that grade's final stage (``8_final``): its
database, GDS and netlist. The functional SDC view and both reports are
written from that grade's functional constraints. The DDR5-7200 grade's
constraints (``constraints/ufp_7200_func.sdc``) differ from the base grade's
only in the periods of core_clk and mem_clk. Both grades' views have the same file
names, so each grade's set is kept in a folder of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ufp.gds``
     - layout with the kit's cell layouts merged, and the SRAMs as empty
       cells, since the kit has no layout for them
   * - ``ufp.lef``
     - abstract: size, signal pins, ``VDD`` and ``VSS`` pins, and every used
       layer blocked over the whole block
   * - ``ufp.v``
     - final netlist without tap and filler cells
   * - ``ufp_SS.lib``, ``ufp_FF.lib``
     - timing models of the functional mode at the slow and fast corners
   * - ``ufp_SS.spef``, ``ufp_TT.spef``, ``ufp_FF.spef``
     - parasitics of the routed layout for each sign-off corner
   * - ``ufp_func.sdc``, ``ufp_shift.sdc``
     - constraints of each mode, with every number resolved and nothing
       sourced
   * - ``ufp_clock_tree.rpt``
     - clock tree report at the slow corner (the clock tree page)
   * - ``ufp_sync_resolution.rpt``
     - resolution time of each synchronizer at the slow corner
       (Synchronizers)

Each timing model is written in a session with only its corner's libraries,
from the functional constraints without their ``set_driving_cell`` lines,
because a driving cell on the clock port would be counted into every arc.
The kit has a single set of extraction rules, so the three SPEF files hold
the same values.

The read-back links the netlist against the kit's LEF and Liberty, reads
every SPEF and both SDC files, loads the abstract and the models and
compares their pins with the netlist's ports, and opens the GDS. It fails on
a constraint that matches nothing, a loaded net without parasitics, a port
that a view lacks, a port without an arc in a model (``scan_en`` aside, which
``func`` holds at 0), or a GDS whose top cell or size differs from the
abstract. A functional SDC with ``tests/cases/handoff_bad.sdc`` appended,
which names a port that the block lacks, fails it with ``handoff_check: a
constraint matches nothing``.

Every view of both grades was read back. Every loaded net is annotated in
each SPEF file of both grades.

.. list-table:: Views read back
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - netlist instances
     - 38,033
     - 37,601
     - 36,555
   * - netlist ports, abstract signal pins
     - 757, 757
     - 757, 757
     - 757, 757
   * - abstract
     - 166.75 by 112.59 um
     - 166.75 by 112.59 um
     - 166.75 by 112.59 um
   * - pins with arcs in each timing model
     - 756, all but ``scan_en``
     - 756, all but ``scan_en``
     - 756, all but ``scan_en``
   * - GDS top cell, size
     - ``ufp``, 166.752 by 112.590 um
     - ``ufp``, 166.752 by 112.590 um
     - ``ufp``, 166.752 by 112.590 um

The abstracts of the two grades are equal byte for byte, and equal to the
abstract written from release 1.5's layout (build ``ho``). The block's
size, pins and blockages in a chip are therefore the same for either grade.

Synchronizers
~~~~~~~~~~~~~

Each control signal and Gray pointer that crosses between clocks, and
each reset pin, enters its domain through a two-flop synchronizer, a
``ufp_sync`` (registers ``meta`` and ``q``) or a ``ufp_reset_sync``
(``stages[0]`` and ``stages[1]``).
``ufp_sync_resolution.rpt`` gives for each bit the setup slack at the slow
corner from the first flop's clock pin to the second flop's D, with the
grade's functional constraints, propagated clocks and the SS parasitics of
the hand-off. This slack is the time that the first flop has to resolve a
metastable state beyond its own clock-to-output delay. The report has one
line for each synchronizer, with its clock, period, bit count and least
slack, sorted by slack, and a summary line. The kit gives no metastability
constants, so no failure rate is derived from these times.

The pairs are found by their register names in the final netlist. The
report fails when it finds no pair, when a first stage has no single
second stage, or when the path of a pair is unconstrained. The layout with
one second stage of ``u_ring_node.u_sync`` renamed
(``tests/cases/sync_unpaired.tcl``) fails with ``37 pairs for 38 first
stages``, and the functional constraints with that synchronizer's second
stage cut (``tests/cases/sync_unconstrained.sdc``) fail with
``u_ring_node.u_sync.meta[0] to u_ring_node.u_sync.q[0]: unconstrained``.

Each grade's report is written from its own layout and periods. In both
grades all 38 first stages in 13 synchronizers were paired, and every pair
is constrained. Release 1.5's figures are from its layout (build ``ufp``),
read into build ``ho`` by ``make handoff BUILD=build/ho
HANDOFF_DB=build/ufp/8_final.odb HANDOFF_GDS=build/ufp/8_final.gds
HANDOFF_NETLIST=build/ufp/8_final.v FLOW_THREADS=4``.

.. list-table:: Least synchronizer slack at the slow corner
   :header-rows: 1

   * - Clock
     - Synchronizers, bits
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - core_clk
     - 6, 15
     - 736.8 ps at ``u_ring_reset_core_sync``
     - 637.5 ps at ``u_config_sync.u_sync``
     - 742.2 ps at ``u_ingress_core.u_sync_mem_reset``
   * - mem_clk
     - 5, 19
     - 1,003.5 ps at ``u_ingress_mem.u_sync_read``
     - 901.8 ps at ``u_ingress_mem.u_sync_ready``
     - 1,058.0 ps at ``u_ingress_mem.u_sync_read``
   * - ring_clk
     - 2, 4
     - 9,813.4 ps at ``u_ring_node.u_sync``
     - 9,799.9 ps at ``u_ring_node.u_sync``
     - 9,810.1 ps at ``u_ring_node.u_sync``

The periods of each grade are in the table of Clocks. The DDR5-7200
grade's core_clk period is 104.6 ps shorter than the base grade's, and its
least core_clk slack is 99.3 ps lower.

.. list-table:: Reset synchronizers, slack at the slow corner
   :header-rows: 1

   * - Synchronizer
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - ``u_core_reset_sync``
     - 740.0 ps
     - 672.4 ps
     - 769.0 ps
   * - ``u_ring_reset_core_sync``
     - 736.8 ps
     - 673.5 ps
     - 776.6 ps
   * - ``u_mem_reset_sync``
     - 1,087.2 ps
     - 946.0 ps
     - 1,079.9 ps
   * - ``u_ring_reset_sync``
     - 9,837.9 ps
     - 9,837.7 ps
     - 9,834.9 ps

Outline and pins
----------------

The core is 162.43 by 108.27 um inside a 2.16 um margin, which makes the
block 166.75 by 112.59 um (18,775 um\ :sup:`2`) in both grades, as from
release 1.3 on (179.01 by 120.69 um in releases 1.0 to 1.2). Its origin is
the lower left corner of the die. The replay macros lie flush with the
south edge at the corners, the FIFO macros flush with the north edge in two
pairs beside the tops of the inner replay macros, and the header macros in
the north-west corner. The macros stand where they stood in release 1.3.

Both grades take their die, rows, macro places and pins from the footprint
(``floorplan/ufp_footprint.def``), which was written from release 1.5's
final layout. The pins therefore stand at the same places and on the same
layers in both grades and in release 1.5. The pin section of the final
layout of ``v16``, of ``v16_7200`` and of release 1.5 (``ufp``) is the same
byte for byte, supply pins included. Sign-off's frozen check found no
change of port, pin, pin order or outline against the footprint in either
grade. Release 1.5 had placed its pins anew along release 1.3's edges, so a
chip built around release 1.3's abstract must take the pin places from a
later one. The spans below are the footprint's.

.. list-table:: Pins of both grades
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layers
     - Span along the edge
   * - ``phy_*``
     - 259
     - south
     - M5, M7
     - x 35.3 to 127.7 um
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south
     - M5, M7
     - x 82.8 to 84.2 um
   * - ``rd_*``, ``err_*``
     - 276
     - north
     - M5, M7
     - x 47.4 to 127.0 um
   * - ``mem_clk``, ``mem_rst_n``
     - 2
     - north
     - M5
     - x 81.4 to 83.6 um
   * - ``rsp_*``, ``crd_*``, ``ack_*``
     - 81
     - west
     - M4, M6
     - y 88.2 to 102.3 um
   * - ``ring_*``, with ``ring_clk`` and ``ring_rst_n``
     - 104
     - east
     - M4, M6
     - y 90.1 to 102.5 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - east
     - M4, M6
     - y 0.8 to 88.1 um

Spare cells
~~~~~~~~~~~

Twenty clusters of spare cells stand in the rows for metal-only ECOs, each
in one row: three INVx2, three BUFx2, two NAND2x1, two NOR2x1, AOI21x1,
OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, two DFFHQNx1, a TIEHIx1 and a
TIELOx1, all regular threshold. ``doc/spare_map.csv`` gives each cluster's
centre, row orientation and cells by instance name, and is written from
each release's final layout (``make spare-map``). Every row place is within
25 um of a cluster centre. Every data input of a cluster is on its net
``spare_NN_tie``, driven by the cluster's TIELOx1, and the outputs are
open. Each spare flop's clock pin is on the leaf tree of the regional gate
of the flops around it, so it is clocked and timed like them, and it has no
scan pin. An ECO that uses a spare cuts its input from the tie net and
routes its output. The metal above the cells' pins is free to do so,
because the spares stand in ordinary rows.

In release 1.6 all 400 spare cells are unused in both grades. The spare
check of the project's targets found in each build 400 spare cells in 20
clusters, none of them removed, added, resized, swapped, moved or left
unfixed, every data input on its tie net, every output open and every spare
clock pin on a driven clock net.

.. list-table:: Spare cells
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - spare cells unused
     - 400 of 400
     - 400 of 400
     - 400 of 400
   * - largest distance from a row place to a cluster centre, at most 25 um
     - 19.45 um, at (82.053, 97.335) um
     - 19.45 um, at (82.053, 97.335) um
     - 19.45 um, at (82.053, 97.335) um
   * - ``doc/spare_map.csv`` as written from the layout
     - yes
     - yes
     - yes

Release 1.4 (ECO 2) used six of these spares on release 1.3's layout, one
XOR2x1 or XNOR2x1 for each register bit whose reset value changed (run
record of ECO 2). Release 1.5 resets ``WINDOW`` to 42 in the RTL, so
neither release 1.5 nor 1.6 needs them.

Routing
-------

Signals are routed on M2 to M7, with M1 for pin access only, within the
specification's M1 to M7. The core_clk trunk runs on M5 to M7 at double
spacing. M8 carries only the supply mesh and M9 the supply straps and pins.
The abstract blocks M1 to M9 over the whole block, so the chip routes no
wire across it and reaches each pin from outside the edge.

Clocks
------

The three clocks are asynchronous to one another. core_clk is the main
clock, and in the DDR5-7200 grade core_clk and mem_clk are both 9/8 as fast
as in the base grade, at the same ratio. Every bound that these notes and
the interface page count in cycles therefore holds in both grades, and the
table gives each grade's clocks and the times that follow from them.

.. list-table:: Clocks and times of each grade
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
   * - ``core_clk`` in ``func``
     - 941.18 ps (1.0625 GHz)
     - 836.60 ps (1.1953125 GHz)
   * - ``mem_clk`` in ``func``
     - 1250 ps (800 MHz)
     - 1111.11 ps (900 MHz)
   * - ``ring_clk`` in ``func``, and every clock in ``shift``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
   * - upstream link
     - 8 lanes at 32 Gb/s
     - 8 lanes at 36 Gb/s
   * - late verdict, 2 to 28 mem_clk cycles after the read's second beat
       (Late ECC verdicts)
     - 2.5 to 35 ns
     - 2.2 to 31.1 ns
   * - tag reuse distance at the default ``WINDOW``
     - 44.5 ns
     - 39.6 ns
   * - host acknowledgment, within 256 flits at the link rate
       (Acknowledgments)
     - 512 ns
     - 455 ns

Every path between two clocks is a synchronized crossing, bounded inside the
block by a maximum delay of one core_clk period and cut for hold. The chip
needs no relation between the three clocks and no exception of its own.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in both
grades, with 5% on-chip variation on cells and nets and 10% on the SRAMs.

The clock tree inside the block has its own insertion delay, which the
timing models carry as clock tree arcs. Each grade's tree is built in its
own layout and judged against the same absolute limits. The table gives the
figures of each grade's hand-off clock tree report at the slow corner, and
the clock tree page gives its branches and gates.

.. list-table:: Clock trees at the slow corner, hand-off reports
   :header-rows: 1

   * - Figure
     - Limit
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - core_clk insertion, latest register
     - at most 350 ps
     - 346.6 ps
     - 315.1 ps
     - 332.7 ps
   * - core_clk skew
     - at most 80 ps
     - 34.7 ps
     - 19.1 ps
     - 27.1 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 153.2 / 6.1 ps
     - 144.1 / 15.0 ps
     - 162.4 / 9.6 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 114.8 / 2.5 ps
     - 86.2 / 3.4 ps
     - 76.8 / 1.7 ps
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps
     - 131.9 to 154.9 ps
     - 129.2 to 141.4 ps
     - 130.8 to 144.0 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 22.9 ps
     - 12.2 ps
     - 13.2 ps
   * - trunk arrival at the ingress gate, early:late
     -
     - 121.9:144.3 ps
     - 118.6:139.7 ps
     - 120.1:141.4 ps
   * - trunk arrival at the replay gate
     -
     - 126.5:149.3 ps
     - 120.5:141.6 ps
     - 120.9:142.2 ps
   * - trunk arrival at the assembly gate
     -
     - 120.8:143.0 ps
     - 124.5:146.1 ps
     - 124.9:146.5 ps
   * - trunk arrival at the response gate
     -
     - 142.9:166.8 ps
     - 130.2:152.6 ps
     - 132.7:155.3 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,259 of 5,624 (93.5%)
     - 5,259 of 5,624 (93.5%)
     - 5,147 of 5,512 (93.4%)

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers
(``-reference_pin`` on the register nearest that mean in the hand-off SDC).
The chip must deliver each input and take each output within the outside
time below, with the block's inputs driven as by a ``BUFx4_ASAP7_75t_R``
and each output loaded with 5 fF. Minimum delays are 0 on every port. The
shares are the same in both grades, so the times follow each grade's
periods (specification, Speed grades).

.. list-table:: Outside and inside times of each grade
   :header-rows: 1

   * - Interface
     - Clock
     - Outside share
     - DDR5-6400, outside / inside
     - DDR5-7200, outside / inside
   * - ``phy_*``
     - core_clk
     - 45%
     - 424 / 517 ps
     - 376.5 / 460.1 ps
   * - ``rsp_*``, ``crd_*``, ``ack_*``
     - core_clk
     - 40%
     - 376 / 565 ps
     - 334.6 / 502.0 ps
   * - ``rd_*``, ``err_*``
     - mem_clk
     - 50%
     - 625 / 625 ps
     - 555.6 / 555.6 ps
   * - ``ring_*``
     - ring_clk
     - 40%
     - 4 / 6 ns
     - 4 / 6 ns
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 40% (``shift``)
     - 4 / 6 ns
     - 4 / 6 ns

In ``shift`` every port keeps its functional share of the shift clocks.
The reset pins are asynchronous. Inside the block each is bounded to one
core_clk period from the pin to the flops that it clears, and the chip
needs no timing relation between a reset and a clock. ``scan_en`` is a
constant in both modes, so neither mode times it.

Resets
------

Each clock domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-flop synchronizer in its domain,
so the domain leaves reset two of its own clock edges after the pin rises.
The functional flops take the reset synchronously, and every regional clock
gate is held open while core reset is asserted. The clocks must therefore
run while a reset is held.

At power-up the testbench holds all three resets from time zero with the
clocks running, for at least four edges of each clock, and releases them in
the order ``mem_rst_n``, ``core_rst_n``, ``ring_rst_n`` within about 7 ns. Each
domain may also be reset alone, in any order. No ready output is high at an
edge where the logic behind it is in reset.

.. list-table:: A reset of one domain alone, at the ports
   :header-rows: 1

   * - Reset
     - At the ports
     - The chip must
   * - ``mem_rst_n``
     - ``rd_ready`` falls at once and returns once the flits still tracked
       have left. Until then ``err_valid`` is ignored. Flits whose window
       was open are sent marked bad, and a run in progress is completed
       with filler flits marked bad
     - offer reads again when ``rd_ready`` is high, and expect no verdict
       for reads taken before the reset
   * - ``core_rst_n``
     - ``rsp_ready``, ``crd_ready`` and ``phy_valid`` fall at once, and
       ``rd_ready`` at the next mem_clk edge that sees the reset. Queues,
       replay buffer, counters and configuration copies clear, and open
       frames are never closed. A status read returns a register of either
       the whole set of counts from before the reset or the whole cleared
       set (release 1.0 could mix them)
     - retrain the upstream link and treat data of unclosed frames as
       unverified. The configuration is sent to the core again without
       software
   * - ``ring_rst_n``
     - the ring registers return to their reset values and the packet in
       the node is lost. Traffic continues with the configuration that the
       core holds
     - rewrite every configuration register, which sends the whole set to
       the core

The times and the cases where requests meet a reset are in the interface
page, Resets.

Late ECC verdicts
-----------------

The block marks a read bad when the controller's late ECC verdict
(``err_valid`` with ``err_tag``) matches it within its error window, which
lasts ``WINDOW`` core cycles from the read's visibility on the core side.
``WINDOW`` (ring address 0x04) resets to 42 (0x2A) in the ring node's
register and in the core's copy, and the reset value covers a verdict up to
28 mem_clk cycles after the read's second beat in both grades. Reads may
therefore flow before software writes the register. Release 1.3 reset it
to 36, sized for verdicts within 24 cycles, and release 1.4 changed the
value as a metal-only ECO. Software that writes ``WINDOW`` must
write at least 42 to keep that cover.

The controller must keep these rules, which the block does not check. The
table of Clocks gives their times in each grade.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
   * - a verdict arrives after the read's second beat
     - 2 to 28 mem_clk cycles
   * - a tag is not reused within ``WINDOW`` core cycles plus 4 mem_clk
       cycles of the second beat of the read that last carried it
     - 36 mem_clk cycles at the default window, rounded up

A later verdict may be dropped and counted in ``LATE_ERRORS``, and a tag
reused sooner can let one verdict mark both reads. The interface page, Late
errors, gives the bounds at the ports, and the specification, Error window,
derives the default.

Acknowledgments
---------------

The replay buffer keeps the last 256 flits sent, and a flit's slot frees
only when the host acknowledges it. The host must therefore acknowledge a
flit within the link time of 256 flits after the block sent it (table of
Clocks). A later acknowledgment loses no data, but the block holds new flits
back while 256 are unacknowledged, and the link idles. The interface page,
Acknowledgments and replay, gives the rules for acknowledgments and replays.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, with no power domain or
switch. Its supply pins are the M9 straps, 1.6 um wide and 10.8 um apart for
each net, which run the height of the core (15 for each net in both grades).
The chip connects to them from its own grid on M9 or above along their whole
length.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch
     - Use
   * - M1, M2
     - along the rows
     - 0.018 um, row pitch
     - cell rails
   * - M5
     - vertical
     - 0.12 um, 5.4 um
     - straps, and over the SRAMs 0.12 um at 5.4 um (replay) or 0.312 um
       at 1.08 um (FIFO and header) down to their M4 supply pins
   * - M6
     - horizontal
     - 0.288 um, 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um, 10.8 um
     - straps, and over the header macros 0.544 um at 5.4 um, 1.6 um long,
       between M6 and M8
   * - M8
     - horizontal
     - 1.6 um, 5.4 um
     - mesh, each strap over the M6 strap of its net
   * - M9
     - vertical
     - 1.6 um, 10.8 um
     - mesh and supply pins, each strap over an M7 strap of its net


Power and IR drop
-----------------

Static drop is analysed at the typical corner (0.7 V) with the activity of
the testbench's sustained workload on the final netlist, with parasitics
extracted from the routed layout. Sign-off adds the specification's power to
each SRAM instance: 5 mW for each of the four 256x128 macros, 2 mW for each
of the four 64x64 macros and 1 mW for each of the two 64x28 macros, 30 mW in
all. The DDR5-7200 grade takes 9/8 of each (33.75 mW in all), because its
macros are clocked 9/8 as fast. Both nets are fed at every M9 strap over
its whole length. The limit of 2% on each net is the block's own share, and
the chip's grid adds its drop above the pins.

.. list-table:: Power and drop of each grade
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - power, sustained workload, typical corner (sign-off)
     - 79.26 mW, against at most 80 mW
     - 88.26 mW, against at most 90 mW
     - 78.46 mW, against at most 80 mW
   * - of it in the SRAMs, by their Liberty views and the fixed power
     - 58.48 mW (28.48 + 30.00)
     - 65.39 mW (31.64 + 33.75)
     - 58.41 mW (28.41 + 30.00)
   * - static drop, VDD / VSS (sign-off)
     - 1.38% (9.67 mV) / 0.93% (6.49 mV)
     - 1.09% (7.65 mV) / 1.04% (7.25 mV)
     - 1.11% (7.78 mV) / 0.93% (6.49 mV)
   * - standard-cell power, sustained workload / idle, slow corner
       (``make power``)
     - 17.552 / 1.433 mW
     - 19.353 / 1.551 mW
     - 16.900 / 1.386 mW
   * - SRAM power by their Liberty views, sustained workload / idle, slow
       corner (``make power``)
     - 30.207 / 1.289 mW
     - 33.770 / 1.289 mW
     - 30.136 / 1.289 mW
   * - idle power of the whole block, slow corner
     - 2.72 mW, against at most 5.7 mW
     - 2.84 mW, against at most 6.4 mW
     - 2.67 mW, against at most 5.7 mW
   * - idle against full-load standard-cell power
     - 8.2%, against at most 18%
     - 8.0%, against at most 18%
     - 8.2%, against at most 18%
   * - standard-cell leakage, slow / typical corner (``make leakage``)
     - 73.5 / 5.9 uW, against at most 75 uW at the slow corner
     - 76.8 / 6.3 uW, against at most 87 uW at the slow corner
     - 73.6 / 5.9 uW, against at most 75 uW at the slow corner

The base grade's worst drop on VDD is at a clock leaf buffer near (70.9,
78.0) um, where release 1.5's was worst too (near (71.1, 79.7) um). The
DDR5-7200 grade's worst drop on both nets, and the worst on VSS in every
layout, is at the header macro ``u_hdr_lo``.

The idle and full-load figures come from the testbench's ``idle`` run (the
clocks running, no traffic) and its sustained ``workload`` run at the
grade's periods, each repeated on the final netlist over the window that
the run prints on the RTL, with the routed layout's parasitics at the slow
corner (``make power``, ``scripts/check_power_ratio.py``). The SRAMs are
reported apart, by their Liberty views. The SRAMs' clock pins each have a
gate of their own, so at idle the SRAMs take only their leakage.

Scan
----

The block holds 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, each in
one clock domain, so no chain crosses between clocks and no lockup latch is
needed. Both grades have 6,562 flops on the chains: chains 0 to 12 on
core_clk (429 flops each, 430 in chain 12), 13 and 14 on mem_clk (375
each) and 15 on ring_clk (234). Release 1.5 (build ``ufp``) had 6,450, with
420 or 421 on each core_clk chain. The 112 added are the registers of the
response queue's two refill entries. The reset synchronizers and the three
ready registers with an asynchronous clear, 11 flops, are on no chain, and
the 40 spare flops are plain flops on no chain. The shift simulation of each
grade's final netlist passed through all 16 chains. The SRAM gates,
like the regional gates, pass their clocks in shift, so every SRAM is
clocked on each shift edge.

In ``shift`` ``scan_en`` is high, every clock gate passes its clock through
its test enable, and each clock has a period of at least 10 ns. Each chain
shifts on its own clock, and the three clocks may be pulsed apart. No
capture mode is constrained and ``scan_en`` is a constant in both modes, so
its change between shift and functional operation is not timed and should
be made with the clocks stopped. In functional operation ``scan_en`` is low.

Timing at sign-off
------------------

Sign-off times both modes at the slow, typical and fast corners on its own
extraction of the routed layout, with the grade's constraints and
propagated clocks. Every path keeps at least 25 ps of setup slack at SS for
a metal-only ECO (specification, ECO reserve), and both grades keep it.

.. list-table:: Worst slack at sign-off
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - setup, ``func``, SS / TT / FF
     - 32.4 / 182.3 / 254.5 ps
     - 31.0 / 159.0 / 225.2 ps
     - 35.1 / 182.3 / 254.6 ps
   * - worst setup path, ``func``, SS
     - transmit CRC register to the port output register
       (``u_transmit.t_crc[145]`` to ``u_transmit.o_data[241]``)
     - transmit CRC register to the twin data register
       (``u_transmit.t_crc[231]`` to ``u_transmit.twin_data[241]``)
     - the input ``phy_ready`` to the transmit skid register
   * - ECO reserve, setup at SS above 25 ps
     - 7.4 ps
     - 6.0 ps
     - 10.1 ps
   * - setup, ``shift``, SS / TT / FF
     - 4,558 / 4,698 / 4,773 ps
     - 4,633 / 4,748 / 4,805 ps
     - 4,561 / 4,703 / 4,778 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - 39.0 / 27.1 / 14.0 ps
     - 34.5 / 24.0 / 12.8 ps
     - 45.4 / 28.9 / 13.2 ps
   * - worst hold paths
     - scan paths at SS and TT, and at FF an ingress input register into
       a FIFO macro's write data
     - scan paths at every corner
     - scan paths at every corner
   * - core_clk arrival at the registers, SS
     - 285.2 to 319.4 ps, mean 301.0 ps
     - 271.3 to 290.1 ps, mean 282.4 ps
     - 279.1 to 305.9 ps, mean 296.6 ps
   * - core_clk registers on port paths, largest distance from that mean at
       SS
     - 620 within 18.3 ps
     - 621 within 9.0 ps
     - 619 within 13.5 ps

The arrivals are those of sign-off's propagated clocks at every core_clk
register, spare flops included.

What was not checked
--------------------

* The views were read back by the tools but not used in a chip: no chip
  floorplan placed either grade's abstract, and no chip-level timing
  compared the models with flat timing of the netlist.
* The timing models cover ``func`` only. They leave out the exceptions with
  ``-to`` (the crossing bounds between clocks), which the tool warns makes a
  model tighter than the block. No model of ``shift`` or of the typical
  corner is written.
* The SRAM views are typical only and the kit gives them no layout, so the
  SRAM timing is an estimate and the GDS holds them as empty cells. The
  base grade's worst hold path at FF ends at a FIFO macro and rests on that
  estimate.
* The SPEF files carry one extraction, with no spread between the slow and
  fast corners.
* The drop figure assumes a feed along every M9 strap. Current density is not
  judged, since the kit gives no limits.
