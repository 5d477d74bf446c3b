SRAM line and response arm
==========================

From release 1.7 each SRAM clock pin counts in its domain's insertion delay
at its late arrival. In release 1.6's base grade (build ``v16``) that rule
put core_clk at 357.5 ps against the 350 ps limit: the header pins at 357.0
to 357.5 ps, the replay pins up to 356.3 ps and the FIFO read pins up to
356.1 ps, while the latest register stood at 346.6 ps. Each SRAM gate hung
below the whole leaf tree of its branch and below the branch's pads, and
then took its own 47 to 61 ps into the 25 fF pin. The same layout's trunk
arrived at the response gate last, 154.9 ps at its midpoint against 131.9
to 137.9 ps at the other gates, a spread of 22.9 of the 25 ps allowed
(clock tree report of ``v16``).

Changes
-------

The tree step (commit ``136e0c8``) changed in two places.

* Below each regional gate one buffer beside the gate's output taps the
  branch for its SRAM gates, before the branch is padded. After the pads,
  each SRAM gate is hung, through a chain of buffers or none, on a net of
  the branch between that tap and the leaves, aiming at its registers' mean
  latency less 10 ps and held within the SRAM line of the insertion budget:
  gate input at most 285 ps late, pin at most 345 ps late (specification,
  Clock plan).
* The trunk's hub drives the four arms and the ungated arm. Release 1.6's
  step sized it for the first regional gate's arm and then sized every
  arm's last buffer for the aim, the latest arm's too. In the base grade
  the hub came out a BUFx4f (``clk_trunk_2``), and the response arm, the
  longest, arrived last. The hub is now sized for the latest gate's arm,
  whose buffers keep their full size, and the other arms are sized and
  padded up to that arm's arrival. In the base grade the hub came out a
  BUFx16f, with the response arm's buffers unchanged (``clk_arm_response_1``
  and ``_2``, BUFx12f, at the same places). The response queue still stands
  in the north-west beside its pins and header macros, so the arm is no
  shorter in length. In the DDR5-7200 grade and the derivative the hub is a
  BUFx4f with either step.

The target checks' clock section and the clock tree report count SRAM pins
in the insertion delay from the same commit, and the check expects the
configuration's pin count (14, or 12 in the derivative). Release 1.6's own
report, as a test case (``tests/cases/clock_sram_late.rpt``), fails it with
357.5 ps at ``u_hdr_lo``.

Same placement, old and new tree step
-------------------------------------

Each configuration's placement was taken through the tree step of release
1.6 (commit ``8e0a784`` for the speed grades, ``07fd8de`` for the
derivative, the last commit before the change) and through that of release
1.7, at four threads. The placed DEF of each old build equals the release
run's byte for byte, so the two tree steps start from one placement. The
figures are the flow's clock report after the tree step
(``reports/5_cts_clock.rpt``), on the placer's wire estimates, before
routing and extraction. The old runs are in scratch clones outside the
project. Times in ps, arrivals late unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ufp``, 1.6 / 1.7 step
     - ``ufp_7200``, 1.6 / 1.7 step
     - ``ufp_r2``, 1.6 / 1.7 step
   * - trunk midpoint at the response gate
     - 162.2 / 145.7
     - 147.9 / 135.7
     - 152.6 / 141.7
   * - trunk midpoints at the other gates
     - 140.6 to 147.1 / 146.9 to 149.4
     - 137.0 to 142.8 / 139.2 to 143.5
     - 148.9 to 152.6 / 143.1 to 153.0
   * - trunk spread (limit 25)
     - 21.5 / 3.7
     - 10.9 / 7.9
     - 3.7 / 11.3
   * - latest register
     - 363.8 / 348.2
     - 323.9 / 325.5
     - 356.4 / 356.9
   * - latest SRAM pin
     - 370.8 (``u_rpl1``) / 356.2 (``u_rpl0``)
     - 349.4 (``u_rpl3``) / 346.8 (``u_rpl3``)
     - 328.8 (``u_hdr_lo``) / 343.2 (``u_hdr_lo``)
   * - least SRAM gate enable setup at SS
     - 173.2 / 149.5
     - 125.0 / 86.3
     - 111.8 / 130.6
   * - setup at SS after the tree step / hold at FF
     - 44.1 / 52.3, 10.0 / 10.0
     - 36.5 / 45.6, 10.0 / 10.0
     - 40.3 / 35.7, 10.1 / 10.0

The tree step's own estimate put the response arm at 145.7 ps, and the
stage's settings take 9 to 18 ps off such an estimate for routing and
extraction, so the expected routed midpoint was 128 to 137 ps. The base
grade's recovered layout measured 138.7 ps (below), 7.0 ps under the
estimate and 1.7 ps above the expected range.

In the base grade the new step takes 16.5 ps off the response arm, and the
four arms meet within 3.7 ps. The SRAM pins come 14.6 ps earlier, but
the estimate still puts ``u_rpl0`` at 356.2 ps and the latest register at
348.2 ps. The tree step's estimate stood 9 to 15 ps above the routed
figures of the same builds. In the DDR5-7200 grade the response arm keeps
its full-size last buffer and arrives 12.2 ps earlier, and the spread falls
from 10.9 to 7.9 ps. In the derivative the new step is worse on this
estimate. The hub was sized for the response arm, as the latest when it
was sized, and aims the arms at 152.0 ps. The replay arm, padded toward that
aim, ends at 153.0 ps, while the response arm ends at 141.7 ps, so the
spread grows from 3.7 to 11.3 ps. This was not traced further. The header
pins arrive 14.4 ps later than before. The old step
hung the header gates straight on the root net of the response branch's
leaf tree, and the new one on the SRAM tap with two buffers, aiming at the
registers' mean latency less 10 ps. Both stay inside the limits on the
routed layout.

Release layouts
---------------

The routed figures are the target checks' clock section on each recovered
layout of the release run of ``5f3a759`` (run record of release 1.7), and
for release 1.6 that of builds ``v16`` and ``v16_7200``. Times in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ufp``, 1.6 / 1.7
     - ``ufp_7200``, 1.6 / 1.7
     - ``ufp_r2``, 1.7
   * - trunk arrival at the response gate, midpoint
     - 154.9 / 138.7
     - 141.4 / 129.4
     - 131.2
   * - trunk arrivals, spread (limit 25)
     - 131.9 to 154.9, 23.0 / 138.7 to 140.8, 2.1
     - 129.1 to 141.4, 12.2 / 129.4 to 136.7, 7.3
     - 131.2 to 142.9, 11.6
   * - latest register
     - 346.6 / 333.3
     - 315.1 / 317.0
     - 343.0
   * - latest SRAM pin
     - 357.5 (``u_hdr_lo``) / 341.4 (``u_rpl0``)
     - 337.6 (``u_rpl3``) / 337.3 (``u_rpl3``)
     - 330.7 (``u_hdr_lo``)
   * - core_clk insertion with SRAM pins (limit 350)
     - 357.5 / 341.4
     - 337.6 / 337.3
     - 343.0
   * - core_clk skew (limit 80)
     - 34.7 / 22.0
     - 19.1 / 23.3
     - 24.5
   * - least SRAM gate enable setup at SS
     - not recorded / 80.1 (``u_rpl1``)
     - not recorded / 46.9 (``u_rpl2``)
     - 95.4 (``u_hdr_lo``)

Every configuration now meets the 350 ps limit with its SRAM pins, and the
base grade's trunk spread fell from 23.0 to 2.1 ps. The SRAM line holds at
every gate input (at most 284.7 ps) and every pin (at most 341.4 ps). The
outer replay macros of the speed grades (``u_rpl0`` and ``u_rpl3``) reach
the line's edge. They stand furthest from the replay gate, and their pins
arrive 25 to 31 ps after their aim, where every other SRAM pin is at or
before it. The enables keep at least 46.9 ps of setup at SS, the least in
the DDR5-7200 grade, whose shorter period takes most of the margin that
release 1.6's placement of the gates left.

Release 1.6's enable slacks on the routed layouts were not written down,
and the 1.6 column of the CTS table is from a rerun of its tree step, not
from the release build. The CTS figures are estimates of the tree step,
and the routed ones the flow's extraction. The hand-off's report on the
final layout (clock tree page) gives the same insertion, latest register
and trunk figures for all three builds.
