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

Release 1.5 against the plan
----------------------------

The report is written from the layout of the DDR5-6400 grade with its
functional constraints. The DDR5-7200 grade has no layout before release
1.6, and its tree is judged then against the same limits, which are
absolute figures in both grades.

The figures below are from the hand-off report of release 1.5's layout,
build ``ufp`` of commit ``149a7b6`` (``make signoff FLOW_THREADS=4``, run
record ``release-1.5.rst``), which ``make handoff`` writes at the slow
corner from the hand-off's SS parasitics. The SRAM gate distances are from
the target checks' clock section of the same build, which reads the
recovered layout, where the gates stand as in the final one. Release 1.5 is
laid out with release 1.3's flow and floorplan, so each regional gate again
stands where the way from the trunk's hub through the gate to its farthest
flop is shortest (run record ``trunk-balance.rst``), on release 1.5's own
placement. The 40 spare flops are sinks of their regions' leaf trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 1.5
     - Release 1.3
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 130.8 to 144.0 ps
     - 128.9 to 140.8 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 13.2 ps
     - 12.0 ps
   * - regional gate delay
     - budget 25 ps
     - 23.5 to 26.1 ps
     - 20.3 to 29.0 ps
   * - leaf tree below a regional gate
     - budget 165 ps
     - 138.2 to 161.5 ps
     - 142.6 to 149.0 ps
   * - core_clk insertion, latest register
     - at most 350 ps
     - 332.7 ps
     - 323.3 ps
   * - core_clk skew
     - at most 80 ps
     - 27.1 ps
     - 20.1 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 162.4 / 9.6 ps
     - 178.5 / 9.0 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 76.8 / 1.7 ps
     - 78.2 / 1.8 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,147 of 5,512 (93.4%), 40 of them spare flops
     - 5,147 of 5,512 (93.4%)
   * - SRAM gate delay into its pin
     - 
     - 46.5 to 57.9 ps
     - 46.9 to 60.3 ps
   * - SRAM gate distance to its pin
     - at most 10 um
     - 2.3 to 8.5 um
     - 2.3 to 8.5 um

.. list-table:: Branches of release 1.5 at the slow corner, in ps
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
     - 120.1:141.4
     - 23.5
     - 161.5
     - 279
     - 17, 4
     - 274.2 to 328.1
     - 4.5
   * - replay
     - 120.9:142.2
     - 24.8
     - 144.2
     - 1,373
     - 54, 3
     - 257.9 to 313.6
     - 7.9
   * - assembly
     - 124.9:146.5
     - 26.1
     - 158.0
     - 2,934
     - 95, 3
     - 277.0 to 332.7
     - 7.3
   * - response
     - 132.7:155.3
     - 25.3
     - 138.2
     - 561
     - 23, 4
     - 267.2 to 321.1
     - 5.6
   * - core_clk ungated
     - 208.9:242.3
     -
     - 80.9
     - 365
     - 20, 2
     - 275.3 to 323.2
     - 3.1
   * - mem_clk ungated
     - 64.8:78.4
     -
     - 84.0
     - 487
     - 21, 2
     - 130.4 to 162.4
     - 5.5
   * - mem_clk input gate
     - 34.6:43.0
     - 27.8
     - 83.9
     - 266
     - 12, 2
     - 126.1 to 156.9
     - 4.5
   * - ring_clk
     - 33.0:39.5
     -
     - 37.3
     - 236
     - 10, 1
     - 62.3 to 76.8
     - 1.7

.. list-table:: SRAM clock pins of release 1.5 at the slow corner, in ps
   :header-rows: 1

   * - Pins
     - Gate input
     - Gate delay
     - Pin arrival
   * - ``u_fifo0`` to ``u_fifo3``, ``rclk``
     - 239.0:281.2 to 240.6:283.2
     - 57.4 to 57.9
     - 295.3:344.3 to 297.3:346.9
   * - ``u_fifo0`` to ``u_fifo3``, ``wclk``
     - 70.3:85.3 to 100.4:120.7
     - 47.2 to 55.4
     - 124.6:146.2 to 147.4:172.9
   * - ``u_rpl0`` to ``u_rpl3``, ``clk``
     - 215.2:253.2 to 242.1:283.5
     - 46.5 to 53.7
     - 263.2:306.7 to 289.9:336.7
   * - ``u_hdr_lo``, ``u_hdr_hi``, ``clk``
     - 210.4:247.6 to 210.9:248.3
     - 53.5 to 53.7
     - 266.3:310.0 to 267.0:310.9

The trunk and the regional gates keep to the plan. Against release 1.3 the
core_clk insertion delay rose by 9.4 ps and the skew by 7.0 ps. The latest
core_clk register is now in the assembly branch, whose leaf tree takes
158.0 ps against 144.8 ps, and no longer in the response branch. mem_clk's
insertion delay fell by 16.1 ps, with the leaf tree below its input gate
at 83.9 ps against 110.4 ps.

Each SRAM gate stands beside its pin and takes its clock from the leaf tree
of its branch (specification, Clock plan). Its own delay, 47 to 58 ps into
25 fF, is the last stage above the macro. The FIFO read clocks arrive
latest, up to 346.9 ps at ``u_fifo3``, behind the slowest of the gates.
SRAM pins are not registers, so they are not counted in the insertion
delay, and sign-off's clock slew check at typical passes (26.3 ps against
at most 60 ps).
