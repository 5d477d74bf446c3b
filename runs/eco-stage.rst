Timing ECO after routing
========================

The flow's last timing repair ran on global-route estimates, so a miss
that only extraction shows reached sign-off untouched. The ``eco`` stage
(``flow/eco.tcl``) now stands between routing and the final stage: it
reads ``7_route.odb`` and writes ``7_eco.odb``, which the final stage
reads, and ``make signoff`` runs it on the way.

Each round reads parasitics, counts the endpoints under the hold margin
(5 ps) and the setup margin (0 ps) at both corners, repairs hold and then
setup, places only the new and resized cells, takes the wires off every
net whose pins changed or moved, and routes again incrementally. The first
round reads sign-off's own SPEF files where ``FLOW_PARASITICS`` names
their folder (``SS.spef`` and ``FF.spef``); every other round, and the
default, reads the flow's own extraction. The stage ends when nothing is
under the margins, when a repair changes nothing, or after three rounds.
It stops with an error when the router leaves a marker. With nothing
under the margins the routed layout passes through unchanged. Setup from
``scan_en`` is left out, because the flow leaves that port free while
every sign-off mode holds it constant. The flow's extraction read hold
1.5 to 3 ps better than sign-off's on the same layouts (``d2`` on both
commits), which the hold margin covers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Routed layout
     - Parasitics
     - Worst hold / setup before
     - Rounds, cells added
     - Worst hold after
   * - ``d2`` on ``4cb6544``, scripts of ``48e7c64`` (first try, while
       hold repair still padded ends above the margin)
     - own
     - 1.4 / 45.5 ps
     - 1, 18 buffers and 5 resized
     - 9.5 ps
   * - ``d2`` on ``4cb6544``, gate aim 140 ps
     - own
     - 16.9 / 25.9 ps
     - none
     - 16.9 ps
   * - the same
     - sign-off's, from its run on that build
     - 15.4 / 33.6 ps
     - none
     - 15.4 ps
   * - ``d2b``
     - own
     - 16.9 / 46.8 ps
     - none
     - 16.9 ps
   * - the same, by ``make eco FLOW_PARASITICS=...``
     - sign-off's, from its run on that build
     - 15.9 / 49.5 ps
     - none
     - 15.9 ps
   * - ``d2/eco_demo``: the placement of ``d2``, with the tree, global
       route and route of ``48e7c64``, and the hold margin raised to 12 ps
       in a copy of the settings
     - own
     - 8.9 / 2.1 ps
     - 1, one buffer, two nets routed
     - 16.4 ps

With sign-off's parasitics the stage read sign-off's hold within 0.1 ps
(15.4 and 15.9 ps against 15.4 and 16.0 ps at FF) and its setup within 4
ps. The first try padded every end near the margin as well (680 buffers
for one end under it in the raised-margin run), so the hold repair now
leaves alone the ends that meet the margin, and only new and resized
cells move; the layout tool's options for both stand in the make include.
A round takes 10 to 15 s on four threads.

To see the stage fail, a scratch copy put routing obstructions on M1 to M3
over every cell that the repair added. The stage stopped with

::

   Error: eco_fail.tcl, 211 eco: round 1 left 4 router markers, see build/d2/eco_demo/fail/7_eco_drc.rpt

and wrote no ``7_eco.odb``. That copy is not kept. Setup repair in the
stage has not met a real miss yet, so its rounds are untried on a layout
with setup violations.
