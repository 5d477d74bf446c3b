Outline from the measured area
==============================

The first floorplan sized the core from an estimated 6,500 um2 of standard
cells, which gave 188.2 by 125.6 um. The placed design holds 4,663 um2 of
cells and taps before repair, so the starting utilization was 48.2%
against the 56% that the requirements set, and the die was larger than the
logic needs.

The core is now derived from the measured area (build ``fp``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells and taps before repair
     - 4,663 um2
     - 4,655 um2
   * - core
     - 188.2 x 125.6 um
     - 174.7 x 116.4 um
   * - core area
     - 23,634 um2
     - 20,329 um2
   * - utilization before repair
     - 48.2%
     - 56.0%
   * - placed worst setup slack, slow corner
     - 43.8 ps
     - 0.4 ps
   * - placed worst hold slack (before repair)
     - -6.3 ps
     - 21.3 ps

At 116 um the two header macros no longer fit stacked at the west edge of
the upper band with 14 um clear of the north edge, so they stand side by
side in the north-west corner, flush with the north edge, the first also
flush with the west edge. The west pins keep the edge below them.

The routed layout of this build had no router markers, 16.0 ps of setup
slack at the slow corner and -1.0 and -3.0 ps of hold at the slow and fast
corners, and a core_clk insertion delay of 342 ps against 350. Those hold
misses and the thin insertion margin are the next work on this outline.
