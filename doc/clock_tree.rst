Portalegre-UFP clock tree
=========================

core_clk runs from its pin on the south edge up a trunk of placed buffers to
a hub, and from there along one arm to each of the four regional clock gates
and a fifth arm to the ungated branch. Below each gate, and below the end of
the ungated arm, the tree builder builds the leaf tree. mem_clk and ring_clk
have ordinary trees from their edges, and mem_clk has one local gate on the
input register. The plan and its budgets are in the specification, Clock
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

Release 1.1 against the plan
----------------------------

Figures are from the hand-off report of ECO 1's layout (build ``ufp``,
``build/ufp/eco1``), which ``make handoff`` writes at the slow corner from
the hand-off's SS parasitics. The ECO added three registers on the ungated
branch and moved no clock buffer. Release 1.0's figures (commit ``8593bf5``,
run record ``closure-signoff.rst``) differ from these by at most 2.2 ps, on
the ungated branch, whose leaf tree took the new registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 1.1
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 133.4 to 136.8 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 3.4 ps
   * - gate delay
     - budget 25 ps
     - 18.8 to 22.3 ps
   * - leaf tree below a gate
     - budget 165 ps
     - 142.4 to 162.5 ps
   * - core_clk insertion, latest register
     - at most 350 ps
     - 328.2 ps
   * - core_clk skew
     - at most 80 ps
     - 27.0 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 170.3 / 5.8 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 86.5 / 2.5 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,107 of 5,472 (93.3%)

.. list-table:: Branches of release 1.1 at the slow corner, in ps
   :header-rows: 1

   * - Branch
     - Trunk
     - Gate
     - Leaf
     - Registers, SRAMs
     - Buffers, levels
     - Register arrival
     - SRAM arrival
     - Skew
   * - ingress
     - 123.0:144.7
     - 20.7
     - 150.3
     - 271, 4
     - 28, 3 to 4
     - 254.6 to 317.9
     - 252.3 to 318.8
     - 16.3
   * - replay
     - 123.8:145.2
     - 18.8
     - 162.5
     - 1,370, 4
     - 70, 4
     - 275.0 to 328.1
     - 270.4 to 321.3
     - 5.5
   * - assembly
     - 122.8:144.0
     - 21.0
     - 161.5
     - 2,915, 0
     - 87, 4
     - 271.0 to 328.2
     -
     - 6.5
   * - response
     - 125.9:147.7
     - 22.3
     - 142.4
     - 551, 2
     - 25, 3 to 4
     - 262.1 to 314.4
     - 250.3 to 313.6
     - 5.4
   * - core_clk ungated
     - 203.1:237.3
     -
     - 73.2
     - 365, 0
     - 21, 2
     - 259.8 to 310.5
     -
     - 6.7
   * - mem_clk ungated
     - 61.4:73.8
     -
     - 96.5
     - 487, 4
     - 25, 2 to 3
     - 138.8 to 170.3
     - 125.2 to 160.8
     - 3.5
   * - mem_clk input gate
     - 38.4:47.1
     - 18.6
     - 99.6
     - 266, 0
     - 21, 3
     - 137.2 to 166.8
     -
     - 3.7
   * - ring_clk
     - 39.2:45.8
     -
     - 40.7
     - 236, 0
     - 5, 1
     - 69.9 to 86.5
     -
     - 2.5

The trunk and the gates keep to the plan. Each gate stands where the
farthest register of its region is nearest, so the leaf trees stay at four
levels and the latest register, in the assembly region, is at 328.2 ps, 22
ps inside the limit. The first build of the new frame rule, with the gates
at their regions' centroids and ICGx1 gates, reached 368.1 ps there (run
record ``clock-margins.rst``). The ungated branch starts late, at 237 ps,
because its arm carries the pads that balance it with the gated branches.
The SRAM clocks hang from the tree of their branch on short chains of their
own.
