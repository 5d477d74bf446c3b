Portalegre-UFP clock tree
=========================

core_clk runs from its pin on the south edge up a trunk of placed buffers to
a hub, and from there along one arm to each of the four regional clock gates
and a fifth arm to the ungated branch. Below each gate, and below the end of
the ungated arm, the tree builder builds the leaf tree. mem_clk and ring_clk
have ordinary trees from their edges, and mem_clk has one local gate on the
input register. Each SRAM clock pin has a gate of its own beside it, the
last stage above the macro. The plan and its budgets are in the specification, Clock
plan. This page sets the hand-off's clock report beside that plan.

Clock tree report
-----------------

``make clock-tree`` writes ``ufp_clock_tree.rpt`` into the hand-off folder
(``make handoff`` writes it too). It reads the final database with the slow
corner's libraries, the functional constraints and the slow corner's SPEF of
the hand-off, with propagated clocks. Every register and SRAM clock pin is
traced back through buffers to its first clock gate, or to its clock's port
where it has none.

Each branch is a gate and the sinks behind it, or the sinks of a clock that
pass no gate. A gated branch starts at its gate. An ungated branch starts at
the last buffer that all its sinks share, which for core_clk is the end of
the ungated arm. The report gives for each branch:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``trunk``
     - early and late arrival at the gate's clock pin, or at the start of an
       ungated branch
   * - ``gate``
     - the gate's own delay, between the midpoints of its input and output
       arrivals
   * - ``leaf``
     - latest late arrival at a register, less the late arrival at the
       start of the branch
   * - ``regs``, ``macros``
     - registers and SRAM clock pins behind the branch
   * - ``bufs``, ``levels``
     - buffers below the start, and the fewest and most on a path to a sink
   * - ``reg first``, ``reg last``
     - earliest early and latest late arrival at the registers (and
       ``mac`` likewise at the SRAMs)
   * - ``skew``
     - spread of the register latencies, each midway between its early and
       late arrival

A second table gives the same for each clock from its port, through its
gates. The report fails when a regional gate, the ungated branch of a clock
or the registers of a clock are missing, when a clock reaches a sink through
a cell that is no buffer or gate, or when a sink has no arrival. A database
whose response gate was renamed (``tests/cases/clock_tree_bad.tcl``) fails
with ``region response: no gate u_gate_response with sinks``.

Release 1.3 against the plan
----------------------------

The report is written from the layout of the DDR5-6400 grade with its
functional constraints. The DDR5-7200 grade has no layout before release
1.6, and its tree is judged then against the same limits, which are
absolute figures in both grades. The figures below are release 1.3's, and
release 1.5's layout, made anew with release 1.3's flow and floorplan, gets
its own from its release run. Release 1.4's report, written from its
metal-only ECO on release 1.3's layout, equalled release 1.3's but for
ring_clk's latest register arrival, 78.3 ps against 78.2 ps. The ECO
touched no clock net and changed nothing but 20 signal nets, so that 0.1 ps
is their coupling to ring_clk's leaf wires in the ring node (run record
``release-1.4.rst``).

Figures are from the hand-off report of release 1.3's layout, which ``make
handoff`` writes at the slow corner from the hand-off's SS parasitics (the
release run on a clean clone, whose final DEF and netlist equal trial build
``r13c``'s byte for byte). The floorplan is smaller, and each regional gate
now stands where the way from the trunk's hub through the gate to its
farthest flop is shortest (run record ``trunk-balance.rst``). The 40 spare
flops are sinks of their regions' leaf trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 1.3
     - Release 1.2
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 128.9 to 140.8 ps
     - 136.7 to 139.9 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 12.0 ps
     - 3.2 ps
   * - regional gate delay
     - budget 25 ps
     - 20.3 to 29.0 ps
     - 21.4 to 27.2 ps
   * - leaf tree below a regional gate
     - budget 165 ps
     - 142.6 to 149.0 ps
     - 138.6 to 155.8 ps
   * - core_clk insertion, latest register
     - at most 350 ps
     - 323.3 ps
     - 331.2 ps
   * - core_clk skew
     - at most 80 ps
     - 20.1 ps
     - 36.8 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 178.5 / 9.0 ps
     - 176.6 / 10.8 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 78.2 / 1.8 ps
     - 82.6 / 1.5 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,147 of 5,512 (93.4%), 40 of them spare flops
     - 5,107 of 5,472 (93.3%)
   * - SRAM gate delay into its pin
     - 
     - 46.9 to 60.3 ps
     - 46.6 to 60.1 ps
   * - SRAM gate distance to its pin
     - at most 10 um
     - 2.3 to 8.5 um
     - 2.3 to 8.5 um

.. list-table:: Branches of release 1.3 at the slow corner, in ps
   :header-rows: 1

   * - Branch
     - Trunk
     - Gate
     - Leaf
     - Registers
     - Buffers, levels
     - Register arrival
     - Skew
   * - ingress
     - 118.2:139.5
     - 20.3
     - 149.0
     - 279
     - 19, 4
     - 259.9 to 310.3
     - 3.1
   * - replay
     - 119.1:140.4
     - 27.6
     - 145.4
     - 1,373
     - 42, 3
     - 259.4 to 315.7
     - 9.0
   * - assembly
     - 122.5:144.1
     - 29.0
     - 144.8
     - 2,934
     - 177, 3
     - 266.6 to 320.4
     - 5.1
   * - response
     - 129.6:152.1
     - 26.3
     - 142.6
     - 561
     - 25, 4
     - 269.1 to 323.3
     - 6.3
   * - core_clk ungated
     - 191.1:222.3
     -
     - 81.5
     - 365
     - 18, 2
     - 256.9 to 303.8
     - 3.1
   * - mem_clk ungated
     - 77.6:94.9
     -
     - 79.8
     - 487
     - 17, 2
     - 141.3 to 174.7
     - 2.7
   * - mem_clk input gate
     - 34.0:42.3
     - 24.2
     - 110.4
     - 266
     - 19, 3
     - 142.7 to 178.5
     - 9.0
   * - ring_clk
     - 32.8:39.3
     -
     - 38.9
     - 236
     - 10, 1
     - 63.6 to 78.2
     - 1.8

.. list-table:: SRAM clock pins of release 1.3 at the slow corner, in ps
   :header-rows: 1

   * - Pins
     - Gate input
     - Gate delay
     - Pin arrival
   * - ``u_fifo0`` to ``u_fifo3``, ``rclk``
     - 200.3:236.8 to 232.6:274.9
     - 47.7 to 56.5
     - 255.6:298.8 to 280.3:328.1
   * - ``u_fifo0`` to ``u_fifo3``, ``wclk``
     - 80.4:98.6 to 84.4:103.7
     - 60.0 to 60.3
     - 139.5:165.3 to 143.7:170.7
   * - ``u_rpl0`` to ``u_rpl3``, ``clk``
     - 218.4:256.8 to 237.4:278.6
     - 46.9 to 56.1
     - 266.6:310.3 to 294.1:342.0
   * - ``u_hdr_lo``, ``u_hdr_hi``, ``clk``
     - 213.1:250.8 to 214.0:252.1
     - 53.8 to 54.6
     - 270.2:314.8 to 270.9:315.8

The trunk and the regional gates keep to the plan. The trunk spread grew
from 3.2 to 12.0 ps because the response gate stands in the north-west
quarter of the core, at the end of the longest arm; the insertion delay fell
by 8 ps and the skew by 17 ps. Each SRAM
gate stands beside its pin and takes its clock from the leaf tree of its
branch, on a chain of buffers or none, so that the macro's clock arrives
near the mean of its registers less a lead of 10 ps. The gate's own delay,
47 to 60 ps into 25 fF, is the last stage. ``u_rpl3``'s clock arrives
latest, 342.0 ps, because its gate hangs from a deeper point of the replay
tree. SRAM pins are not registers, so they are not counted in the insertion
delay, and sign-off's clock slew check at typical passes.
