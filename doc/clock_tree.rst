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

Release 1.2 against the plan
----------------------------

Figures are from the hand-off report of release 1.2's layout, which ``make
handoff`` writes at the slow corner from the hand-off's SS parasitics (build
``r12b``, whose final DEF and netlist equal the release run's byte for
byte). Each SRAM clock pin now has a gate of its own, which the report shows
as a branch of one macro with no register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 1.2
     - Release 1.1
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 136.7 to 139.9 ps
     - 133.4 to 136.8 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 3.2 ps
     - 3.4 ps
   * - regional gate delay
     - budget 25 ps
     - 21.4 to 27.2 ps
     - 18.8 to 22.3 ps
   * - leaf tree below a regional gate
     - budget 165 ps
     - 138.6 to 155.8 ps
     - 142.4 to 162.5 ps
   * - core_clk insertion, latest register
     - at most 350 ps
     - 331.2 ps
     - 328.2 ps
   * - core_clk skew
     - at most 80 ps
     - 36.8 ps
     - 27.0 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 176.6 / 10.8 ps
     - 170.3 / 5.8 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 82.6 / 1.5 ps
     - 86.5 / 2.5 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,107 of 5,472 (93.3%)
     - 5,107 of 5,472 (93.3%)
   * - SRAM gate delay into its pin
     - 
     - 46.6 to 60.1 ps
     - (no SRAM gates)
   * - SRAM gate distance to its pin
     - at most 10 um
     - 2.3 to 8.5 um
     - 

.. list-table:: Branches of release 1.2 at the slow corner, in ps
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
     - 125.0:148.5
     - 22.5
     - 138.6
     - 271
     - 19, 3
     - 245.7 to 311.0
     - 17.6
   * - replay
     - 127.4:151.2
     - 27.2
     - 140.9
     - 1,370
     - 55, 3
     - 263.6 to 321.5
     - 8.9
   * - assembly
     - 127.8:151.9
     - 21.4
     - 155.8
     - 2,915
     - 183, 4
     - 271.9 to 331.2
     - 8.1
   * - response
     - 127.9:151.9
     - 24.2
     - 143.6
     - 551
     - 25, 4
     - 265.1 to 321.8
     - 7.5
   * - core_clk ungated
     - 200.5:236.4
     -
     - 78.8
     - 365
     - 18, 2
     - 262.3 to 315.2
     - 5.9
   * - mem_clk ungated
     - 79.6:96.9
     -
     - 79.7
     - 487
     - 26, 2
     - 141.6 to 176.6
     - 4.5
   * - mem_clk input gate
     - 39.1:47.9
     - 19.0
     - 98.6
     - 266
     - 23, 3
     - 137.2 to 167.0
     - 3.5
   * - ring_clk
     - 37.2:43.6
     -
     - 39.0
     - 236
     - 10, 1
     - 68.1 to 82.6
     - 1.5

.. list-table:: SRAM clock pins of release 1.2 at the slow corner, in ps
   :header-rows: 1

   * - Pins
     - Gate input
     - Gate delay
     - Pin arrival
   * - ``u_fifo0`` to ``u_fifo3``, ``rclk``
     - 224.2:266.0 to 228.0:270.8
     - 58.2 to 59.6
     - 281.5:330.6 to 286.1:336.5
   * - ``u_fifo0`` to ``u_fifo3``, ``wclk``
     - 83.4:101.9 to 85.9:105.3
     - 59.6 to 60.1
     - 142.5:168.8 to 145.0:172.1
   * - ``u_rpl0`` to ``u_rpl3``, ``clk``
     - 227.9:270.1 to 259.2:304.5
     - 46.6 to 54.8
     - 275.4:323.1 to 307.0:357.9
   * - ``u_hdr_lo``, ``u_hdr_hi``, ``clk``
     - 213.8:253.2 to 214.3:254.0
     - 55.3 to 55.8
     - 269.0:315.2 to 271.8:318.4

The trunk and the regional gates keep to the plan. Each SRAM gate stands
beside its pin and takes its clock from the leaf tree of its branch, on a
chain of buffers or none, so that the macro's clock arrives near the mean
of its registers less a lead of 10 ps. The gate's own delay, 47 to 60 ps
into 25 fF, is the last stage. The SRAM pins' transition at the slow corner
is 51.8 to 56.3 ps (flow's clock report of the recovery stage), and
sign-off's clock slew check at typical passes. ``u_rpl3``'s clock arrives
latest, 357.9 ps, because its gate hangs from a deeper point of the replay
tree. SRAM pins are not registers, so they are not counted in the insertion
delay.
