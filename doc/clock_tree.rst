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

Build ``e`` against the plan
----------------------------

Build ``e`` took commit ``4cb6544`` through routing, and its hand-off views
were read back cleanly. The flow's own clock report at routing gives the same
trunk, skew and insertion figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Build ``e``
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 122.7 to 129.7 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 6.9 ps
   * - gate delay
     - budget 35 ps
     - 26.3 to 37.9 ps
   * - leaf tree below a gate
     - budget 160 ps
     - 179.4 to 200.1 ps
   * - core_clk insertion, latest register
     - at most 350 ps
     - 368.1 ps (miss)
   * - core_clk skew
     - at most 80 ps
     - 29.8 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 175.0 / 13.8 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 82.6 / 2.0 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,107 of 5,469 (93.4%)

.. list-table:: Branches of build ``e`` at the slow corner, in ps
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
     - 115.2:135.1
     - 36.6
     - 179.4
     - 271, 4
     - 25, 4
     - 283.5 to 355.1
     - 304.3 to 363.9
     - 17.4
   * - replay
     - 115.4:134.5
     - 26.3
     - 187.5
     - 1,370, 4
     - 60, 5
     - 294.3 to 350.8
     - 287.2 to 342.9
     - 3.8
   * - assembly
     - 113.3:132.2
     - 32.1
     - 200.1
     - 2,915, 0
     - 89, 5
     - 301.3 to 368.1
     -
     - 11.0
   * - response
     - 119.5:139.8
     - 37.9
     - 180.9
     - 551, 2
     - 28, 4 to 5
     - 303.3 to 362.8
     - 293.0 to 366.0
     - 4.5
   * - core_clk ungated
     - 225.3:262.7
     -
     - 89.4
     - 362, 0
     - 16, 2
     - 293.6 to 352.1
     -
     - 9.2
   * - mem_clk ungated
     - 78.3:94.9
     -
     - 80.1
     - 487, 4
     - 32, 1 to 2
     - 141.8 to 175.0
     - 133.0 to 171.9
     - 3.7
   * - mem_clk input gate
     - 37.8:46.5
     - 25.3
     - 89.8
     - 266, 0
     - 14, 2
     - 132.5 to 164.1
     -
     - 4.0
   * - ring_clk
     - 36.6:42.8
     -
     - 39.8
     - 236, 0
     - 10, 1
     - 67.6 to 82.6
     -
     - 2.0

The trunk keeps to the plan, and two gates take up to 3 ps more than their
budget. The core_clk insertion misses its limit by 18 ps in the leaf trees,
which take 179 to 200 ps against the 160 ps budget with four or five levels
of buffers below the gate. The assembly region, the largest, is the latest.
The ungated branch starts late, at 263 ps, because its arm carries the pads
that balance it with the gated branches, and its two levels bring its
registers among theirs. The SRAM clocks hang from the tree of their branch
on short chains of their own.
