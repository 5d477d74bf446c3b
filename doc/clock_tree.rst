Portalegre-UFP clock tree
=========================

core_clk runs from its pin on the south edge up a trunk of placed buffers to
a hub, and from there along one arm to each of the four regional clock gates
and a fifth arm to the ungated branch. Below each gate, and below the end of
the ungated arm, the tree builder builds the leaf tree. mem_clk and ring_clk
have ordinary trees from their edges, and mem_clk has one local gate on the
input register. Each SRAM clock pin has a gate of its own beside it, the
last stage above the macro, hung in its branch within the SRAM line of the
insertion budget. The plan and its budgets are in the specification, Clock
plan. This page sets the hand-off's clock report beside that plan for the
three configurations: the DDR5-6400 base grade (``ufp``), the DDR5-7200
grade (``ufp_7200``) and the derivative with two 256x256 replay macros
(``ufp_r2``).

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
   * - ``insertion``
     - latest late arrival at a register or an SRAM clock pin of the
       clock (second table)

A second table gives the same for each clock from its port, through its
gates. A clock's insertion delay counts its SRAM clock pins at their late
arrival, as it counts its registers. Release 1.6's report counted
registers alone. The report fails when a regional gate, the ungated branch of a clock
or the registers of a clock are missing, when a clock reaches a sink through
a cell that is no buffer or gate, or when a sink has no arrival. A database
whose response gate was renamed (``tests/cases/clock_tree_bad.tcl``) fails
with ``region response: no gate u_gate_response with sinks``.

Release 1.8 against the plan
----------------------------

Each configuration's report is written from its own layout with its own
functional constraints. The tree's limits are absolute figures, the same in
all three (specification, Speed grades). The three are laid out on the
footprint with the same flow, so each regional gate again stands where the
way from the trunk's hub through the gate to its farthest flop is shortest,
on the configuration's own placement. The 40 spare flops of the speed grades
and the 48 of the derivative are sinks of their regions' leaf trees.

The figures of release 1.8 are from the hand-off reports of builds ``ufp``,
``ufp_7200`` and ``ufp_r2`` of the first run of ``567d340``, whose layouts
the release run of ``c0d492c`` rebuilt equal (run record of release 1.8),
written at the slow corner from each hand-off's SS parasitics. The SRAM
gate distances are from the target checks' clock section of the same
builds. Release 1.7's base-grade figures are from its release run.

.. list-table:: Clock trees against the plan, slow corner
   :header-rows: 1

   * - Figure
     - Plan
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
     - Release 1.7, DDR5-6400
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 125.3 to 134.1 ps
     - 130.0 to 136.6 ps
     - 130.0 to 140.0 ps
     - 138.7 to 140.8 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 8.8 ps
     - 6.6 ps
     - 9.9 ps
     - 2.1 ps
   * - regional gate delay
     - budget 25 ps
     - 23.9 to 30.0 ps
     - 23.8 to 29.8 ps
     - 22.1 to 30.5 ps
     - 24.0 to 27.1 ps
   * - leaf tree below a regional gate
     - budget 165 ps
     - 142.6 to 149.8 ps
     - 137.1 to 143.1 ps
     - 118.0 to 151.9 ps
     - 135.8 to 155.9 ps
   * - SRAM gate input, late
     - SRAM line, about 285 ps
     - 223.5 to 269.7 ps
     - 226.3 to 273.1 ps
     - 227.9 to 267.5 ps
     - 251.0 to 284.7 ps
   * - SRAM gate delay into its pin
     - about 60 ps
     - 47.7 to 56.4 ps
     - 49.1 to 53.6 ps
     - 46.9 to 57.0 ps
     - 47.8 to 55.4 ps
   * - core_clk SRAM clock pins, late
     - SRAM line, about 345 ps
     - 285.5 to 325.5 ps
     - 287.8 to 329.0 ps
     - 289.3 to 323.6 ps
     - 309.7 to 341.4 ps
   * - core_clk latest register
     -
     - 322.7 ps
     - 323.8 ps
     - 318.0 ps
     - 333.3 ps
   * - core_clk insertion, registers and SRAM pins
     - at most 350 ps
     - 325.5 ps (``u_rpl3``)
     - 329.0 ps (``u_rpl3``)
     - 323.6 ps (``u_rpl1``)
     - 341.4 ps (``u_rpl0``)
   * - core_clk skew
     - at most 80 ps
     - 22.0 ps
     - 21.5 ps
     - 25.4 ps
     - 22.0 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 154.1 / 7.3 ps
     - 154.5 / 11.7 ps
     - 200.8 / 12.8 ps
     - 149.9 / 3.6 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 90.7 / 4.2 ps
     - 92.2 / 1.4 ps
     - 99.1 / 1.0 ps
     - 115.4 / 2.5 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,259 of 5,623 (93.5%)
     - 5,259 of 5,623 (93.5%)
     - 5,523 of 5,887 (93.8%)
     - 93.5%
   * - SRAM clock pins, gate distance to its pin
     - 14 (derivative 12), at most 10 um
     - 14, 2.3 to 8.5 um
     - 14, 2.3 to 8.5 um
     - 12, 2.3 to 8.6 um
     - 14, 2.3 to 8.5 um

The branch and SRAM tables give each figure as ``ufp`` / ``ufp_7200`` /
``ufp_r2``. Arrivals are early:late.

.. list-table:: Branches at the slow corner, in ps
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
     - 119.6:142.1 / 124.3:147.3 / 125.7:148.1
     - 26.7 / 25.5 / 30.5
     - 149.0 / 137.7 / 118.0
     - 275 / 281 / 275
     - 23, 4 / 28, 4 / 16, 3
     - 268.4 to 320.1 / 258.1 to 312.9 / 248.1 to 299.1
     - 2.8 / 5.9 / 4.2
   * - replay
     - 122.7:145.5 / 125.1:148.1 / 128.9:151.0
     - 30.0 / 29.8 / 26.1
     - 144.3 / 143.1 / 138.5
     - 1,375 / 1,373 / 1,639
     - 89, 4 / 60, 4 / 92, 4
     - 263.7 to 322.7 / 267.9 to 323.8 / 261.3 to 318.0
     - 8.6 / 7.4 / 9.2
   * - assembly
     - 116.8:137.7 / 121.4:142.8 / 119.9:140.2
     - 27.9 / 25.8 / 22.1
     - 149.8 / 137.1 / 134.8
     - 2,939 / 2,935 / 2,941
     - 175, 3 / 151, 3 / 98, 3
     - 262.5 to 317.6 / 253.9 to 307.7 / 245.3 to 298.9
     - 7.7 / 7.3 / 8.9
   * - response
     - 115.2:135.4 / 119.6:140.4 / 120.8:140.6
     - 23.9 / 23.8 / 22.6
     - 142.6 / 140.6 / 151.9
     - 670 / 670 / 668
     - 37, 4 / 29, 4 / 50, 5
     - 253.6 to 303.8 / 256.3 to 306.7 / 265.5 to 316.9
     - 4.1 / 3.9 / 4.4
   * - core_clk ungated
     - 189.8:222.5 / 186.6:217.6 / 193.9:226.4
     -
     - 77.3 / 90.6 / 69.9
     - 364 / 364 / 364
     - 18, 2 / 25, 2 / 28, 2
     - 252.7 to 299.8 / 258.0 to 308.2 / 250.5 to 296.3
     - 3.9 / 6.1 / 2.5
   * - mem_clk ungated
     - 74.1:90.4 / 87.7:105.5 / 128.7:155.0
     -
     - 60.9 / 49.0 / 45.8
     - 487 / 487 / 487
     - 29, 2 / 17, 1 / 17, 1
     - 122.0 to 151.3 / 125.7 to 154.5 / 164.2 to 200.8
     - 3.2 / 2.3 / 2.1
   * - mem_clk input gate
     - 34.2:42.5 / 34.3:42.6 / 46.7:56.3
     - 26.2 / 21.1 / 23.3
     - 83.2 / 80.7 / 107.5
     - 266 / 266 / 266
     - 13, 2 / 14, 2 / 16, 3
     - 121.4 to 154.1 / 117.0 to 146.5 / 155.4 to 189.2
     - 7.3 / 3.8 / 3.1
   * - ring_clk
     - 39.2:45.9 / 0.0:0.0 / 33.2:39.1
     -
     - 44.8 / 92.2 / 60.0
     - 237 / 237 / 237
     - 11, 1 / 13, 2 / 14, 2
     - 73.2 to 90.7 / 75.9 to 92.2 / 82.0 to 99.1
     - 4.2 / 1.4 / 1.0

.. list-table:: SRAM clock pins at the slow corner, in ps
   :header-rows: 1

   * - Pins
     - Gate input
     - Gate delay
     - Pin arrival
   * - ``u_fifo0`` to ``u_fifo3``, ``rclk``
     - 209.2:247.8 to 215.7:255.2 / 201.1:237.9 to 202.2:239.3 / 193.5:227.9 to 215.7:252.8
     - 47.7 to 56.4 / 52.5 to 53.2 / 48.5 to 57.0
     - 263.0:307.8 to 265.1:310.0 / 253.9:296.7 to 254.6:297.8 / 248.5:289.3 to 264.2:306.9
   * - ``u_fifo0`` to ``u_fifo3``, ``wclk``
     - 68.1:83.2 to 70.2:85.6 / 64.9:78.4 to 66.8:81.1 / 96.4:116.2 to 106.8:126.8
     - 47.8 to 48.9 / 50.3 to 51.2 / 46.9 to 53.7
     - 116.1:136.6 to 119.2:140.2 / 115.2:134.5 to 117.7:138.2 / 145.8:172.0 to 156.4:183.6
   * - replay macros, ``clk`` (``u_rpl0`` to ``u_rpl3``; derivative
       ``u_rpl0``, ``u_rpl1``)
     - 203.1:240.9 to 228.2:269.7 / 206.4:244.5 to 231.4:273.1 / 207.5:244.4 to 228.9:267.5
     - 49.0 to 52.4 / 49.1 to 53.6 / 49.3 to 53.0
     - 255.0:298.6 to 278.3:325.5 / 258.8:302.7 to 281.5:329.0 / 259.9:303.6 to 279.2:323.6
   * - ``u_hdr_lo``, ``u_hdr_hi``, ``clk``
     - 191.1:223.5 to 193.2:226.2 / 193.3:226.3 to 195.9:229.0 / 209.7:244.2 to 209.4:244.3
     - 53.2 to 53.5 / 52.0 to 53.4 / 47.9 to 50.3
     - 246.8:285.5 to 249.7:289.1 / 248.3:287.8 to 251.8:291.2 / 259.4:300.5 to 260.7:301.1

Every configuration keeps every limit of the plan with its SRAM pins
counted, and its core_clk insertion falls by 8 to 19 ps against release
1.7's (run record of the RTL repairs). In the speed grades the latest
core_clk sink is the outer replay macro ``u_rpl3``, in the derivative its
replay macro ``u_rpl1``; every SRAM gate input stands below the SRAM line.
The tree step sizes each regional gate on its leaf tree, and the replay
gate still takes 26 to 30 ps in every configuration, above its 25 ps
budget, as do the ingress and assembly gates of the base grade (26.7 and
27.9 ps) and the derivative's ingress gate (30.5 ps). Every leaf tree keeps
its 165 ps budget.

The budgets are not limits, and the report does not judge them.

SRAM gate enables
-----------------

Each SRAM gate's enable is its macro's access enable, a path of the
macro's own clock domain into the gate's enable pin. Hanging the gate
higher in the branch gives its clock an earlier arrival and takes that
time from the enable. The flow's clock report on each recovered layout
(``reports/7_recover_clock.rpt`` of the build, with the flow's extraction)
gives the setup slack at SS of every SRAM gate's enable. The least of each
configuration in release 1.8:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Least enable setup slack at SS
     - At
   * - ``ufp``
     - 60.4 ps
     - ``u_gate_read0`` of the FIFO macros
   * - ``ufp_7200``
     - 28.1 ps
     - ``u_gate_read0`` of the FIFO macros
   * - ``ufp_r2``
     - 112.5 ps
     - ``u_gate_lo`` of the header pair

Each enable must reach its gate a setup time before the gate's clock, so the
DDR5-7200 grade, with the shortest period, has the least room. Its least
enable slack is 3.1 ps above the 25 ps ECO reserve; in release 1.7 it was
46.9 ps, at a replay gate.
