Trial synthesis and the choice of TRACKED_FLITS
===============================================

The whole RTL was synthesized at the slow corner with ``TRACKED_FLITS`` at
24, 32 and 48 and carried through placement (builds ``h7_tf24``, ``h7`` and
``h7_tf48``, RTL of commit ``0f5780a``). Placed instances include 3,673 tap
cells and the ten macros.

.. list-table::
   :header-rows: 1

   * - TRACKED_FLITS
     - Synthesized cells
     - Registers
     - Placed instances
   * - 24
     - 25,713
     - 5,833
     - 31,460
   * - 32
     - 26,840
     - 6,012
     - 32,664
   * - 48
     - 28,943
     - 6,364
     - 34,835

The plan expected about 50,000 placed instances. The block comes out about
30% smaller, mostly because the standard-cell area estimate of 6,500 um2 was
high: the measured area with scan and taps is 4,550 um2 at 32 entries. No
value in the accepted range comes near 50,000, so ``TRACKED_FLITS`` is set
to 48, the nearest. No logic is added to reach a size; the shortfall is
listed as open.

At 48 entries every bench run passes, with 999 port beats and 1,000 read
beats per 1,000 cycles and a peak of 21 unreleased flits, so the extra
entries cost area and give headroom for a longer window, not throughput.
