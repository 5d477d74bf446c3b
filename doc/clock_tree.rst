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

Release 1.7 against the plan
----------------------------

Each configuration's report is written from its own layout with its own
functional constraints. The tree's limits are absolute figures, the same in
all three (specification, Speed grades). The three are laid out on the
footprint with the same flow, so each regional gate again stands where the
way from the trunk's hub through the gate to its farthest flop is shortest,
on the configuration's own placement. The 40 spare flops of the speed grades
and the 48 of the derivative are sinks of their regions' leaf trees.

The figures of release 1.7 are from the hand-off reports of builds ``ufp``,
``ufp_7200`` and ``ufp_r2`` of the release run of ``5f3a759`` (run record
of release 1.7), written at the slow corner from each hand-off's SS
parasitics. The SRAM gate distances are from the target checks' clock
section of the same builds, which reads the recovered layout, where the
gates stand as in the final one. Release 1.6's figures are from builds
``v16`` and ``v16_7200`` of commit ``3353ae0``, whose report counted
registers alone in the insertion delay. Their SRAM pins are given apart.

.. list-table:: Clock trees against the plan, slow corner
   :header-rows: 1

   * - Figure
     - Plan
     - DDR5-6400 (``ufp``)
     - DDR5-7200 (``ufp_7200``)
     - Derivative (``ufp_r2``)
     - Release 1.6, DDR5-6400 / DDR5-7200
   * - trunk arrival at the regional gates, midpoint
     - 120 to 170 ps, budget 150 ps
     - 138.7 to 140.8 ps
     - 129.4 to 136.7 ps
     - 131.3 to 142.8 ps
     - 131.9 to 154.9 / 129.2 to 141.4 ps
   * - spread of the trunk arrivals
     - at most 25 ps
     - 2.1 ps
     - 7.3 ps
     - 11.6 ps
     - 22.9 / 12.2 ps
   * - regional gate delay
     - budget 25 ps
     - 24.0 to 27.1 ps
     - 24.3 to 30.3 ps
     - 23.9 to 30.0 ps
     - 18.4 to 28.5 / 18.8 to 26.7 ps
   * - leaf tree below a regional gate
     - budget 165 ps
     - 135.8 to 155.9 ps
     - 125.1 to 143.5 ps
     - 140.6 to 168.9 ps
     - 151.5 to 169.8 / 120.6 to 149.9 ps
   * - SRAM gate input, late
     - SRAM line, about 285 ps
     - 251.0 to 284.7 ps
     - 217.5 to 281.8 ps
     - 242.0 to 270.2 ps
     - 270.8 to 292.9 / 223.0 to 284.4 ps
   * - SRAM gate delay into its pin
     - about 60 ps
     - 47.8 to 55.4 ps
     - 47.9 to 54.0 ps
     - 49.1 to 57.8 ps
     - 47.4 to 61.0 / 46.3 to 57.8 ps
   * - core_clk SRAM clock pins, late
     - SRAM line, about 345 ps
     - 309.7 to 341.4 ps
     - 277.6 to 337.3 ps
     - 305.7 to 330.7 ps
     - 324.5 to 357.5 / 285.5 to 337.6 ps
   * - core_clk latest register
     -
     - 333.3 ps
     - 317.0 ps
     - 343.0 ps
     - 346.6 / 315.1 ps
   * - core_clk insertion, registers and SRAM pins
     - at most 350 ps
     - 341.4 ps (``u_rpl0``)
     - 337.3 ps (``u_rpl3``)
     - 343.0 ps (a response register)
     - 357.5 / 337.6 ps (``u_hdr_lo`` / ``u_rpl3``)
   * - core_clk skew
     - at most 80 ps
     - 22.0 ps
     - 23.3 ps
     - 24.5 ps
     - 34.7 / 19.1 ps
   * - mem_clk insertion / skew
     - at most 350 / 80 ps
     - 149.9 / 3.6 ps
     - 151.9 / 11.8 ps
     - 163.1 / 5.3 ps
     - 153.2 / 6.1 and 144.1 / 15.0 ps
   * - ring_clk insertion / skew
     - at most 350 / 80 ps
     - 115.4 / 2.5 ps
     - 86.2 / 3.2 ps
     - 105.5 / 3.4 ps
     - 114.8 / 2.5 and 86.2 / 3.4 ps
   * - core_clk registers behind a regional gate
     - at least 85%
     - 5,259 of 5,624 (93.5%)
     - 5,259 of 5,624 (93.5%)
     - 5,523 of 5,888 (93.8%)
     - 93.5% / 93.5%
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
     - 129.2:150.7 / 123.4:146.3 / 124.5:145.4
     - 27.1 / 24.3 / 24.9
     - 148.1 / 125.1 / 162.8
     - 275 / 281 / 274
     - 19, 4 / 17, 3 / 28, 5
     - 276.2 to 329.1 / 243.6 to 298.2 / 282.0 to 336.0
     - 2.6 / 6.4 / 2.8
   * - replay
     - 130.3:151.2 / 125.2:148.2 / 131.4:154.3
     - 25.2 / 30.3 / 30.0
     - 135.8 / 135.0 / 140.6
     - 1,378 / 1,372 / 1,638
     - 59, 3 / 55, 3 / 56, 3
     - 264.7 to 314.8 / 257.9 to 317.0 / 268.4 to 327.6
     - 3.8 / 7.4 / 9.5
   * - assembly
     - 128.0:149.6 / 121.9:143.4 / 121.7:142.4
     - 25.9 / 25.0 / 23.9
     - 154.7 / 139.9 / 168.4
     - 2,937 / 2,934 / 2,945
     - 89, 3 / 151, 3 / 106, 4
     - 275.9 to 332.1 / 256.0 to 310.4 / 281.1 to 336.8
     - 7.7 / 7.3 / 5.5
   * - response
     - 128.5:148.9 / 119.1:139.8 / 121.3:141.2
     - 24.0 / 24.8 / 29.8
     - 155.9 / 143.5 / 168.9
     - 669 / 672 / 666
     - 29, 4 / 31, 4 / 34, 5
     - 276.0 to 331.1 / 257.8 to 310.4 / 288.2 to 343.0
     - 5.1 / 5.5 / 3.1
   * - core_clk ungated
     - 199.4:231.7 / 195.5:228.9 / 199.1:231.7
     -
     - 101.6 / 75.6 / 99.8
     - 365 / 365 / 365
     - 23, 2 / 19, 2 / 20, 2
     - 280.6 to 333.3 / 255.6 to 304.5 / 274.3 to 331.5
     - 5.4 / 4.2 / 12.4
   * - mem_clk ungated
     - 68.6:83.7 / 70.1:86.1 / 99.6:118.9
     -
     - 66.2 / 65.8 / 42.2
     - 487 / 487 / 487
     - 19, 2 / 22, 2 / 12, 1
     - 121.5 to 149.9 / 121.7 to 151.9 / 131.5 to 161.1
     - 3.0 / 4.3 / 2.2
   * - mem_clk input gate
     - 34.4:42.7 / 34.5:42.8 / 37.2:45.7
     - 26.5 / 21.4 / 18.5
     - 78.2 / 80.0 / 97.4
     - 266 / 266 / 266
     - 9, 2 / 11, 2 / 14, 3
     - 121.3 to 149.5 / 115.0 to 146.1 / 134.7 to 163.1
     - 3.0 / 6.4 / 3.0
   * - ring_clk
     - 40.0:45.9 / 34.5:41.2 / 35.0:40.9
     -
     - 69.5 / 45.0 / 64.6
     - 236 / 236 / 236
     - 16, 2 / 11, 1 / 13, 2
     - 96.4 to 115.4 / 69.7 to 86.2 / 87.2 to 105.5
     - 2.5 / 3.2 / 3.4

.. list-table:: SRAM clock pins at the slow corner, in ps
   :header-rows: 1

   * - Pins
     - Gate input
     - Gate delay
     - Pin arrival
   * - ``u_fifo0`` to ``u_fifo3``, ``rclk``
     - 213.7:252.9 to 216.9:256.8 / 182.0:217.5 to 209.3:248.9 /
       215.3:253.9 to 225.0:266.9
     - 54.6 to 55.4 / 49.1 to 54.0 / 51.9 to 57.8
     - 267.5:312.8 to 271.9:318.1 / 235.6:277.6 to 259.8:305.1 /
       272.1:317.2 to 277.3:325.9
   * - ``u_fifo0`` to ``u_fifo3``, ``wclk``
     - 67.2:82.1 to 69.4:84.6 / 65.0:79.7 to 66.9:81.9 / 70.6:86.1 to
       73.4:88.0
     - 47.8 to 48.9 / 47.9 to 48.8 / 49.1 to 50.9
     - 114.7:135.0 to 118.2:138.9 / 112.6:132.6 to 115.8:136.4 /
       119.0:140.5 to 124.3:144.7
   * - replay macros, ``clk`` (``u_rpl0`` to ``u_rpl3``; derivative
       ``u_rpl0``, ``u_rpl1``)
     - 213.0:251.0 to 242.4:284.7 / 208.2:249.5 to 236.5:281.8 /
       205.3:242.0 to 206.3:243.6
     - 49.8 to 52.7 / 48.7 to 53.3 / 56.5 to 57.3
     - 265.7:309.7 to 293.4:341.4 / 259.4:306.4 to 286.3:337.3 /
       262.4:305.7 to 263.0:307.2
   * - ``u_hdr_lo``, ``u_hdr_hi``, ``clk``
     - 218.9:256.2 to 219.1:255.9 / 197.6:232.5 to 200.4:235.4 /
       227.9:268.8 to 230.0:270.2
     - 48.4 to 48.8 / 52.5 to 53.9 / 51.7 to 52.1
     - 270.1:312.9 to 270.7:314.3 / 253.1:294.5 to 256.8:298.1 /
       279.5:327.0 to 284.1:330.7

Every configuration keeps every limit of the plan with its SRAM pins
counted. In the speed grades the latest core_clk sink is an outer replay
macro (``u_rpl0`` in the south-west corner in ``ufp``, ``u_rpl3`` in the
south-east corner in ``ufp_7200``). Those two macros stand furthest from
the replay gate, so the tap beside the gate reaches them last. Their gate
inputs are at 282.0 to 284.7 ps, at the SRAM line, and their pins 25 to 31
ps later than the aim of their registers' mean latency less 10 ps. The
inner replay macros, the FIFO read pins and the header pins stand at or
before their aim. In the derivative every SRAM pin arrives before the
latest register, and the latest sink is a response register at 343.0 ps,
7.0 ps inside the limit.

The base grade's trunk arrivals now spread over 2.1 ps, against 22.9 ps in
release 1.6, and the response arm arrives with the others. The trunk's hub
is sized for the arm of the latest gate, where release 1.6 sized it for the
first (run record of the SRAM line and the response arm).

The budgets are not limits, and the report does not judge them. The
replay gate takes more than its 25 ps in every configuration (25.2, 30.3
and 30.0 ps), the ingress and assembly gates in the base grade (27.1 and
25.9 ps), and the response gate in the derivative (29.8 ps). The
derivative's leaf trees below the ingress, assembly and response gates
take 162.8 to 168.9 ps, the last two past the 165 ps budget.

Sign-off's clock slew check at the typical corner passes in all three
configurations (28.3 ps in ``ufp``, 24.9 ps in ``ufp_7200`` and
26.4 ps in ``ufp_r2``, against at most 60 ps).

SRAM gate enables
-----------------

Each SRAM gate's enable is its macro's access enable, a path of the
macro's own clock domain into the gate's enable pin. Hanging the gate
higher in the branch gives its clock an earlier arrival and takes that
time from the enable. The flow's clock report on each recovered layout
(``reports/7_recover_clock.rpt`` of the build, with the flow's extraction)
gives the setup slack at SS of every SRAM gate's enable. The least of each
configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Least enable setup slack at SS
     - At
   * - ``ufp``
     - 80.1 ps
     - ``u_gate_rpl1``
   * - ``ufp_7200``
     - 46.9 ps
     - ``u_gate_rpl2``
   * - ``ufp_r2``
     - 95.4 ps
     - ``u_gate_lo`` of the header pair

Each enable must reach its gate a setup time before the gate's clock, so the
DDR5-7200 grade, with the shortest period, has the least room. Its least
enable slack is above the 25 ps ECO reserve. Release 1.6's enable slacks on
its routed layouts were not written down (run record of the SRAM line and
the response arm).
