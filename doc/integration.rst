Portalegre-UFP integration notes
================================

``ufp`` is delivered as one hardened block: a flat ASAP7 layout with ten
SRAM macros, three asynchronous clocks and two modes, functional (``func``)
and scan shift (``shift``). Behaviour at the ports is defined in the
interface page, and the plan behind the figures is in the specification.

The block is built from one RTL for two speed grades, the DDR5-6400 base
part and DDR5-7200, whose core_clk and mem_clk are 9/8 as fast (Clocks).
The views and every layout figure below are of the DDR5-6400 grade. The
DDR5-7200 grade has no layout before release 1.6.

Release 1.5 lays the DDR5-6400 grade out anew from RTL that carries ECO
2's change to the reset value of ``WINDOW``, with release 1.3's flow,
floorplan, spare clusters, recovery stage and ECO reserve. Figures that name
build ``ufp`` are release 1.5's, read from build ``ufp`` of commit
``149a7b6`` after ``make signoff FLOW_THREADS=4`` (run record
``release-1.5.rst``). Release 1.3's figures (run record ``release-1.3.rst``)
are given beside them where the comparison is of use. Release 1.4 was a
metal-only ECO on release 1.3's layout (run record ``release-1.4.rst``) that
changed the wires of 20 signal nets and no cell, clock net, pin or supply.
Figures that name build ``e`` were read from that build of commit
``4cb6544``, whose outline and pins were those of releases 1.0 to 1.2.

Views
-----

``make handoff`` writes the views to ``$(BUILD)/handoff/`` and reads each one
back before it passes. They are views of the DDR5-6400 grade's final stage
(``8_final``): its database, GDS and netlist. The outline and the pin
edges are release 1.3's, but the pins stand at new places along those edges
(Outline and pins), and the port budget shares are those of the earlier
releases. The DDR5-7200 grade gets views with its layout. Its functional
constraints (``constraints/ufp_7200_func.sdc``) differ from the base
grade's only in the periods of core_clk and mem_clk. The functional SDC
view and both reports are written from the functional constraints of the
grade that make builds (``DESIGN``).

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
constraint matches nothing``. On build ``e`` each mode's hand-off SDC gave
the same worst setup and hold slack at both corners as the constraints that
it was written from.

On build ``ufp`` every view was read back. The netlist holds 36,555
instances and 757 ports. The abstract is 166.75 by 112.59 um with the same
757 signal pins, and both timing models have arcs into 756 of them, all but
``scan_en``. Every loaded net is annotated in each SPEF file, and the GDS
has the top cell ``ufp``, 166.752 by 112.590 um.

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

The figures below are of release 1.5's layout (build ``ufp``), read into
build ``ho`` by ``make handoff BUILD=build/ho
HANDOFF_DB=build/ufp/8_final.odb HANDOFF_GDS=build/ufp/8_final.gds
HANDOFF_NETLIST=build/ufp/8_final.v FLOW_THREADS=4``. All 38 first stages
in 13 synchronizers were paired, and every pair is constrained. Each
grade's hand-off has its own report, written from that grade's layout and
periods.

.. list-table:: Synchronizers of release 1.5's layout, slow corner
   :header-rows: 1

   * - Clock
     - Period
     - Synchronizers
     - Bits
     - Least slack
     - At
   * - core_clk
     - 941.18 ps
     - 6
     - 15
     - 742.2 ps
     - ``u_ingress_core.u_sync_mem_reset``
   * - mem_clk
     - 1250 ps
     - 5
     - 19
     - 1,058.0 ps
     - ``u_ingress_mem.u_sync_read``
   * - ring_clk
     - 10 ns
     - 2
     - 4
     - 9,810.1 ps
     - ``u_ring_node.u_sync``

Of the reset synchronizers, ``u_core_reset_sync`` has 769.0 ps of slack,
``u_ring_reset_core_sync`` 776.6 ps, ``u_mem_reset_sync`` 1,079.9 ps and
``u_ring_reset_sync`` 9,834.9 ps.

Outline and pins
----------------

The core is 162.43 by 108.27 um inside a 2.16 um margin, which makes the
block 166.75 by 112.59 um (18,775 um\ :sup:`2`, from release 1.3 on; 179.01
by 120.69 um in releases 1.0 to 1.2). Its origin is the lower left corner of
the die. The replay macros lie flush with the south edge at the corners,
the FIFO macros flush with the north edge in two pairs beside the tops of
the inner replay macros, and the header macros in the north-west corner.
The macros stand where they stood in release 1.3.

Each group of pins keeps its edge from the earlier releases, but release
1.5's pins are placed anew, and most of them stand elsewhere than in
release 1.3. A chip must therefore take the pin places from release 1.5's
own abstract. The spans below are those of build ``ufp``'s final layout,
with release 1.3's (build ``r13c``, equal in its pins to its release run)
beside them.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layers
     - Span along the edge
     - Release 1.3
   * - ``phy_*``
     - 259
     - south
     - M5, M7
     - x 35.3 to 127.7 um
     - x 34.4 to 129.9 um
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south
     - M5, M7
     - x 82.8 to 84.2 um
     - M5, x 84.2 to 85.4 um
   * - ``rd_*``, ``err_*``
     - 276
     - north
     - M5, M7
     - x 47.4 to 127.0 um
     - x 49.3 to 127.0 um
   * - ``mem_clk``, ``mem_rst_n``
     - 2
     - north
     - M5
     - x 81.4 to 83.6 um
     - M5, M7, x 81.6 to 85.4 um
   * - ``rsp_*``, ``crd_*``, ``ack_*``
     - 81
     - west
     - M4, M6
     - y 88.2 to 102.3 um
     - y 88.2 to 102.3 um
   * - ``ring_*``, with ``ring_clk`` and ``ring_rst_n``
     - 104
     - east
     - M4, M6
     - y 90.1 to 102.5 um
     - y 89.2 to 102.3 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - east
     - M4, M6
     - y 0.8 to 88.1 um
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
routes its output; the metal above the cells' pins is free to do so,
because the spares stand in ordinary rows.

In release 1.5 all 400 spare cells are unused. The spare check on build
``ufp`` found 400 spare cells in 20 clusters, none of them removed, added,
resized, swapped, moved or left unfixed, every data input on its tie net,
every output open and every spare clock pin on a driven clock net. The
largest distance from a row place to a cluster centre is 19.45 um, against
at most 25 um, as in release 1.3, and ``doc/spare_map.csv`` is the map
written for this layout.

Release 1.4 (ECO 2) had used six of them on release 1.3's layout, one
XOR2x1 or XNOR2x1 for each register bit whose reset value changed, listed
by pin and net in ``eco/eco2_spares.csv`` of commit ``c8d5120``:

.. list-table:: Spare cells used by release 1.4
   :header-rows: 1

   * - Spare cell
     - Register
     - Inputs
     - Distance to the register
   * - ``spare_17_14`` (XOR2x1)
     - ``u_config_sync.cfg_window[1]``
     - old next state, ``local_reset``
     - 19.7 um
   * - ``spare_11_14`` (XOR2x1)
     - ``u_config_sync.cfg_window[2]``
     - old next state, ``local_reset``
     - 23.3 um
   * - ``spare_11_15`` (XNOR2x1)
     - ``u_config_sync.cfg_window[3]``
     - old next state, ``local_reset`` inverted
     - 23.1 um
   * - ``spare_17_15`` (XNOR2x1)
     - ``u_ring_node.window[1]``
     - old next state, ring reset synchronizer output (active low)
     - 20.3 um
   * - ``spare_18_14`` (XOR2x1)
     - ``u_ring_node.window[2]``
     - old next state, ring reset (active high, an inverter of the buffer)
     - 9.3 um
   * - ``spare_18_15`` (XNOR2x1)
     - ``u_ring_node.window[3]``
     - old next state, ring reset buffer (active low)
     - 15.1 um

In release 1.4 the other 394 spare cells stayed tied, open and in place,
and clusters ``spare_11``, ``spare_17`` and ``spare_18`` had no XOR2 or
XNOR2 left. Release 1.5 resets ``WINDOW`` to 42 in the RTL, so it needs
none of these spares.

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
   * - outside time of ``phy_*`` (Port budgets)
     - 424 ps
     - 376.5 ps
   * - outside time of ``rsp_*``, ``crd_*``, ``ack_*``
     - 376 ps
     - 334.6 ps
   * - outside time of ``rd_*``, ``err_*``
     - 625 ps
     - 555.6 ps
   * - outside time of ``ring_*``, and of ``scan_in`` and ``scan_out`` in
       ``shift``
     - 4 ns
     - 4 ns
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
timing models carry as clock tree arcs. The measured tree, trunk arrivals,
gates and skew are in the clock tree page.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers
(``-reference_pin`` on the register nearest that mean in the hand-off SDC).
The chip must deliver each input and take each output within the outside
share below, with the block's inputs driven as by a ``BUFx4_ASAP7_75t_R``
and each output loaded with 5 fF. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside share
   * - ``phy_*``
     - core_clk
     - 45%
   * - ``rsp_*``, ``crd_*``, ``ack_*``
     - core_clk
     - 40%
   * - ``rd_*``, ``err_*``
     - mem_clk
     - 50%
   * - ``ring_*``
     - ring_clk
     - 40%
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 40% (``shift``)

The outside times of each grade are in the table of Clocks.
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
each net, which run the height of the core (15 for each net in build ``ufp``).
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
all. The DDR5-7200 grade's limits take 9/8 of each (33.75 mW in all),
because its macros are clocked 9/8 as fast, and its drop is analysed with
its layout. Both nets are fed at every M9 strap over its whole length. The
limit of 2% on each net is the block's own share: the chip's grid adds its
drop above the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power, sustained workload, typical corner (build ``ufp``, sign-off)
     - 78.5 mW, of which 58.4 mW in the SRAMs (28.4 mW by their Liberty
       views and the fixed 30.0 mW); 78.7 mW in release 1.3
   * - static drop, VDD / VSS (build ``ufp``, sign-off)
     - 1.11% (7.78 mV) / 0.93% (6.49 mV); release 1.3 1.02% / 0.93%
   * - standard-cell power, sustained workload / idle, slow corner (build
       ``ufp``, ``make power``)
     - 16.900 mW / 1.386 mW (SRAMs apart: 30.136 / 1.289 mW); release 1.3
       17.087 / 1.391 mW
   * - idle power of the whole block, slow corner (build ``ufp``)
     - 2.67 mW, against at most 5.7 mW (2.68 mW in release 1.3)
   * - idle against full-load standard-cell power (build ``ufp``)
     - 8.2%, against at most 18% (8.1% in release 1.3)
   * - standard-cell leakage, slow / typical corner (build ``ufp``, ``make
       leakage``)
     - 73.6 / 5.9 uW, against at most 75 uW at the slow corner (72.8 / 5.8
       uW in release 1.3)

The idle and full-load figures come from the testbench's ``idle`` run (the
clocks running, no traffic) and its sustained ``workload`` run, each
repeated on the final netlist over the window that the run prints on the
RTL, with the routed layout's parasitics at the slow corner (``make power``,
``scripts/check_power_ratio.py``). The SRAMs are reported apart, by their
Liberty views. The SRAMs' clock pins each have a gate of their own, so at
idle the SRAMs take only their leakage.

Scan
----

The block holds 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, each in
one clock domain, so no chain crosses between clocks and no lockup latch is
needed. Build ``ufp`` has 6,450 flops on the chains: chains 0 to 12 on
core_clk (420 or 421 flops each), 13 and 14 on mem_clk (375 each) and 15 on
ring_clk (234). The reset synchronizers and the three ready registers with
an asynchronous clear, 11 flops, are on no chain, and the 40 spare flops
are plain flops on no chain. Build ``e`` had 6,449 flops on the chains. The
one added since is the unit's registered core reset, folded in from ECO 1,
a core_clk flop on a chain, while the core_clk synchronizer of the ring
reset has an asynchronous clear and is on no chain. The shift simulation of
build ``ufp``'s final netlist passed through all 16 chains. The SRAM gates,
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

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / FF (build ``ufp``)
     - 35.1 / 254.6 ps, from the input ``phy_ready`` to the transmit skid
       register (release 1.3: 36.1 / 264.0 ps, from the transmit CRC
       register to the twin data register); at least 25 ps at SS is kept
       for a metal-only ECO
   * - setup slack, ``shift``, SS / FF (build ``ufp``)
     - 4,561 / 4,778 ps (release 1.3: 4,617 / 4,800 ps)
   * - hold slack, ``func`` and ``shift``, SS / FF (build ``ufp``)
     - 45.4 / 13.2 ps, on scan paths (release 1.3: 46.6 / 13.3 ps)
   * - core_clk arrival at the registers, SS (build ``ufp``, sign-off's
       propagated clocks)
     - 279.1 to 305.9 ps, mean 296.6 ps, and the 619 registers on port
       paths within 13.5 ps of that mean (release 1.3: 281.2 to 301.3 ps,
       mean 291.9 ps)

What was not checked
--------------------

* The DDR5-7200 grade is checked in release 1.5 only by sign-off's lock,
  design and bench checks and by the early checks of its constraints on its
  synthesized netlist. It has no layout, views or timing figures before
  release 1.6.
* The views were read back by the tools but not used in a chip: no chip
  floorplan placed the abstract, and no chip-level timing compared the
  models with flat timing of the netlist.
* The timing models cover ``func`` only. They leave out the exceptions with
  ``-to`` (the crossing bounds between clocks), which the tool warns makes a
  model tighter than the block. No model of ``shift`` or of the typical
  corner is written.
* The SRAM views are typical only and the kit gives them no layout, so the
  SRAM timing is an estimate and the GDS holds them as empty cells.
* The SPEF files carry one extraction, with no spread between the slow and
  fast corners.
* The drop figure assumes a feed along every M9 strap. Current density is not
  judged, since the kit gives no limits.
