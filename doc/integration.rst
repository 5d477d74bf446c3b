Portalegre-UFP integration notes
================================

``ufp`` is delivered as one hardened block: a flat ASAP7 layout with SRAM
macros, three asynchronous clocks and two modes, functional (``func``) and
scan shift (``shift``). Behaviour at the ports is defined in the interface
page, and the plan behind the figures is in the specification.

From release 1.7 the block comes in three configurations. The DDR5-6400
base part (``ufp``) and DDR5-7200 (``ufp_7200``) are built from one RTL, and
in DDR5-7200 core_clk and mem_clk are 9/8 as fast (Clocks). The derivative
(``ufp_r2``) runs at the base grade's clocks and holds its replay buffer in
two ``fakeram7_256x256`` macros in place of four ``fakeram_256x128``, so it
has eight SRAM macros where the grades have ten. Its RTL differs from the
grades' only in the replay memory wrapper (microarchitecture page, Replay
memory of the derivative), and no rule of the interface page changes.

All three are laid out on one footprint (``floorplan/ufp_footprint.def``),
written from release 1.5's final layout. Each configuration takes its die,
core and pins from it, and its sign-off proves its ports, pins, pin order
and outline against it. The grades also take the footprint's rows and
macro places. The derivative cuts its own rows around its own macro plan,
because its replay macros have another shape. A chip therefore reserves one
place for the block and can take any of the three abstracts there, and one
chip floorplan serves a part of either speed grade or one with the
derivative's memory. The configurations differ in their cells and wires,
and so in their netlists, GDS, parasitics, timing models and power. The
grades also differ in their periods, and the derivative in its macros and
macro plan.

Release 1.7 leaves the grades' RTL as in release 1.6 and changes the clock
tree of all three. Every SRAM clock gate below a regional gate now hangs
higher in its branch, within the SRAM lines of the insertion budget
(specification, Clock plan), and an SRAM clock pin counts in its domain's
insertion delay at its late arrival. The flow's ECO step now repairs setup
to 30 ps. All three configurations were laid out by one run of the flow,
and each passed sign-off with its own configuration. In the first run the
derivative failed only its record check, which had no recorded figures for
it yet. Its figures were then recorded, and the release run rebuilt the
three layouts equal and passed sign-off at the release bars (run record of
release 1.7).

Release 1.8 repairs six faults of the RTL at its ports in all three
configurations (design review, rows F7-1 to F7-6) and lays each out again
with a revised clock tree step (run record of the RTL repairs). The
interface page gives the repaired behaviour.

The tables of worst slack at sign-off and of power and drop are release
1.8's, from builds ``ufp``, ``ufp_7200`` and ``ufp_r2`` of the first run of
``567d340``, whose layouts the release run of ``c0d492c`` rebuilt equal
(run record of release 1.8). The other figures that name those builds are
release 1.7's, from its release run of ``5f3a759`` (run record of release
1.7); release 1.8's clock trees, insertion delays and synchronizer slacks
are in the README (Targets and results) and in the clock tree page.
Release 1.6's figures, from builds ``v16`` (DDR5-6400) and ``v16_7200``
(DDR5-7200) of commit ``3353ae0``, are given where the comparison is of
use.

Views
-----

``make handoff`` writes the views of the configuration that make builds
(``DESIGN``) to ``$(BUILD)/handoff/`` and reads each one back before it
passes. They are views of that configuration's final stage (``8_final``):
its database, GDS and netlist. The functional SDC view and both reports
are written from its functional constraints. The DDR5-7200 grade's
constraints (``constraints/ufp_7200_func.sdc``) differ from the base
grade's only in the periods of core_clk and mem_clk, and the derivative
uses the base grade's. Every configuration's views have the same file
names, so each set is kept in a folder of its own.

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

Every view of the three configurations was read back, and every loaded net
is annotated in each of their SPEF files.

.. list-table:: Views read back
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - netlist instances
     - 37,636
     - 37,953
     - 37,164
   * - SRAM macros in the netlist
     - 10
     - 10
     - 8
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

The abstracts of the three configurations are equal byte for byte, so the
block's size, pins and blockages in a chip are the same whichever is
placed. The other views differ. The derivative's netlist instantiates
``u_replay.u_ram.u_rpl0`` and ``u_rpl1`` as ``fakeram7_256x256`` where the
grades have ``u_rpl0`` to ``u_rpl3`` as ``fakeram_256x128``, and its GDS
holds the 256x256 macros as empty cells. A chip that reads the derivative's
netlist flat (for gate-level simulation or flat timing) must therefore load
the kit's ``fakeram7_256x256`` views in place of ``fakeram_256x128``. Its
timing models, parasitics and resolved constraints are those of its own
layout.

Synchronizers
~~~~~~~~~~~~~

Each control signal and Gray pointer that crosses between clocks, and
each reset pin, enters its domain through a two-flop synchronizer, a
``ufp_sync`` (registers ``meta`` and ``q``) or a ``ufp_reset_sync``
(``stages[0]`` and ``stages[1]``).
``ufp_sync_resolution.rpt`` gives for each bit the setup slack at the slow
corner from the first flop's clock pin to the second flop's D, with the
configuration's functional constraints, propagated clocks and the SS
parasitics of the hand-off. This slack is the time that the first flop has
to resolve a metastable state beyond its own clock-to-output delay. The
report has one line for each synchronizer, with its clock, period, bit
count and least slack, sorted by slack, and a summary line. The kit gives
no metastability constants, so no failure rate is derived from these times.

The pairs are found by their register names in the final netlist. The
report fails when it finds no pair, when a first stage has no single
second stage, or when the path of a pair is unconstrained. The layout with
one second stage of ``u_ring_node.u_sync`` renamed
(``tests/cases/sync_unpaired.tcl``) fails with ``37 pairs for 38 first
stages``, and the functional constraints with that synchronizer's second
stage cut (``tests/cases/sync_unconstrained.sdc``) fail with
``u_ring_node.u_sync.meta[0] to u_ring_node.u_sync.q[0]: unconstrained``.

Each configuration's report is written from its own layout and periods. In
all three, all 38 first stages in 13 synchronizers were paired, and every
pair is constrained.

.. list-table:: Least synchronizer slack at the slow corner
   :header-rows: 1

   * - Clock
     - Synchronizers, bits
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - core_clk
     - 6, 15
     - 736.4 ps at ``u_ring_reset_core_sync``
     - 636.8 ps at ``u_config_sync.u_sync``
     - 742.8 ps at ``u_ring_reset_core_sync``
   * - mem_clk
     - 5, 19
     - 1,001.6 ps at ``u_ingress_mem.u_sync_read``
     - 902.7 ps at ``u_ingress_mem.u_sync_ready``
     - 1,042.9 ps at ``u_ingress_mem.u_sync_ready``
   * - ring_clk
     - 2, 4
     - 9,813.2 ps at ``u_ring_node.u_sync``
     - 9,800.1 ps at ``u_ring_node.u_sync``
     - 9,816.4 ps at ``u_ring_node.u_sync``

The periods of each configuration are in the table of Clocks. The DDR5-7200
grade's core_clk period is 104.6 ps shorter than the base grade's, and its
least core_clk slack is 99.6 ps lower.

.. list-table:: Reset synchronizers, slack at the slow corner
   :header-rows: 1

   * - Synchronizer
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - ``u_core_reset_sync``
     - 746.2 ps
     - 672.7 ps
     - 753.0 ps
   * - ``u_ring_reset_core_sync``
     - 736.4 ps
     - 673.4 ps
     - 742.8 ps
   * - ``u_mem_reset_sync``
     - 1,087.3 ps
     - 946.3 ps
     - 1,087.2 ps
   * - ``u_ring_reset_sync``
     - 9,837.9 ps
     - 9,837.7 ps
     - 9,836.8 ps

Outline and pins
----------------

The core is 162.43 by 108.27 um inside a 2.16 um margin, which makes the
block 166.75 by 112.59 um (18,775 um\ :sup:`2`) in every configuration, as
from release 1.3 on (179.01 by 120.69 um in releases 1.0 to 1.2). Its
origin is the lower left corner of the die.

In both grades the replay macros lie flush with the south edge at the
corners, the FIFO macros flush with the north edge in two pairs beside the
tops of the inner replay macros, and the header macros in the north-west
corner. The macros stand where they stood in release 1.3.

The derivative's 256x256 replay macros (33.25 by 84 um, each with its pins
on one 84 um edge) fit the core's height only flush with its north or
south edge, and the frozen PHY and read-data pins leave room for them only
in the north-west, north-east and south-east corners (specification,
Floorplan of the derivative). Its plan (``diagonal_column``) puts them in
opposite corners, each with its pin edge facing an open bay 37.6 um wide,
and moves the FIFO macros into a column on the core's centre line (run
record of the derivative's floorplan trials). Places are die coordinates,
like the pin spans.

.. list-table:: Macros of the derivative
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - ``u_rpl0`` (bits 127:0)
     - north-west corner, x 2.16 to 35.41 um, y 26.40 to 110.40 um
     - MY, pins facing east
   * - ``u_rpl1`` (bits 255:128)
     - south-east corner, x 131.33 to 164.58 um, y 2.16 to 86.16 um
     - R0, pins facing west
   * - ``u_fifo0``, ``u_fifo1``
     - back to back on the centre line, flush with the north edge, x 73.01
       and 85.37 um, y 82.42 to 110.42 um
     - R0 and MY
   * - ``u_fifo2``, ``u_fifo3``
     - back to back below them, x 73.01 and 85.37 um, y 50.40 to 78.40 um
     - R0 and MY
   * - ``u_hdr_lo``, ``u_hdr_hi``
     - side by side under ``u_rpl0``, x 2.16 and 20.79 um, y 16.18 to
       22.18 um
     - MY

``u_rpl0`` stands between the 81 west pins and the core, so the nets of
those pins cross it above M4 inside the block. The pins themselves do not
move.

All three configurations take their die and pins from the footprint. The
pins therefore stand at the same places and on the same layers in every
configuration, and the pin section of the final layout of ``ufp``,
``ufp_7200`` and ``ufp_r2`` is the same byte for byte, supply pins
included. Sign-off's frozen check found no change of port, pin, pin order
or outline against the footprint in any of them. Release 1.5 had placed
its pins anew along release 1.3's edges, so a chip built around release
1.3's abstract must take the pin places from a later one. The spans below
are the footprint's.

.. list-table:: Pins of every configuration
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

Clusters of spare cells stand in the rows for metal-only ECOs, each in one
row: three INVx2, three BUFx2, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1,
AOI22x1, OAI22x1, XOR2x1, XNOR2x1, two DFFHQNx1, a TIEHIx1 and a TIELOx1,
all regular threshold. Both grades hold 20 clusters and share the map
``doc/spare_map.csv``. The derivative's rows are cut around other macros,
so its floorplan derives 24 clusters (480 cells), mapped in
``doc/spare_map_r2.csv``. A map gives each cluster's centre, row
orientation and cells by instance name, and is written from each release's
final layout (``make spare-map``). Every row place is within 25 um of a
cluster centre. Every data input of a cluster is on its net
``spare_NN_tie``, driven by the cluster's TIELOx1, and the outputs are
open. Each spare flop's clock pin is on the leaf tree of the regional gate
of the flops around it, so it is clocked and timed like them, and it has no
scan pin. An ECO that uses a spare cuts its input from the tie net and
routes its output. The metal above the cells' pins is free to do so,
because the spares stand in ordinary rows.

In release 1.7 every spare cell is unused in all three configurations. The
spare check of the project's targets found none of them removed, added,
resized, swapped, moved or left unfixed, every data input on its tie net,
every output open and every spare clock pin on a driven clock net.

.. list-table:: Spare cells
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - clusters
     - 20
     - 20
     - 24
   * - spare cells unused
     - 400 of 400
     - 400 of 400
     - 480 of 480
   * - largest distance from a row place to a cluster centre, at most 25 um
     - 19.45 um, at (82.053, 97.335) um
     - 19.45 um, at (82.053, 97.335) um
     - 16.79 um, at (121.959, 84.645) um
   * - map as written from the layout
     - ``doc/spare_map.csv``, yes
     - ``doc/spare_map.csv``, yes
     - ``doc/spare_map_r2.csv``, yes

Release 1.4 (ECO 2) used six of these spares on release 1.3's layout, one
XOR2x1 or XNOR2x1 for each register bit whose reset value changed (run
record of ECO 2). Release 1.5 resets ``WINDOW`` to 42 in the RTL, so no
later release needs them.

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
as in the base grade, at the same ratio. The derivative runs at the base
grade's clocks. Every bound that these notes and the interface page count
in cycles therefore holds in every configuration, and the table gives each
one's clocks and the times that follow from them.

.. list-table:: Clocks and times of each configuration
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - ``core_clk`` in ``func``
     - 941.18 ps (1.0625 GHz)
     - 836.60 ps (1.1953125 GHz)
     - 941.18 ps (1.0625 GHz)
   * - ``mem_clk`` in ``func``
     - 1250 ps (800 MHz)
     - 1111.11 ps (900 MHz)
     - 1250 ps (800 MHz)
   * - ``ring_clk`` in ``func``, and every clock in ``shift``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
   * - upstream link
     - 8 lanes at 32 Gb/s
     - 8 lanes at 36 Gb/s
     - 8 lanes at 32 Gb/s
   * - late verdict, 2 to 28 mem_clk cycles after the read's second beat
       (Late ECC verdicts)
     - 2.5 to 35 ns
     - 2.2 to 31.1 ns
     - 2.5 to 35 ns
   * - tag reuse distance at the default ``WINDOW``
     - 44.5 ns
     - 39.6 ns
     - 44.5 ns
   * - host acknowledgment, within 256 flits at the link rate
       (Acknowledgments)
     - 512 ns
     - 455 ns
     - 512 ns

Every path between two clocks is a synchronized crossing, bounded inside the
block by a maximum delay of one core_clk period and cut for hold. The chip
needs no relation between the three clocks and no exception of its own.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in
every configuration, with 5% on-chip variation on cells and nets and 10% on
the SRAMs, the 256x256 macros included.

The clock tree inside the block has its own insertion delay, which the
timing models carry as clock tree arcs. Each configuration's tree is built
in its own layout and judged against the same absolute limits. The table
gives the figures of each hand-off clock tree report at the slow corner,
and the clock tree page gives the branches and gates.

From release 1.7 a domain's insertion delay is its latest late arrival at a
register or at an SRAM clock pin. Release 1.6's reports counted registers
only. Counted the new way, its base grade reads 357.5 ps at the header
macro ``u_hdr_lo``, over the limit, and its DDR5-7200 grade 337.6 ps at
``u_rpl3`` (release 1.6's hand-off reports, 346.6 and 315.1 ps at their
latest registers). Release 1.7 hangs every SRAM gate higher in its branch,
so that the gate's input arrives at most 285 ps late and its pin at most
345 ps late (the SRAM lines of the insertion budget).

.. list-table:: Clock trees at the slow corner, hand-off reports
   :header-rows: 1

   * - Figure
     - Limit
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - core_clk insertion, registers and SRAM pins
     - at most 350 ps
     - 341.4 ps at ``u_rpl0``
     - 337.3 ps at ``u_rpl3``
     - 343.0 ps at a response register
   * - core_clk latest register / latest SRAM pin
     -
     - 333.3 / 341.4 ps
     - 317.0 / 337.3 ps
     - 343.0 / 330.7 ps
   * - core_clk SRAM gate input, latest late arrival
     - budget 285 ps
     - 284.7 ps at ``u_gate_rpl0``
     - 281.8 ps at ``u_gate_rpl3``
     - 270.2 ps at ``u_gate_lo``
   * - SRAM gate delay into its pin, core_clk and mem_clk
     - budget 60 ps
     - 47.8 to 55.4 ps
     - 47.9 to 54.0 ps
     - 49.1 to 57.8 ps
   * - SRAM clock pins
     -
     - 14
     - 14
     - 12
   * - core_clk skew
     - at most 80 ps
     - 22.0 ps
     - 23.3 ps
     - 24.5 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 149.9 / 3.6 ps
     - 151.9 / 11.8 ps
     - 163.1 / 5.3 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 115.4 / 2.5 ps
     - 86.2 / 3.2 ps
     - 105.5 / 3.4 ps
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps
     - 138.7 to 140.8 ps
     - 129.4 to 136.7 ps
     - 131.3 to 142.8 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 2.1 ps
     - 7.3 ps
     - 11.6 ps
   * - trunk arrival at the ingress gate, early:late
     -
     - 129.2:150.7 ps
     - 123.4:146.3 ps
     - 124.5:145.4 ps
   * - trunk arrival at the replay gate
     -
     - 130.3:151.2 ps
     - 125.2:148.2 ps
     - 131.4:154.3 ps
   * - trunk arrival at the assembly gate
     -
     - 128.0:149.6 ps
     - 121.9:143.4 ps
     - 121.7:142.4 ps
   * - trunk arrival at the response gate
     -
     - 128.5:148.9 ps
     - 119.1:139.8 ps
     - 121.3:141.2 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,259 of 5,624 (93.5%)
     - 5,259 of 5,624 (93.5%)
     - 5,523 of 5,888 (93.8%)

Every configuration keeps every limit of the tree and the SRAM lines. In
both grades the latest core_clk sink is now a replay macro's clock pin, and
the base grade's ``u_rpl0`` gate takes its clock at 284.7 ps, 0.3 ps inside
the 285 ps of its line. Against release 1.6 the base grade's insertion with
SRAM pins falls from 357.5 to 341.4 ps, its skew from 34.7 to 22.0 ps and
its trunk spread from 22.9 to 2.1 ps. The DDR5-7200 grade's latest pin
moves from 337.6 to 337.3 ps. In the derivative every SRAM pin arrives by
330.7 ps (``u_hdr_lo``), and its insertion is set by a register of the
response branch at 343.0 ps, 7.0 ps inside the limit. Its mem_clk
insertion, 163.1 ps, is the highest of the three.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers
(``-reference_pin`` on the register nearest that mean in the hand-off SDC).
The chip must deliver each input and take each output within the outside
time below, with the block's inputs driven as by a ``BUFx4_ASAP7_75t_R``
and each output loaded with 5 fF. Minimum delays are 0 on every port. The
shares are the same in every configuration, so the times follow each
one's periods (specification, Speed grades). The derivative has the base
grade's periods and times.

.. list-table:: Outside and inside times of each configuration
   :header-rows: 1

   * - Interface
     - Clock
     - Outside share
     - DDR5-6400 and derivative, outside / inside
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
       have left. Until two mem_clk cycles before then ``err_valid`` is
       ignored, and a verdict in those two cycles is counted in
       ``LATE_ERRORS``. Flits whose window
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
     - the ring registers return to their reset values and packets taken
       in reset are lost. Traffic continues with the configuration that the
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
28 mem_clk cycles after the read's second beat in every configuration.
Reads may therefore flow before software writes the register. Release 1.3
reset it to 36, sized for verdicts within 24 cycles, and release 1.4
changed the value as a metal-only ECO. Software that writes ``WINDOW`` must
write at least 42 to keep that cover.

The controller must keep these rules, which the block does not check. The
table of Clocks gives their times in each configuration.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
   * - a verdict arrives after the read's second beat
     - 2 to 28 mem_clk cycles
   * - a tag is not reused within ``WINDOW`` core cycles plus 4 mem_clk
       cycles of the second beat of the read that last carried it, counted
       to the second beat of the new read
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
each net, which run the height of the core (15 for each net in every
configuration). The chip connects to them from its own grid on M9 or above
along their whole length.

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

The replay macros of every configuration take one macro grid, chosen by
their role and not by their master. Its M5 straps keep their pitch over
either master, so a 256x256 macro of the derivative (33.25 um wide, against
16.72 um) takes about twice as many straps down to its M4 supply pins.

Power and IR drop
-----------------

Static drop is analysed at the typical corner (0.7 V) with the activity of
the testbench's sustained workload on the final netlist, with parasitics
extracted from the routed layout. Sign-off adds a fixed power from the
configuration's limits to each SRAM instance, 30 mW in all in the base
grade and the derivative. The base grade takes 5 mW for each of the four
256x128 macros, 2 mW for each of the four 64x64 macros and 1 mW for each of
the two 64x28 macros. The DDR5-7200 grade takes 9/8 of each (33.75 mW in
all), because its macros are clocked 9/8 as fast. The derivative takes
10 mW for each of its two 256x256 macros, since each holds the bits of two
256x128 macros, and the base grade's figures for the others. Both nets are
fed at every M9 strap over its whole length. The limit of 2% on each net is
the block's own share, and the chip's grid adds its drop above the pins.

The derivative's power goal is 76.9 mW, the base grade's 80.0 mW less the
gated clock power of two replay clock pins (2 x 1.43 mW) and the leakage
of two macros (2 x 0.13 mW) that it does not have (design review, R7-8). The
DDR5-7200 grade's goal is 90 mW.

.. list-table:: Power and drop of each configuration, release 1.8
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - power, sustained workload, typical corner (sign-off)
     - 79.07 mW, against at most 80 mW
     - 88.38 mW, against at most 90 mW
     - 76.63 mW, against at most 76.9 mW
   * - of it in the SRAMs, by their Liberty views and the fixed power
     - 58.43 mW (28.43 + 30.00)
     - 65.40 mW (31.65 + 33.75)
     - 55.46 mW (25.46 + 30.00)
   * - static drop, VDD / VSS (sign-off)
     - 1.20% (8.40 mV) / 0.93% (6.50 mV)
     - 1.12% (7.86 mV) / 1.04% (7.25 mV)
     - 0.78% (5.47 mV) / 1.05% (7.37 mV)
   * - standard-cell power, sustained workload / idle, slow corner
       (``make power``)
     - 17.369 / 1.394 mW
     - 19.474 / 1.548 mW
     - 17.804 / 1.421 mW
   * - SRAM power by their Liberty views, sustained workload / idle, slow
       corner (``make power``)
     - 30.159 / 1.289 mW
     - 33.780 / 1.289 mW
     - 27.025 / 1.031 mW
   * - idle power of the whole block, slow corner
     - 2.68 mW, against at most 5.7 mW
     - 2.84 mW, against at most 6.4 mW
     - 2.45 mW, against at most 5.7 mW
   * - idle against full-load standard-cell power
     - 8.0%, against at most 18%
     - 7.9%, against at most 18%
     - 8.0%, against at most 18%
   * - standard-cell leakage, slow / typical corner (``make leakage``)
     - 70.7 / 5.5 uW, against at most 75 uW at the slow corner
     - 81.6 / 6.8 uW, against at most 87 uW at the slow corner
     - 73.5 / 5.8 uW, against at most 75 uW at the slow corner
   * - low-threshold cells of the final layout
     - 784 of 36,948 (2.1%)
     - 2,040 of 37,122 (5.5%)
     - 779 of 37,970 (2.1%)

The base grade's worst drop on VDD is at a clock pad buffer near (70.52,
80.19) um, the DDR5-7200 grade's at a buffer near (96.20, 77.49) um and the
derivative's at a clock leaf buffer near (128.36, 85.05) um. The worst drop
on VSS is at the header macro ``u_hdr_lo`` in both speed grades, and in the
derivative at a macro clock buffer near (70.36, 110.16) um, by the north
edge.

The derivative takes 2.44 mW less than the base grade, 2.97 mW of it in
the SRAMs, and stays 0.27 mW inside its goal. Against release 1.7 the base
grade's power fell from 79.20 to 79.07 mW, the DDR5-7200 grade's from 88.42
to 88.38 mW, and the derivative's rose from 75.89 to 76.63 mW. The
derivative's standard-cell leakage at the slow corner rose from 70.0 to
73.5 uW.

The idle and full-load figures come from the testbench's ``idle`` run (the
clocks running, no traffic) and its sustained ``workload`` run at the
configuration's periods, each repeated on the final netlist over the window
that the run prints on the RTL, with the routed layout's parasitics at the
slow corner (``make power``, ``scripts/check_power_ratio.py``). The SRAMs
are reported apart, by their Liberty views. The SRAMs' clock pins each have
a gate of their own, so at idle the SRAMs take only their leakage.

Scan
----

The block holds 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, each in
one clock domain, so no chain crosses between clocks and no lockup latch is
needed. Chains 0 to 12 are on core_clk, 13 and 14 on mem_clk and 15 on
ring_clk.

.. list-table:: Flops on the scan chains
   :header-rows: 1

   * - Chains
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - 0 to 12, core_clk
     - 429 each, 430 in chain 12
     - 429 each, 430 in chain 12
     - 449 each, 448 in chains 0, 4 and 8
   * - 13 and 14, mem_clk
     - 375 each
     - 375 each
     - 375 each
   * - 15, ring_clk
     - 234
     - 234
     - 234
   * - all
     - 6,562
     - 6,562
     - 6,818

The derivative's 256 more flops are the replay wrapper's ``beat0_held``
register, which holds beat 0 of a flit until its beat 1 arrives. In every
configuration the reset synchronizers and the three ready registers with an
asynchronous clear, 11 flops, are on no chain, and the spare flops (40 in
the grades, 48 in the derivative) are plain flops on no chain. The shift
simulation of each configuration's final netlist passed through all 16
chains. The SRAM gates, like the regional gates, pass their clocks in
shift, so every SRAM is clocked on each shift edge.

In ``shift`` ``scan_en`` is high, every clock gate passes its clock through
its test enable, and each clock has a period of at least 10 ns. Each chain
shifts on its own clock, and the three clocks may be pulsed apart. No
capture mode is constrained and ``scan_en`` is a constant in both modes, so
its change between shift and functional operation is not timed and should
be made with the clocks stopped. In functional operation ``scan_en`` is low.

Timing at sign-off
------------------

Sign-off times both modes at the slow, typical and fast corners on its own
extraction of the routed layout, with the configuration's constraints and
propagated clocks. Every path keeps at least 25 ps of setup slack at SS for
a metal-only ECO (specification, ECO reserve), and all three configurations
keep it.

.. list-table:: Worst slack at sign-off, release 1.8
   :header-rows: 1

   * - Figure
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
   * - setup, ``func``, SS / TT / FF
     - 25.8 / 178.7 / 252.3 ps
     - 26.3 / 154.0 / 221.7 ps
     - 33.8 / 187.2 / 260.6 ps
   * - worst setup path, ``func``, SS
     - the input ``phy_ready`` to the port output register
       (``u_transmit.o_data[134]``)
     - the input ``phy_ready`` to the port output register
       (``u_transmit.o_data[85]``)
     - the acknowledged pointer to the ignored-word flag
       (``u_replay.acked_pointer[0]`` to ``u_replay.ev_ignored``)
   * - ECO reserve, setup at SS above 25 ps
     - 0.8 ps
     - 1.3 ps
     - 8.8 ps
   * - setup, ``shift``, SS / TT / FF
     - 4,592 / 4,722 / 4,792 ps
     - 4,656 / 4,764 / 4,820 ps
     - 4,590 / 4,719 / 4,780 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - 41.0 / 25.4 / 16.1 ps
     - 45.4 / 27.4 / 14.1 ps
     - 41.0 / 22.6 / 14.1 ps
   * - worst hold path at FF
     - a scan path, ``u_tracker.alloc_onehot[47]`` to
       ``u_tracker.entry_unread[9]``
     - a scan path within the twin data register
     - a scan path, ``u_transmit.t_crc[145]`` to
       ``u_response_queue.entry[163]``
   * - core_clk port registers at SS: count, mean arrival, largest distance
       from the mean
     - 629, 288.9 ps, 11.8 ps (at most 47.1 ps)
     - 631, 286.0 ps, 12.2 ps (at most 41.8 ps)
     - 624, 278.2 ps, 13.5 ps (at most 47.1 ps)
   * - mem_clk port registers at SS
     - 288, 135.7 ps, 4.8 ps (at most 62.5 ps)
     - 288, 136.3 ps, 7.1 ps (at most 55.6 ps)
     - 288, 180.7 ps, 7.4 ps (at most 62.5 ps)
   * - ring_clk port registers at SS
     - 99, 82.8 ps, 2.8 ps (at most 500 ps)
     - 99, 84.0 ps, 0.7 ps (at most 500 ps)
     - 99, 91.7 ps, 2.7 ps (at most 500 ps)

The port registers are those that sign-off's clock check finds on the
paths of each clock's ports. Each is measured from the mean clock arrival
at every register of its clock, the reference of the port delays (Port
budgets), and the limit is 5% of the clock's period.

In both speed grades the worst setup path at SS runs from the input
``phy_ready``, through the skid and port-free logic, to the port output
register, and keeps 0.8 and 1.3 ps above the ECO reserve; an ECO that
lengthens it has no room. Release 1.7's base grade kept 34.9 ps at SS, with
its worst path inside the transmit stage.

What was not checked
--------------------

* The views were read back by the tools but not used in a chip: no chip
  floorplan placed any configuration's abstract, and no chip-level timing
  compared the models with flat timing of the netlist.
* The timing models cover ``func`` only. They leave out the exceptions with
  ``-to`` (the crossing bounds between clocks), which the tool warns makes a
  model tighter than the block. No model of ``shift`` or of the typical
  corner is written.
* The SRAM views are typical only and the kit gives them no layout, so the
  SRAM timing is an estimate and the GDS holds them as empty cells. This
  holds for the derivative's ``fakeram7_256x256`` as for the other macros.
  The worst hold path at FF of every configuration ends at an SRAM (a
  FIFO macro in the grades, ``u_rpl0`` in the derivative), and the DDR5-7200
  grade's worst setup path at SS starts at a header macro, so these rest on
  that estimate.
* The fixed SRAM power comes from the limits, not from the views. The
  derivative's 10 mW for a 256x256 macro is the limits' figure, twice that
  of a 256x128 macro, and was not derived from a view of its own.
* The SPEF files carry one extraction, with no spread between the slow and
  fast corners.
* The drop figure assumes a feed along every M9 strap. Current density is not
  judged, since the kit gives no limits.
