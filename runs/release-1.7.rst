Release 1.7: clean-clone sign-off of three configurations
=========================================================

Release 1.7 was built twice from clean clones with an empty ``build/``,
four threads throughout. Each run synthesized the three configurations,
laid them out side by side (the base grade ``ufp``, DDR5-7200 ``ufp_7200``
and the derivative ``ufp_r2``), ran sign-off on each in turn and every own
check of each.

First run
---------

A clean clone of ``5f3a759`` ran ``make signoff FLOW_THREADS=4``. The
base grade and DDR5-7200 passed sign-off, with their records of release
1.6 (every main figure within 2%), and every own check. The derivative
passed every check of sign-off but ``record``, since ``runs/signoff.csv``
had no row for it, and every own check::

   SIGNOFF FAIL ufp_r2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
     ERROR record       0 of 1 items passed, 0 s
       error run: runs/signoff.csv has no row for ufp_r2: run once with --record, and commit it
   signoff ufp_r2: failed: sign-off
   SIGNOFF PASS ufp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff ufp: sign-off and the own checks passed
   SIGNOFF PASS ufp_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff ufp_7200: sign-off and the own checks passed

``signoff run signoff/ufp_r2.toml --record`` on the derivative's build of
the same clone then wrote its row (``SIGNOFF PASS ufp_r2``, record not
compared), which commit ``b5e3793`` holds. That commit changes only
``runs/signoff.csv`` against ``5f3a759``.

Release run
-----------

A second clean clone, of ``b5e3793``, ran ``make signoff FLOW_THREADS=4
SIGNOFF_FLAGS=--release``, so that each configuration's sign-off ran at the
release bars (nothing open, mutants counted by the testbench alone) in the
same run as its flow and own checks. It took 131 minutes, with CI
running beside it for part of the time. The synthesized netlists, final
DEF, final netlists and recovered SPEF of all three configurations equal
those of the first run byte for byte, so the derivative's record check
compared its figures with a record made from an equal layout.

::

   SIGNOFF PASS ufp_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     goals 8 of 8, record 25 of 25, mutants 28 of 30 and 19 of 20 (testbench alone)
   signoff ufp_r2: sign-off and the own checks passed
     target checks: 7 of 7 passed; Verdict: EQUIVALENT (exit 0); SCAN PASS, RESET PASS
     latency: fifo_to_phy_cycles 5, limit 8; match_to_bad_cycles 1, limit 1   (RTL and final netlist)
     FIGURE status_sets_checked 1032, status_sets_mixed 0; sram_gate_macros 12
     FIGURE restart_resets_checked 24 (memory), 16 (core)
     handoff: every view read back
     sync resolution: 38 pairs of 38 first stages in 13 synchronizers, least slack 742.8 ps (core_clk)
   SIGNOFF PASS ufp: 30 passed; not applicable: antenna, rebuilt, levels, faults
     goals 8 of 8, record 25 of 25, mutants 28 of 30 and 19 of 20 (testbench alone)
   signoff ufp: sign-off and the own checks passed
     target checks: 7 of 7 passed; Verdict: EQUIVALENT (exit 0); SCAN PASS, RESET PASS
     latency: fifo_to_phy_cycles 5, limit 8; match_to_bad_cycles 1, limit 1   (RTL and final netlist)
     FIGURE status_sets_checked 1032, status_sets_mixed 0; sram_gate_macros 14
     FIGURE restart_resets_checked 24 (memory), 16 (core)
     handoff: every view read back
     sync resolution: 38 pairs of 38 first stages in 13 synchronizers, least slack 736.4 ps (core_clk)
   SIGNOFF PASS ufp_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults
     goals 8 of 8, record 25 of 25, mutants 28 of 30 and 19 of 20 (testbench alone)
   signoff ufp_7200: sign-off and the own checks passed
     target checks: 7 of 7 passed; Verdict: EQUIVALENT (exit 0); SCAN PASS, RESET PASS
     latency: fifo_to_phy_cycles 5, limit 8; match_to_bad_cycles 1, limit 1   (RTL and final netlist)
     FIGURE status_sets_checked 1013, status_sets_mixed 0; sram_gate_macros 14
     FIGURE restart_resets_checked 24 (memory), 16 (core)
     handoff: every view read back
     sync resolution: 38 pairs of 38 first stages in 13 synchronizers, least slack 636.8 ps (core_clk)
   signoff: the three configurations passed sign-off and the own checks

The path classes of the base grade at global route found core_clk's
insertion outside the flow's limits there (352.7 ps at the SRAM pin of
``u_rpl0``, on the router's estimate). On the final extraction it is within
them, as the target checks and the clock tree report find (341.4 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ufp``
     - ``ufp_7200``
     - ``ufp_r2``
     - Release 1.6, ``ufp``
   * - synthesized cells (``synth_cells``)
     - 29,551
     - 29,792
     - 30,177
     - 29,551
   * - setup func SS / TT / FF, shift SS (sign-off)
     - 34.9 / 182.8 / 257.0 / 4,584 ps
     - 29.7 / 157.2 / 222.8 / 4,600 ps
     - 29.7 / 184.4 / 263.5 / 4,504 ps
     - 32.4 / 182.3 / 254.5 / 4,558 ps
   * - hold func and shift SS / FF (sign-off)
     - 39.5 / 12.9 ps
     - 41.7 / 13.2 ps
     - 34.7 / 13.8 ps
     - 39.0 / 14.0 ps
   * - power, workload, TT (goal)
     - 79.20 mW (80.0)
     - 88.42 mW (90.0)
     - 75.89 mW (76.9)
     - 79.26 mW (80.0)
   * - static IR drop, VDD / VSS
     - 1.04% / 0.93%
     - 1.09% / 1.04%
     - 0.77% / 1.17%
     - 1.38% / 0.93%
   * - core_clk insertion with SRAM pins / skew
     - 341.4 / 22.0 ps
     - 337.3 / 23.3 ps
     - 343.0 / 24.5 ps
     - 357.5 / 34.7 ps
   * - trunk spread
     - 2.1 ps
     - 7.3 ps
     - 11.6 ps
     - 23.0 ps
   * - standard-cell leakage at SS (limit)
     - 71.44 uW (75)
     - 81.06 uW (87)
     - 69.99 uW (75)
     - 73.5 uW (75)
   * - idle power, whole block, SS / idle ratio
     - 2.74 mW / 8.3%
     - 2.87 mW / 8.1%
     - 2.41 mW / 8.0%
     - 2.72 mW / 8.2%
   * - spares unused, worst reach
     - 400 of 400, 19.45 um
     - 400 of 400, 19.45 um
     - 480 of 480, 16.79 um
     - 400 of 400, 19.45 um
   * - mutants at the release bars, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The figures are those of the first run's builds, which the release run
rebuilt equal. The target checks read the recovered layouts, sign-off its
own extraction of the final ones.

Commits after ``b5e3793``
-------------------------

The commits after ``b5e3793`` change documents, records, pictures, the
order of CI's steps, the power breakdown's reading of negative internal
power and its default limits, and a comment in ``signoff/ufp_r2.toml``.
None is an input of a layout or of a check that ``make signoff`` runs. The
Makefile's change is to the ``ci`` target alone, and the change to the
derivative's sign-off configuration is a comment.

What was not run
----------------

CI ran twice beside the release run, passing both times: on ``956614a`` in
21.3 minutes, with the sign-off groups one after another, and on the
commit that runs them side by side (``a5bcb8e``) in 13.3 minutes. The phase sweep
ran on the RTL before these runs (verification page) and not on these
builds. The layouts were not used in a chip.
