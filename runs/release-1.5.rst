Release 1.5: clean-clone sign-off of the base grade's new layout
================================================================

Release 1.5 was built and signed off from a clean clone of commit
``b397dd0`` with an empty ``build/`` (a link to an empty folder), four
threads throughout. One ``make signoff FLOW_THREADS=4`` synthesized the
rolled-up RTL, laid the DDR5-6400 grade out with release 1.3's flow,
signed it off with every own check, then ran the DDR5-7200 grade's checks
and its trial. It took 44 minutes, with CI and the release bars running beside it for
part of the time.

The run
-------

The synthesized netlist, the final database, DEF and netlist, the hand-off
views and the trial's global route equal those of the work tree's builds
``ufp`` and ``ufp_7200`` byte for byte (build ``ufp`` was made and recorded
with ``--record`` at commit ``149a7b6``, whose release run, ``make signoff``
on a clean clone, had also passed, in 40 minutes; the commits after it
changed two lines of the testbench and documents, none an input of the
layout).

::

   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     goals 8 of 8, record 25 of 25
   target checks: 7 of 7 passed            (spare check: 13 figures, 0 missed, 19.45 um at most)
   Verdict: EQUIVALENT (exit 0)            (final netlist against the RTL)
   SCAN PASS, RESET PASS
   latency: fifo_to_phy_cycles 5, limit 8; match_to_bad_cycles 1, limit 1   (RTL and final netlist)
   FIGURE status_sets_checked 1031, FIGURE status_sets_mixed 0
   FIGURE restart_resets_checked 24 (memory), 16 (core)
   handoff: every view read back
   SIGNOFF PARTIAL ufp_7200 (not signed off): 3 passed          (lock, design, bench)
   SIGNOFF PARTIAL ufp_7200 (not signed off): 4 passed; not applicable: placement   (--early, synthesized netlist)
   signoff: sign-off and the own checks of the base grade passed, and the DDR5-7200 grade's bench and early checks and its trial ran

``signoff run --release`` then ran on the same build (out folder
``signoff/release``):

::

   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the mutant check counts the testbench alone: 28 of 30
over all modules and 19 of 20 in control logic. The survivors are the
restart count (``ufp_ingress_core.sv``, which only the restart testbench
catches), a stuck ``hold_new`` and the core side's ring reset synchronizer
released one edge early, as in release 1.4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - ``WINDOW`` at reset, latest verdict always carried
     - 42, 28 mem_clk cycles (patched copy)
     - 42, 28 mem_clk cycles (RTL)
   * - synthesized cells
     - 28,724 (release 1.3's netlist)
     - 28,631
   * - setup func SS / FF, shift SS (sign-off)
     - 36.1 / 263.4 / 4,614.8 ps
     - 35.1 / 254.6 / 4,561.1 ps
   * - hold func and shift SS / FF (sign-off)
     - 46.6 / 13.3 ps
     - 45.4 / 13.2 ps
   * - ``power_mw`` (typical, workload)
     - 78.70 mW
     - 78.46 mW
   * - idle, whole block, slow corner; standard cells idle / workload
     - 2.68 mW; 1.391 / 17.100 mW (8.1%)
     - 2.67 mW; 1.386 / 16.900 mW (8.2%)
   * - standard-cell leakage, SS / TT
     - 72.8 / 5.8 uW
     - 73.6 / 5.9 uW
   * - core_clk, mem_clk, ring_clk insertion (hand-off report)
     - 323.3, 178.5, 78.3 ps
     - 332.7, 162.4, 76.8 ps
   * - trunk arrival, spread
     - 128.9 to 140.8 ps, 12.0 ps
     - 130.8 to 144.0 ps, 13.2 ps
   * - spare cells
     - 394 unused, 6 used
     - 400 unused, 19.45 um at most from any row place
   * - IR drop VDD / VSS (sign-off)
     - 1.02% / 0.93%
     - 1.11% / 0.93%
   * - wire length (sign-off)
     - 272,175 um
     - 268,888 um
   * - mutants, all / control (release bars: the testbench alone)
     - 29 of 30 / 19 of 20 (28 of 30 alone)
     - 29 of 30 / 19 of 20 (28 of 30 alone)
   * - status sets mixed across a core reset
     - 0 of 1,030
     - 0 of 1,031
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The DDR5-7200 grade in the same run: its bench check passed every run at
0.8366 and 1.111 ns (``SIGNOFF PARTIAL ufp_7200``, lock, design and bench
passed), its early checks on the synthesized netlist passed every item they
judge (``SIGNOFF PARTIAL``, 4 passed, taps not applicable without a
placement), and the trial's global route and classes equal the work tree's
(run record ``ddr5-7200-trial.rst``: worst setup 27.5 ps at SS, worst hold
18.0 ps at FF on global-route parasitics, no class failing).

The layout keeps release 1.3's outline, macro places, pin edges and spare
clusters, but the pin placer put most pins at new places along their edges,
so the hand-off abstract must replace release 1.3's in a chip (integration
notes, Outline and pins). The spare map written from the layout is
unchanged.

Not run
-------

* The DDR5-7200 grade's layout past global route, and its full sign-off,
  which come with its timing push.
* ``make phase-sweep`` is outside ``make signoff``; in the work tree it
  fails the four ``headers`` runs listed in the verification page.
* The views have not been used in a chip.
