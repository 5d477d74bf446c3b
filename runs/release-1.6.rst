Release 1.6: clean-clone sign-off of both speed grades
======================================================

Release 1.6 was built and signed off from a clean clone of commit
``3353ae0`` with an empty ``build/``, four threads throughout. One ``make
signoff FLOW_THREADS=4`` synthesized the RTL with the header refill at each
grade's clocks, laid both grades out side by side on the shared footprint,
ran sign-off on each in turn and every own check of each grade. It took
54 minutes, with CI running beside it for part of the time.

The run
-------

The synthesized netlists, the final DEF, netlists, extracted parasitics
and abstracts of both grades equal those of the work tree's builds ``v16``
and ``v16_7200`` byte for byte, and the GDS files differ only in the write
times of their headers. Those builds were made at the same commit's flow inputs and recorded
with ``--record`` (``runs/signoff.csv`` of ``3353ae0``), so this run's
``record`` check compared its figures with a record made before it. The
commits after ``3353ae0`` change documents, records, the floorplan check of
CI and ``tools/README.rst``, none an input of a layout.

::

   SIGNOFF PASS ufp_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults
     frozen 4 of 4, goals 8 of 8, record 25 of 25
   signoff ufp_7200: sign-off and the own checks passed
     target checks: 7 of 7 passed; Verdict: EQUIVALENT (exit 0); SCAN PASS, RESET PASS
     latency: fifo_to_phy_cycles 5, limit 8; match_to_bad_cycles 1, limit 1   (RTL and final netlist)
     FIGURE status_sets_checked 1013, status_sets_mixed 0, status_phases_reached 36
     FIGURE restart_resets_checked 24 (memory), 16 (core)
     handoff: every view read back
     sync resolution: 38 pairs of 38 first stages in 13 synchronizers, least slack 637.5 ps at u_config_sync.u_sync.meta[0] (core_clk)
   SIGNOFF PASS ufp: 30 passed; not applicable: antenna, rebuilt, levels, faults
     frozen 4 of 4, goals 8 of 8, record 25 of 25
   signoff ufp: sign-off and the own checks passed
     target checks: 7 of 7 passed; Verdict: EQUIVALENT (exit 0); SCAN PASS, RESET PASS
     latency: fifo_to_phy_cycles 5, limit 8; match_to_bad_cycles 1, limit 1   (RTL and final netlist)
     FIGURE status_sets_checked 1032, status_sets_mixed 0, status_phases_reached 36
     FIGURE restart_resets_checked 24 (memory), 16 (core)
     handoff: every view read back
     sync resolution: 38 pairs of 38 first stages in 13 synchronizers, least slack 736.8 ps at u_ring_reset_core_sync.stages[0] (core_clk)
   signoff: both grades passed sign-off and the own checks

The path classes of the base grade at global route found the clock
outside the flow's limits there (trunk spread 25.6 ps, core_clk insertion
370.5 ps on the router's estimate); on the final extraction both are within
them, as the target checks find (23.0 and 346.6 ps).

``signoff run --release`` then ran on each grade's build of the same clone
(out folders ``signoff/release``):

::

   SIGNOFF PASS ufp: 30 passed; not applicable: antenna, rebuilt, levels, faults
     mutants: all 28 of 30 caught (93.3%), control 19 of 20 (95%)
   SIGNOFF PASS ufp_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults
     mutants: all 28 of 30 caught (93.3%), control 19 of 20 (95%)

At the release bars the mutant check counts the testbench alone: 28 of 30
over all modules and 19 of 20 in control logic, at both grades. The
survivors are the restart count (``ufp_ingress_core.sv``, which only the
restart testbench catches), a stuck ``hold_new`` and the core side's ring
reset synchronizer released one edge early, as in release 1.5.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - 1.6, DDR5-6400
     - 1.6, DDR5-7200
   * - synthesized cells (sign-off's count)
     - 28,631
     - 29,551
     - 29,792
   * - setup func SS / FF, shift SS (sign-off)
     - 35.1 / 254.6 / 4,561 ps
     - 32.4 / 254.5 / 4,558 ps
     - 31.0 / 225.2 / 4,633 ps
   * - hold func and shift SS / FF (sign-off)
     - 45.4 / 13.2 ps
     - 39.0 / 14.0 ps
     - 34.5 / 12.8 ps
   * - ``power_mw`` (typical, workload), goal
     - 78.46 mW, 80.0
     - 79.26 mW, 80.0
     - 88.26 mW, 90.0
   * - idle, whole block, slow corner, target
     - 2.67 mW, 5.7
     - 2.72 mW, 5.7
     - 2.84 mW, 6.4
   * - idle to full standard-cell power
     - 8.2%
     - 8.2%
     - 8.0%
   * - standard-cell leakage at SS after recovery, target
     - 73.6 uW, 75
     - 73.5 uW, 75
     - 76.8 uW, 87
   * - RVT / LVT / SLVT cells
     - 35,341 / 1,204 / 0
     - 36,804 / 1,219 / 0
     - 35,952 / 1,639 / 0
   * - core_clk insertion / skew, trunk spread
     - 332.7 / 27.1, 13.2 ps
     - 346.6 / 34.7, 23.0 ps
     - 315.1 / 19.1, 12.2 ps
   * - static IR drop, VDD / VSS
     - 1.11% / 0.93%
     - 1.38% / 0.93%
     - 1.09% / 1.04%
   * - wire length (sign-off)
     - 268,888 um
     - 294,404 um
     - 280,120 um
   * - footprint (``[frozen]`` ports, pins, pin order, outline)
     - its source
     - 4 of 4
     - 4 of 4
   * - spares unused, worst reach
     - 400, 19.45 um
     - 400, 19.45 um
     - 400, 19.45 um
   * - synchronizer resolution, least slack at SS
     - 742.2 ps
     - 736.8 ps
     - 637.5 ps
   * - coverage lines / branches, mutants with the restart bench
     - 100% / 99.7%, 29 of 30
     - 100% / 100%, 29 of 30
     - 100% / 100%, 29 of 30
   * - status sets mixed across core resets, phases reached
     - 0 of 1,031
     - 0 of 1,032, 36 of 36
     - 0 of 1,013, 36 of 36
   * - phase sweep, 600 runs at both grades
     - 596
     - 600
     - 600

The base grade's figures come from sign-off, the project's targets and the
hand-off of this run; its clock figures and leakage are the flow's final
reports, which the target checks read.

What is open
------------

* The base grade stands nearer its targets than release 1.5: power 79.26
  of 80.0 mW, core_clk insertion 346.6 of 350 ps, trunk spread 23.0 of 25
  ps. The placer put the response queue by its pins and header macros, and
  its regional gate further from the hub.
* The size check no longer bounds the starting utilization from above,
  since the outline is the footprint's (verification page, Footprint).
* The open points of release 1.5 that this release did not address stand
  (README): M4-1, the two survivors, E1-4, the SRAM gate testbench on RTL
  only, typical-only SRAM views, views not tried in a chip, antenna rules
  and current density.
