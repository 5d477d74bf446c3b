Release 1.4: clean-clone sign-off of release 1.3 and ECO 2
==========================================================

Release 1.4 was built and signed off from a clean clone of commit
``c8d5120`` with an empty ``build/`` (a link to an empty folder), four
threads throughout. One ``make signoff FLOW_THREADS=4`` built release 1.3
from synthesis to GDS and signed it off, then built ECO 2 on its final
database and signed that off, each with every own check. It took 64
minutes, with CI running beside it for part of the time.

Release 1.3 in the run
----------------------

The synthesized netlist and the final database, DEF and netlist equal
release 1.3's release build byte for byte; the GDS differs only in the
library header's date, and KLayout's layout comparison finds the two equal.

::

   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   target checks: 7 of 7 passed
   Verdict: EQUIVALENT (exit 0)            (final netlist against the RTL)
   SCAN PASS, RESET PASS
   latency: fifo_to_phy_cycles 5, limit 8; match_to_bad_cycles 1, limit 1   (RTL and final netlist)
   FIGURE status_sets_checked 1030, FIGURE status_sets_mixed 0
   FIGURE restart_resets_checked 24 (memory), 16 (core)

ECO 2 in the run
----------------

The patch applied to the copy, the copy was synthesized (28,641 cells), the
spare pins derived again equal ``eco/eco2_spares.csv``, and the stage wired
18 spare pins and routed 20 nets. The ECO's final DEF and netlist equal
those of the work tree's build ``ufp/eco2`` (run record
``eco2-spares.rst``).

::

   SIGNOFF PASS ufp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20
     goals 13 of 13, record 25 of 25
   Verdict: EQUIVALENT (exit 0)            (ECO's final netlist against the patched RTL)
   target checks: 7 of 7 passed            (spare check: 14 figures, 0 missed; 18 used pins on 6 cells)
   eco2-spares-fault: MISS unlisted spare data inputs off their tie net 1
                      MISS tie nets not made of their TIELO and unused data inputs 1
   SCAN PASS (16 chains), RESET PASS
   latency: 5 and 1 cycles on the patched RTL and the ECO's final netlist
   status 0 mixed of 1,030; restart 24 memory and 16 core resets; SRAM gate simulation passed
   bench-released on release 1.3's final netlist:
     BENCH FAIL at 1213.100 ns: WINDOW reads 36 after a ring reset, expected the reset value 42
     BENCH FAIL at 6561.160 ns: core works with WINDOW 36 after a core reset, before the ring sends its set, expected the reset value 42
     BENCH FAIL at 2643.382 ns: tag e2 reused 36 mem_clk cycles later: verdict 28 cycles after the first read not carried
   handoff: every view read back          (views of the ECO's layout)
   signoff: both sign-offs and the own checks on both builds passed, the ECO's testbench fails on 1.3 as it must

``runs/signoff.csv`` had been given ``ufp_eco2``'s figures by ``--record``
on the work tree's build (commit ``c8d5120``), so the run's ``record``
check compared against them and passed.

``signoff run --release`` then ran on the same build for each
configuration (out folders ``signoff/release`` of each build):

::

   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ufp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the mutant check counts each configuration's own
testbench alone, the locked one for ``ufp`` and the patched copy for
``ufp_eco2``: 28 of 30 over all modules and 19 of 20 in control logic for
both, with the same survivors (the restart count that only the restart
testbench catches, a stuck ``hold_new`` and the core side's ring reset
synchronizer released one edge early).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``WINDOW`` at reset, latest verdict always carried
     - 36, 24 mem_clk cycles
     - 42, 28 mem_clk cycles
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 20 (goal at most 24)
   * - setup func SS / FF, shift SS (sign-off)
     - 36.1 / 264.0 / 4,616.7 ps
     - 36.1 / 263.4 / 4,614.8 ps
   * - hold func and shift SS / FF (sign-off)
     - 46.6 / 13.3 ps
     - 46.6 / 13.3 ps
   * - ``power_mw`` (typical, workload)
     - 78.68 mW
     - 78.70 mW
   * - idle, whole block, slow corner; standard cells idle / workload
     - 2.68 mW; 1.391 / 17.087 mW (8.1%)
     - 2.68 mW; 1.391 / 17.100 mW (8.1%)
   * - standard-cell leakage, SS / TT
     - 72.8 / 5.8 uW
     - 72.8 / 5.8 uW
   * - core_clk, mem_clk, ring_clk insertion (hand-off report)
     - 323.3, 178.5, 78.2 ps
     - 323.3, 178.5, 78.3 ps
   * - IR drop (sign-off)
     - 1.02%
     - 1.02%
   * - wire length (sign-off)
     - 271,904 um
     - 272,175 um
   * - mutants, all / control (release bars: the testbench alone)
     - 29 of 30 / 19 of 20 (28 of 30 alone)
     - 29 of 30 / 19 of 20 (28 of 30 alone)
   * - peak unreleased flits in the workload run
     - 27
     - 30
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The hand-off clock tree report of the ECO's layout differs from release
1.3's in one figure: ring_clk's latest register arrival is 78.3 ps against
78.2 ps. Nothing but the 20 rerouted signal nets changed, so that 0.1 ps
is their coupling to ring_clk's leaf wires in the ring node. The peak of unreleased flits follows the longer default window, as
the specification's tracker sizing expects (about 30 of 48).

Not run
-------

* No timing repair, by design; the flow's own figures after the stage are
  in ``eco2-spares.rst``.
* The views have not been used in a chip.
