Clock insertion and skew margins
================================

The routed core_clk insertion delay stood at 342 to 346 ps against the
limit of 350 ps, and the frame-rule RTL of commit ``4cb6544`` took it to
368.1 ps with the scripts of ``48e7c64``. This record finds what sets it
and how the clock tree now keeps about 20 ps in hand. All figures are the
flow's own clock report at the slow corner after routing, unless marked
as sign-off.

What sets the insertion delay
-----------------------------

The latest register of core_clk is reached through the trunk, a regional
gate and that gate's leaf tree. Every other branch is then padded up to
the latest one, so the deepest leaf tree sets the whole clock.

.. list-table:: Parts of the latest path at the slow corner, scripts of ``48e7c64``
   :header-rows: 1

   * - Part
     - ``48e7c64`` RTL
     - ``4cb6544`` RTL
   * - trunk to the gates (midway, window 120 to 170 ps)
     - 125.6 to 133.0 ps
     - 122.8 to 129.7 ps
   * - gate (ICGx1, RVT)
     - 24.2 to 34.1 ps
     - 26.3 to 37.9 ps
   * - leaf tree, latest (column ``leaf hi``)
     - 163.6 to 176.3 ps
     - 179.4 to 200.1 ps
   * - insertion delay
     - 346.3 ps
     - 368.1 ps

The trunk cannot give much, as it sits 3 to 10 ps above the floor of its
window after routing. The leaf trees can: with the new RTL the replay
gate stood at the centroid of its 1,370 flops, at (43.5, 66.2) um, while
126 of them sit in the east replay bay up to 180 um away. Its tree was 5
levels deep and reached its flops after 175.6 to 179.9 ps, against 144 to
155 ps for the 2,915 flops of the assembly region, and everything else was
padded to it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - each gate at the point whose farthest flop is nearest, in place of
       its flops' centroid
     - the farthest flop sets a balanced tree's latency. Farthest flop:
       replay 180 to 117 um, assembly 115 to 98 um, response 92 to 71 um,
       ingress 72 to 57 um. The replay tree came to 151 to 157 ps
   * - ICGx2 in LVT for the gates, which the netlist has as ICGx1 in RVT
     - gate delay 26 to 38 ps down to 19 to 22 ps
   * - on core_clk a balancing pad no longer passes its aim (it could by
       6 ps)
     - a pad that overshot on two branches set the insertion delay 11 ps
       above the latest natural branch in one trial
   * - trunk aim 140 to 146 ps at the tree's estimate
     - routing took 9 to 17 ps off the estimate, which left the trunk
       3.5 ps above its floor at 140

Trials that were not kept, each as the tree's estimate of the insertion
delay against 332.9 ps for the kept settings at the same trunk aim: only
LVT buffers for the tree (361.0 ps), sink clusters of 20 (364.5 ps),
clusters of 28 within 30 um (336.5 ps), a slew aim of 25 ps (371.4 ps),
and gates ICGx1 LVT (342.2 ps), ICGx3 LVT (334.4 ps) and ICGx2 RVT
(356.6 ps). The tree builder's own choices gave the shortest trees.

mem_clk
-------

The README's 75.4 ps in the row for mem_clk and ring_clk is ring_clk's
insertion delay, not mem_clk's skew. mem_clk's skew was 5.2 ps in build
``full``, 5.6 ps in ``d2`` on ``48e7c64``, and 13.8 ps with the new RTL
on the old scripts. It is set by two branches from the pin: the local
gate of the input register (266 flops) behind its own buffer, and the
ungated branch (487 flops) behind the root buffer, which a pad lifts to
the gate's branch. The FIFO macros' write clocks take short chains from
the ungated branch, aimed 10 ps ahead of the registers' mean latency, and
count in no skew figure. With the changes above the
local gate also stands at its flops' farthest-flop point and is an ICGx2
in LVT; its pads may still pass their aim by 6 ps, since mem_clk's
insertion delay is far from its limit.

Results
-------

Builds on commit ``4cb6544``. ``d2b`` holds every change, with the hold
fix of the scan-input record and the power grid of the working tree at the
time, which differs from the committed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Scripts of ``48e7c64``
     - ``d2b``
   * - core_clk insertion delay
     - 368.1 ps
     - 328.1 ps
   * - core_clk skew
     - 29.8 ps
     - 27.0 ps
   * - mem_clk insertion delay, skew
     - 175.0 ps, 13.8 ps
     - 170.2 ps, 5.7 ps
   * - ring_clk insertion delay, skew
     - 82.6 ps, 2.0 ps
     - 85.2 ps, 2.5 ps
   * - trunk arrival at the gates, spread
     - 122.8 to 129.7 ps, 6.9 ps
     - 133.4 to 136.8 ps, 3.4 ps
   * - gate delay
     - 26.3 to 37.9 ps
     - 18.8 to 22.3 ps
   * - core_clk flops behind a regional gate
     - 93.4%
     - 93.4%
   * - sign-off mean clock latency / skew, SS
     - not run
     - 297.6 / 26.8 ps
   * - sign-off setup / hold slack, SS / FF, both modes
     - not run
     - 53.3 / 16.0 ps

The scan shift through every chain and the four-state reset run passed
on ``d2b``'s final netlist, where the kit's model serves for the ICGx2.
With the trunk aim at 140 ps (build ``d2``, committed grid) the insertion
delay was 320.5 ps and the trunk 123.5 to 130.2 ps; a first ``d2b`` with
an aim of 148 ps gave 340.3 ps, where two pads passed the replay branch.
The enable flop of the replay gate came to stand 17 um from its gate,
where the gate's new place is crowded; its setup slack is 548 ps.
Insertion delay still varies by about 10 ps from run to run with the pads
that balance the branches, and the replay region's split between its two
bays remains the deepest tree. A copy of the replay gate for the east bay
would shorten it, but the plan has one gate for each region.
