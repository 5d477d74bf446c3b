Floorplan trials for the release 1.3 outline
============================================

At 65% starting utilization the core is 162.4 by 108.3 um, and the replay
macros (16.72 by 84 um, flush south) leave 22 um above them, less than the
28 um of a FIFO macro. The FIFO macros therefore stand beside the upper part
of the replay macros, flush with the north edge. Three plans were tried,
each from the same synthesized netlist (28,734 cells) and each run through
placement, the tree and global route at four threads:

``straddle``
   Each FIFO pair faces a pin channel that lies over an inner replay macro
   (RPL1 or RPL2), 3.5 um clear of it on both sides, so the channel is 23.7
   um wide. One macro of a pair stands at the top of a bay, the other at the
   top of the central column. Bays 32.6 um, column 31 um. The header macros
   stay side by side in the north-west corner.
``column``
   Both pairs in the central column, one above the other, with their backs
   to the pinless sides of RPL1 and RPL2 and an 18 um channel between the
   macros of a pair. Bays 26.6 um, column 42.7 um.
``bays``
   Each pair at the top of a bay with its channel in the middle of the bay,
   so the macros' backs face the replay macros' pin edges. Bays 34.7 um,
   column 26.4 um. The header macros move over RPL1, beside the assembler.

The plan is the setting ``fifo_plan`` of the floorplan script (commit
``92b5af3``). Builds ``fpA``, ``fpB`` and ``fpC`` (first round) ran that
script without its spare cells and with release 1.2's tree, global-route
and repair steps. Builds ``fpA1``, ``fpB1`` and ``fpC1`` (second round) ran
it with the spare clusters and with the repair of commit ``ac6ffd5``, but
without that commit's move of a regional gate off the macros.

First round
-----------

.. list-table:: Placement, tree and global route, slow corner, times in ps
   :header-rows: 1

   * - Figure
     - ``fpA`` straddle
     - ``fpB`` column
     - ``fpC`` bays
   * - overflow of the first global routes
     - 2,196 tracks
     - 3,923 tracks
     - 2,800 tracks
   * - overflow after global route
     - 0
     - 0
     - 0
   * - setup / hold after placement, ideal clocks, before repair
     - -11.2 / 20.8
     - 14.7 / 20.9
     - -2.1 / 20.9
   * - setup at the tree step (scan_en paths included)
     - -11.6
     - -39.2
     - 3.8
   * - setup after global route, register and port paths
     - 20.3
     - 13.0
     - 11.1
   * - setup at FF after global route
     - 255.2
     - 244.9
     - 249.4
   * - hold at FF after global route
     - 18.0
     - 18.0
     - 18.0
   * - trunk arrival at the gates (late edge)
     - 145.9 to 155.4
     - 140.2 to 153.1
     - 154.1 to 155.3
   * - core_clk insertion
     - 366.9
     - 356.3
     - 343.8

All three routed globally with no overflow. In each of them the worst
endpoints were the same input paths, and no register path came within 40 ps
of them:

::

   fpA   42 ends  20.3 ps  holds<=6  rsp_valid -> u_response_queue.in_header[]/D
   fpB   34 ends  13.0 ps  holds<=7  rsp_valid -> u_response_queue.in_header[]/D
   fpC   36 ends  11.1 ps  holds<=6  rsp_valid -> u_response_queue.in_header[]/D

(worst setup per group of endpoints at SS on global-route parasitics, and
the most hold cells on one such path). The same paths set release 1.2's
pre-recovery setup: in build ``r12b`` the 98 endpoints under 40 ps after the
eco stage were rsp_valid into the header registers (23.4 ps, five hold
cells) and phy_ready into the transmit skid registers (26.7 ps, four), while
release 1.1's layout had 117.0 and 64.1 ps on them. Each header register
takes its D from an AND-OR gate that joins the long path from rsp_valid
(two buffer trees of fanout 22 and 36) with the short one from its
rsp_data bit. Hold repair put its cells between that gate and the
register, on the stretch that both paths share, because it did not keep
any setup margin. On the routed ``r12b`` those paths had 65 to 124 ps of
hold slack at FF, so the cells were there for the short path alone.

The fix is at the repair, not the floorplan: hold repair at the tree and
global-route steps (and the eco step) now keeps the setup margin of its
step, so that a hold cell goes on the short path's own branch. The setup
margins of those steps went from 10 and 5 ps to 20 ps, and their setup
repair no longer spends cells on scan_en, whose setup at the functional
periods sign-off does not check.

Second round
------------

.. list-table:: Placement, tree and global route, slow corner, times in ps
   :header-rows: 1

   * - Figure
     - ``fpA1`` straddle
     - ``fpB1`` column
     - ``fpC1`` bays
   * - overflow of the first global routes
     - 2,768 tracks
     - 2,722 tracks
     - 2,672 tracks
   * - overflow after global route
     - 0
     - 0
     - 0
   * - setup / hold after placement, ideal clocks, before repair
     - -29.9 / 20.9
     - -2.5 / 20.9
     - -53.0 / 21.2
   * - setup after global route, register and port paths
     - 41.6
     - 32.7
     - 26.9
   * - setup at FF after global route
     - 246.7
     - 235.6
     - 238.1
   * - hold at FF after global route
     - 18.1
     - 17.9
     - 17.6
   * - trunk arrival at ingress, replay, assembly, response (late edge)
     - 152.1, 166.9, 147.1, 157.2
     - 145.4, 148.7, 143.7, 152.5
     - 160.8, 162.1, 159.8, 159.7
   * - trunk spread
     - 18.7
     - 8.3
     - 2.4
   * - core_clk insertion
     - 350.8
     - 399.9
     - 351.8
   * - cells with taps and spares after placement
     - 4,996.7 um\ :sup:`2`
     - 4,986.5 um\ :sup:`2`
     - 4,993.4 um\ :sup:`2`

After placement, before any timing repair, the worst paths of the
straddle and bays plans ran from the transmit CRC register to the skid,
twin and output data registers, and those of the column plan inside the
response queue. After global route the worst were register paths, or ports
whose own branch carries the hold cells:

::

   fpA1  13 ends  41.6 ps  u_transmit.t_crc[]/QN -> u_transmit.o_data[]/D
         38 ends  45.1 ps  phy_ready -> u_transmit.o_data[]/D
         14 ends  60.7 ps  rsp_valid -> u_response_queue.in_header[]/D
   fpB1  24 ends  32.7 ps  u_transmit.t_crc[]/QN -> u_transmit.o_data[]/D
         62 ends  38.9 ps  phy_ready -> u_transmit.o_data[]/D
   fpC1 107 ends  26.9 ps  phy_ready -> u_transmit.o_data[]/D
         12 ends  38.6 ps  rsp_valid -> u_response_queue.in_header[]/D

The column plan failed the clock: its leaf trees reached 159 to 227 ps,
against 111 to 180 ps in the other two, and core_clk reached 399.9 ps at
global route against the 350 ps limit (356.3 ps in the first round, so its
trees are also the least repeatable). The bays plan met the clock best but
had the least setup, on phy_ready into the transmit output registers. The
straddle plan had the most setup,
no overflow and an insertion delay that routing takes below 350 ps, so it
is the release's floorplan. Its replay gate had landed on RPL1 (the point
of the replay region, which spans both bays) and was legalized 10 um from
the end of its trunk arm, with its enable flop 22.9 um away. That gave the
166.9 ps late trunk arrival and most of the 18.7 ps spread; the tree step
now moves a gate off the macros before its arm is built.

Pictures of the placed trials (second round), cells grey, macros green:
``images/floorplan-straddle.png``, ``images/floorplan-column.png`` and
``images/floorplan-bays.png``.

Spare cells on the placed trial
-------------------------------

The second round placed the spare clusters (20 of 20 cells each) at the
floorplan. On ``fpA1``'s placed DEF, ``signoff run --early`` passed lock,
placement (taps), exceptions, constrained and sdc (``SIGNOFF PARTIAL``, 5
passed), so the spare flops, clocked from their regions' gates after the
first placement, are neither unclocked registers nor unconstrained ends;
the flow's placed-design checks passed, the floorplan check passed 20 of 20
once its plain-flop rule left the 40 spare flops out, and the equivalence
checker proved the placed netlist, spares included, equal to the RTL (build
``eqA``, ``EQUIVALENT``).
