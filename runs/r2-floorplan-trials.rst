Floorplan trials of the derivative
==================================

The derivative's two replay macros (fakeram7_256x256) are 33.25 by 84 um,
with all 525 pins on one vertical 84 um edge on M4 and obstructions on M1
to M4. The derivative keeps the base grade's die, core and pins, so the
core is 162.43 by 108.27 um (die x 2.16 to 164.59 um, y 2.16 to 110.43 um)
and the frozen pins bound the plan. Every macro keeps its pin edge vertical
(R0 or MY), has a 2 um halo, and stands flush with a core edge or at least
14 um clear of it. A replay macro leaves 24.27 um of the core's height,
less than the 28 um that 14 um on both sides would need, so it must stand
flush with the north or the south edge.

The PHY pins stand on the south edge at x 35.3 to 48.9, 71.7 to 72.8, 81.5
to 96.9, 112.5 and 118.5 to 127.7 um, and no macro halo may cover them.
Flush in the south-west corner the macro alone ends at 35.41 um, 0.07 um
past the first PHY pin. None of the gaps between the PHY spans is as wide
as a macro with both halos (37.25 um), and only the east corner (36.9 um
from 127.7 um to the core's edge) takes a macro with its one inner halo. On
the north edge the read-data pins span x 47.4 to 118.9 um, which leaves
room only for a macro flush with the west or east edge. The legal places
are therefore the north-west, north-east and south-east corners. Two macros
on the east edge would need 168 um of height, so the pairs are north-west
with north-east and north-west with south-east. The west macro is MY with
its pins east, the east one R0 with its pins west, and the two pin edges
stand 95.9 um apart (x 35.41 and 131.33 um).

Three plans were tried:

``north``
   Both replay macros flush with the north edge, y 26.40 to 110.40 um. The
   FIFO macros keep the base grade's places, flush north under the read
   data pins, so the back of a FIFO macro stands 4.2 um in front of the top
   28 um of each replay pin edge.
``diagonal``
   The west macro flush north as above, the east one flush south (y 2.16
   to 86.16 um). FIFO macros at the base grade's places, so the top 28 um
   of the north-west pin edge again face a FIFO macro's back 4.2 um away.
``diagonal_column``
   The replay macros of ``diagonal``, with the four FIFO macros in a
   central column. Each pair stands back to back across the core's centre
   line (x 83.38 um), 4 um apart, the left macro R0 with its pins west and
   the right one MY with its pins east. The upper pair is flush north and
   the lower pair stands at y 50.40 um. Both replay pin edges then face an
   open bay 37.6 um deep over their full 84 um.

In all three the response queue's two macros stand side by side at the
base grade's x places (2.16 and 20.79 um, MY) under the north-west replay
macro, lifted to y 16.176 um, 14.016 um clear of the south edge. Flush with
that edge the pair's halo would reach x 37.42 um, over the first PHY pins at
35.34 um. The 0.22 um left between the pair's halo and the replay macro's is
too narrow for a row and stays empty. The east replay macro stands at x
131.328 um, on the site grid.

Every plan was placed from one synthesized netlist (30,185 cells, with the
SRAM derate on the 256x256 views, build ``fp_r2/diagonal/synth``, the same
netlist in every plan's build). Builds ``fp_r2/north``, ``fp_r2/diagonal``
and ``fp_r2/diagonal_column`` ran ``make grt image`` with
``DESIGN=design_r2.json`` and ``FLOW_MACRO_PLAN`` set to the plan, at four
threads, with ``69b833e``'s floorplan in the work tree and release 1.6's
tree step. That is seed 1. Seeds 2 and 3 (``seed2`` and ``seed3`` in each
build) reran placement, the tree and global route from the plan's
``3_pdn.odb`` with another random seed for the placer, through a script
kept in ``fp_r2/measure`` and not in the project. Build ``v16`` is release
1.6's base grade at global route, for reference.

Results
-------

.. list-table:: Placement, tree and global route, setup at SS and hold at FF, times in ps
   :header-rows: 1

   * - Figure
     - ``north``
     - ``diagonal``
     - ``diagonal_column``
     - ``v16`` (base)
   * - placement overflow (density 0.62) / utilization, seed 1
     - 0.0988 / 67.9%
     - 0.0996 / 68.0%
     - 0.0986 / 67.9%
     - 0.0999 / 67.6%
   * - setup / total negative after placement, ideal clocks, seed 1
     - 5.7 / 0
     - 35.8 / 0
     - -35.0 / -83.4
     - 14.8 / 0
   * - setup after placement, seeds 2 and 3
     - 13.9, -2.7 (total -9.1)
     - 42.2, 11.4
     - 8.6, 36.9
     -
   * - setup after global route, seeds 1, 2, 3 (total negative 0 in all)
     - 59.6, 59.4, 25.1
     - 32.4, 37.9, 43.5
     - 40.6, 45.2, 32.3
     - 59.7
   * - hold at FF after global route (step margin 18), seeds 1, 2, 3
     - 15.2, 17.7, 18.0
     - 18.0, 18.0, 18.0
     - 18.0, 18.0, 18.0
     - 18.0
   * - overflow / wire length after global route, seed 1
     - 0 / 352,210 um
     - 0 / 338,644 um
     - 0 / 338,638 um
     - 0 / 369,630 um
   * - router's tightest area, seeds 1, 2, 3
     - 95, 92, 91%, each at the north-east pin edge
     - 89, 88, 86%, each 3 to 7 um in front of the north-west pin edge
     - 91% over the north-west macro by the west pins, 115% over the
       header pair, 94% 2 to 5 um in front of the north-west pin edge
     - 118%
   * - 10 um strip in front of each replay pin edge, seed 1: use / worst
       gcell / gcells over 80%
     - NW 44 / 97 / 10.9%, NE 44 / 93 / 13.7%
     - NW 45 / 97 / 11.8%, SE 31 / 92 / 0.8%
     - NW 34 / 63 / 0%, SE 32 / 62 / 0%
     - 25 to 43 / 56 to 97 / 0 to 2.7%
   * - strip gcells over 80%, seeds 2 and 3
     - NW 10.9, 11.0%, NE 14.1, 13.9%
     - NW 9.9, 11.8%, SE 0.8, 0.7%
     - 0% on both edges
     -
   * - trunk arrival (late edge) at ingress, replay, assembly, response,
       seed 1
     - 149.4, 150.5, 152.9, 164.2
     - 136.7, 148.9, 133.1, 142.6
     - 154.0, 155.3, 150.5, 156.7
     - 150.0, 154.8, 147.9, 174.0
   * - trunk spread (limit 25), seeds 1, 2, 3
     - 14.2, 20.9, 33.2
     - 14.9, 14.5, 5.7
     - 5.9, 5.3, 7.9
     - 25.2
   * - core_clk insertion (limit 350), seeds 1, 2, 3
     - 330.2, 331.7, 322.6
     - 322.8, 317.5, 332.7
     - 351.2, 331.0, 357.1
     - 368.6
   * - mem_clk insertion, seeds 1, 2, 3
     - 226.1, 164.8, 160.1
     - 155.4, 170.4, 154.6
     - 167.2, 161.2, 189.7
     - 161.1
   * - spare clusters / worst reach (limit 25 um)
     - 25 / 21.23 um
     - 27 / 19.45 um
     - 24 / 16.79 um
     - 20
   * - pins behind a replay macro
     - NW all 81 west pins, NE 129 east pins (every ``ring_`` pin,
       ``scan_en``, 16 ``scan_out``, 8 ``scan_in``)
     - NW 81 west pins, SE 8 ``scan_in``
     - NW 81 west pins, SE 8 ``scan_in``
     - 1 ``phy_data``, 8 ``scan_in``
   * - north pins behind a FIFO macro
     - 33
     - 33
     - 15
     - 33

Setup and hold are the flow's step summaries (``reports/4_place_summary.rpt``
and ``reports/6_grt_summary.rpt``), and the clock figures its clock reports
at global route (``reports/6_grt_clock.rpt``). The strip is 10 um deep along
a replay macro's whole pin edge. Its use is the routing usage over the
capacity of all layers in its gcells, read from each ``6_grt.odb`` by
scripts kept in ``fp_r2/measure`` (table ``figures.txt`` and heat maps
there). The spare figures come from the floorplan log and the spare check,
and the pin counts from the floorplan check.

Every plan routed globally with no overflow, and every seed met setup at SS
after global route. The placement step's worst paths were the CRC fold
from T into the skid, twin and output registers in all three plans. Seed 1
of ``diagonal_column`` missed by 35.0 ps there before any repair, inside the
goal of -47.1 ps that the summary prints and no step acts on, and the
repair of the tree and global-route steps took it to 40.6 ps:

::

   worst setup slack -35.0 ps (goal -47.1 ps), total negative -83.4 ps
        -35.0  core_clk   u_transmit.t_crc[178]$_DFFE_PP_/QN -> u_transmit.skid_data[254]$_DFFE_PP_/D
        -29.1  core_clk   u_transmit.t_crc[178]$_DFFE_PP_/QN -> u_transmit.twin_data[254]$_DFFE_PP_/D
        -19.3  core_clk   u_transmit.t_crc[178]$_DFFE_PP_/QN -> u_transmit.o_data[254]$_SDFFE_PP0P_/D

   slow: worst setup slack 40.6 ps, total negative 0.0 ps, worst hold slack 41.9 ps
   fast: worst setup slack 257.5 ps, total negative 0.0 ps, worst hold slack 18.0 ps

The other two seeds of that plan placed at 8.6 and 36.9 ps, so the miss
comes and goes with the seed.

Congestion in front of the pin edges
------------------------------------

Each replay pin edge carries 256 write data and 256 read data pins, its
128-bit slice of both beats, besides address and controls. In ``north`` and
``diagonal`` the strip in front of the north-west edge stands at 44 to 46%
use, with about 10 to 12% of its gcells over 80% in every seed. ``north``
has the same in front of the north-east edge (13.7 to 14.1%), and in all
six runs of those two plans the router's tightest area lay at one of these
edges or in its strip. The south-east edge of ``diagonal``, whose top 3.7
um alone faces a FIFO macro, stays at 31 to 33% use with under 1% over
80%. In ``diagonal_column`` neither strip went over 80% in any gcell of any
seed, and its worst gcell there read 72%. Its tightest area lay elsewhere in
seeds 1 and 2 (over the north-west macro, where the west pins route, and
over the header pair). In seed 3 it was a single spot 2.2 um in front of
the north-west edge (94%), which the strip's all-layer figure puts below
80%. The base grade's own four edges range from 0 to 2.7% over 80%, and
all three plans use less wire than the base layout.

In every plan the north-west macro stands between the 81 west pins
(``ack_``, ``crd_`` and ``rsp_``) and the core, so those nets must cross
it above its obstructions on M1 to M4. ``north`` also hides the 129 east
pins behind its north-east macro. The two diagonal plans hide only 8
``scan_in`` pins behind the south-east macro.

Clock
-----

The trials ran release 1.6's tree step, before the SRAM line of the
insertion budget, so their clock figures compare the plans and do not
predict the derivative's final tree. ``diagonal_column`` balanced the trunk
best, with a spread of 5 to 8 ps in every seed. ``north`` reached 33.2 ps
in seed 3, over the 25 ps limit. ``diagonal`` had the least core_clk
insertion (317.5 to 332.7 ps). ``diagonal_column`` read 331.0 to 357.1 ps,
over the 350 ps limit in seeds 1 and 3. Release 1.6's base layout stood at
368.6 ps at the same stage and at 346.2 ps after the eco step
(``reports/7_eco_clock.rpt`` in build ``v16``). ``north``'s mem_clk insertion
of 226.1 ps in seed 1 did not recur in seeds 2 and 3.

Choice
------

``diagonal_column`` is the derivative's plan (``replay_plan`` in the flow
settings). It is the only plan whose replay pin edges face an open bay over
their full height, and no gcell in front of either edge passed 80% in any
seed. Its trunk is the best balanced, setup after global route was 32.3 to
45.2 ps in every seed with the FF hold margin kept, and it has the fewest
north pins behind a FIFO macro. Its risks are the placement miss of seed 1
and the highest insertion of the three plans on the old tree step.
``diagonal`` is a close second. It hides the same pins and has less
insertion, but its north-west strip is as crowded as ``north``'s.
``north`` also hides the 129 east pins and fell below the 18 ps hold margin
at FF in seeds 1 and 2 (15.2 and 17.7 ps).

Mapping of the replay bits
--------------------------

None of the legal plans puts the two replay pin edges across one channel.
In ``north`` they face each other 95.9 um apart, with the FIFO macros and
the central column between them, and in the diagonal plans they stand in
opposite corners. A beat mapping (beat 0 in one macro, beat 1 in the
other) would have every twin bit drive a write pin on both macros and every
replay capture bit take one read pin from each, about 768 nets across the
central column. It was therefore not laid out, and every trial ran the
bit-slice mapping that the microarchitecture page describes (Replay memory
of the derivative).

Checks on the trials
--------------------

The floorplan check passed its 23 checks on each plan's ``4_place.def``
with ``FLOW_MACRO_PLAN`` set to the plan, and the spare check passed its 12
figures on each ``6_grt.def`` against the plan's ``1_floorplan.def``, with
every spare cell unused, fixed and in place. On ``diagonal_column``'s placed
DEF, ``signoff run --early`` passed lock, placement (taps), constrained,
exceptions and sdc (``SIGNOFF PARTIAL``, 5 passed, log ``early.log`` in the
build).

Pictures of the placed trials (seed 1), cells grey, macros green:

.. image:: images/r2-floorplan-north.png

.. image:: images/r2-floorplan-diagonal.png

.. image:: images/r2-floorplan-diagonal_column.png

Not checked
-----------

No plan was routed in detail, so there is no router marker count, no
extraction and no sign-off timing, and neither power nor IR drop was
analysed. The clock tree was release 1.6's, so the trunk, insertion and
SRAM clock figures will change with the derivative's own tree step. Only
seed 1 of each plan was built by the flow's own targets. The strip figures
come from a script outside the project and are not a check of the flow.
The equivalence checker did not run on the trials. The spare count of 24
clusters is the trial's, and the final count is the one that the
derivative's own layout derives.
