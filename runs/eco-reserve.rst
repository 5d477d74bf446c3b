Recovery stage at the ECO reserve
=================================

Release 1.3 keeps 25 ps of setup at the slow corner after the recovery
stage for a metal-only ECO. The stage was run at a setup margin of 25 ps on
the routed trial ``fpA1`` (floorplan ``straddle``, run record
``floorplan-trials.rst``), whose eco stage left 53.6 ps of setup at SS and
16.9 ps of hold at FF on the flow's extraction.

First attempt
-------------

The threshold swap took the leakage at the slow corner from 89.6 to 73.6
uW, with the worst setup at exactly 25.0 ps after it, and the downsizing
resized 3,247 cells in four bins. Routing their nets anew then stopped the
stage:

::

   recover: round 1, 3247 cells changed, 5833 nets to route, 5833 of them routed before
   Error: recover.tcl, 541 recover: 3 ends under the margins that no change of this stage explains

Every resize was taken back and three ends stayed under the margin. The
swap step had left thousands of paths just above 25 ps, and the new wires
of the resized cells' nets took a little from some of them through their
coupling, with no resize near those ends to blame. The stage now takes
back an earlier swap on such an end (on its path, beside it, or in its
fan-in cone), which needs no new route. Its first version traced the fan-in
cone of every end at once and held the third swap bin for many minutes; the
cone is now traced only when the path and its neighbours hold no change
(commit ``18cff52``).

Second attempt and correlation
------------------------------

.. list-table:: Recovery stage on ``fpA1``, leakage in uW, slack in ps
   :header-rows: 1

   * - Step
     - Cells
     - SS leakage
     - TT leakage
     - LVT cells
     - Setup SS
     - Hold FF
   * - in
     - 
     - 89.58
     - 7.63
     - 3,142
     - 53.6
     - 16.9
   * - swap
     - 2,077
     - 73.61
     - 5.89
     - 1,065
     - 25.0
     - 16.9
   * - size
     - 0
     - 73.68
     - 5.89
     - 1,077
     - 26.5
     - 16.7

The downsizing again gave everything back after routing (its net result
is no resized cell, and twelve swaps were taken back), so at this margin
the swap alone recovers the leakage, 17% below the stage's input and within
the 75 uW target. ``signoff run --only slack`` on the trial's final layout
(out folder ``fpA1/signoff/slack``) read setup 35.0 ps at SS and hold 15.8
ps at FF, so sign-off reads setup 8.5 ps above the flow and hold 0.9 ps
below it. On release 1.2's layout the flow read setup 3.6 ps below sign-off
and on release 1.1's 9 ps below, never above. The stage's setup margin
therefore stays at the reserve, 25 ps, with the correlation as its guard,
and the hold margin stays at 5 ps.
