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

Release 1.6 against the plan
----------------------------

Each grade's report is written from its own layout with its own functional
constraints. The tree's limits are absolute figures, the same in both
grades (specification, Speed grades). Both grades are laid out on the
footprint with the same flow, so each regional gate again stands where the
way from the trunk's hub through the gate to its farthest flop is shortest
(run record of the trunk balance on the release 1.3 floorplan), on the
grade's own placement. The 40 spare flops are sinks of their regions' leaf
trees.

The figures below are from the hand-off reports of builds ``v16``
(DDR5-6400) and ``v16_7200`` (DDR5-7200) of commit ``3353ae0``, written at
the slow corner from each hand-off's SS parasitics. The SRAM gate distances
are from the target checks' clock section of the same builds, which reads
the recovered layout, where the gates stand as in the final one. Release 1.5's figures are from build ``ufp`` of commit
``149a7b6`` (run record of release 1.5), with the same report.

.. list-table:: Clock trees against the plan, slow corner
   :header-rows: 1

   * - Figure
     - Plan
     - DDR5-6400 (``v16``)
     - DDR5-7200 (``v16_7200``)
     - Release 1.5 (``ufp``)
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 131.9 to 154.9 ps
     - 129.2 to 141.4 ps
     - 130.8 to 144.0 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 22.9 ps
     - 12.2 ps
     - 13.2 ps
   * - regional gate delay
     - budget 25 ps
     - 18.4 to 28.5 ps
     - 18.8 to 26.7 ps
     - 23.5 to 26.1 ps
   * - leaf tree below a regional gate
     - budget 165 ps
     - 151.5 to 169.8 ps
     - 120.6 to 149.9 ps
     - 138.2 to 161.5 ps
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
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,259 of 5,624 (93.5%)
     - 5,259 of 5,624 (93.5%)
     - 5,147 of 5,512 (93.4%)
   * - SRAM gate delay into its pin
     -
     - 47.4 to 61.0 ps
     - 46.3 to 57.8 ps
     - 46.5 to 57.9 ps
   * - SRAM gate distance to its pin
     - at most 10 um
     - 2.3 to 8.5 um
     - 2.3 to 8.5 um
     - 2.3 to 8.5 um

The branch and SRAM tables give each figure as DDR5-6400 / DDR5-7200, from
builds ``v16`` and ``v16_7200``. Arrivals are early:late.

.. list-table:: Branches at the slow corner, DDR5-6400 / DDR5-7200, in ps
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
     - 121.9:144.3 / 118.6:139.7
     - 23.9 / 18.8
     - 169.8 / 149.9
     - 275 / 281
     - 14, 4 / 14, 4
     - 270.6 to 340.3 / 255.6 to 309.9
     - 18.4 / 7.8
   * - replay
     - 126.5:149.3 / 120.5:141.6
     - 24.5 / 25.0
     - 151.5 / 140.7
     - 1,378 / 1,372
     - 53, 3 / 54, 3
     - 263.8 to 327.4 / 253.9 to 309.8
     - 16.9 / 7.6
   * - assembly
     - 120.8:143.0 / 124.5:146.1
     - 28.5 / 26.7
     - 161.1 / 139.8
     - 2,937 / 2,934
     - 89, 3 / 151, 3
     - 275.4 to 334.8 / 259.9 to 315.1
     - 9.9 / 7.6
   * - response
     - 142.9:166.8 / 130.2:152.6
     - 18.4 / 24.9
     - 154.7 / 120.6
     - 669 / 672
     - 24, 4 / 28, 3
     - 283.8 to 341.2 / 250.2 to 299.9
     - 6.1 / 5.2
   * - core_clk ungated
     - 210.5:245.9 / 190.5:222.0
     -
     - 100.7 / 76.3
     - 365 / 365
     - 23, 2 / 19, 2
     - 290.5 to 346.6 / 250.4 to 298.3
     - 5.9 / 5.2
   * - mem_clk ungated
     - 68.8:82.5 / 42.2:52.6
     -
     - 70.7 / 78.7
     - 487 / 487
     - 19, 2 / 22, 2
     - 124.2 to 153.2 / 105.0 to 131.3
     - 3.5 / 3.1
   * - mem_clk input gate
     - 33.8:42.1 / 34.0:42.3
     - 26.8 / 21.5
     - 79.1 / 78.3
     - 266 / 266
     - 9, 2 / 11, 2
     - 121.7 to 150.1 / 114.8 to 144.1
     - 3.2 / 4.7
   * - ring_clk
     - 39.6:45.4 / 34.5:41.2
     -
     - 69.4 / 45.0
     - 236 / 236
     - 16, 2 / 11, 1
     - 95.9 to 114.8 / 69.4 to 86.2
     - 2.5 / 3.4

.. list-table:: SRAM clock pins at the slow corner, DDR5-6400 / DDR5-7200, in ps
   :header-rows: 1

   * - Pins
     - Gate input
     - Gate delay
     - Pin arrival
   * - ``u_fifo0`` to ``u_fifo3``, ``rclk``
     - 238.3:282.3 to 243.6:289.2 / 221.2:260.8 to 222.6:262.7
     - 59.7 to 61.0 / 57.3 to 57.8
     - 297.1:348.5 to 303.2:356.1 / 277.8:324.4 to 279.6:326.8
   * - ``u_fifo0`` to ``u_fifo3``, ``wclk``
     - 67.8:81.5 to 73.4:88.6 / 44.8:56.2 to 49.1:61.7
     - 47.8 to 52.6 / 55.0 to 55.7
     - 115.7:135.1 to 125.7:147.4 / 99.0:117.0 to 103.8:123.2
   * - ``u_rpl0`` to ``u_rpl3``, ``clk``
     - 231.0:270.8 to 248.0:290.3 / 214.8:253.0 to 242.7:284.4
     - 47.4 to 58.4 / 46.5 to 53.5
     - 279.1:324.5 to 306.9:356.3 / 263.0:306.6 to 290.4:337.6
   * - ``u_hdr_lo``, ``u_hdr_hi``, ``clk``
     - 248.7:292.2 to 249.2:292.9 / 189.9:223.0 to 217.4:255.0
     - 55.1 to 55.4 / 46.3 to 53.5
     - 306.4:357.0 to 306.6:357.5 / 245.7:285.5 to 267.1:310.2

Both grades keep every limit of the plan. The DDR5-7200 grade's tree is
the shorter of the two, with core_clk's latest register at 315.1 ps and a
skew of 19.1 ps. The base grade's tree has the least room of the three
layouts. Its latest core_clk register, in the ungated branch, is 3.4 ps
inside the 350 ps limit, and its trunk arrivals spread over 22.9 ps of the
25 ps allowed. Against release 1.5, laid out on the same footprint, its
core_clk insertion rose by 13.9 ps and its skew by 7.6 ps.

The budgets are not limits, and the report does not judge them. The
assembly gate takes more than its 25 ps in every layout (28.5 ps in the
base grade, 26.7 ps in DDR5-7200 and 26.1 ps in release 1.5). The base
grade also exceeds two more: the response gate's trunk arrival is 154.9 ps
at its midpoint against 150 ps, and the leaf tree below the ingress gate
takes 169.8 ps against 165 ps.

Each SRAM gate stands beside its pin and takes its clock from the leaf tree
of its branch (specification, Clock plan). Its own delay into 25 fF, the
last stage above the macro, is 47.4 to 61.0 ps in the base grade and 46.3
to 57.8 ps in the DDR5-7200 grade. The latest SRAM clock pins are the
header macros' in the base grade, up to 357.5 ps at ``u_hdr_lo``, and
``u_rpl3``'s in the DDR5-7200 grade, at 337.6 ps. SRAM pins are not
registers, so they are not counted in the insertion delay. Sign-off's
clock slew check at typical passes in both grades (28.6 ps in ``v16`` and
24.8 ps in ``v16_7200``, against at most 60 ps).
