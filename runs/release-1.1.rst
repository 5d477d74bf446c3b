Release 1.1
===========

A clean clone of commit ``12c02fd`` with an empty ``build/`` (build
``release``) ran ``make signoff`` at the default four threads. It built
release 1.0 to GDS and signed it off, ran the own checks on it, then built
ECO 1 on release 1.0's routed database and signed that off, ran the own
checks on it, W-7's case on both RTLs and the hand-off of the ECO's views.
It took 66 minutes and ended with ``signoff: both sign-offs and the own
checks on both builds passed, W-7's case fails on 1.0 as it must``.

::

   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   target checks: 5 of 5 passed
   SCAN PASS
   RESET PASS
   latency: fifo_to_phy_cycles 5, limit 8
   latency: match_to_bad_cycles 1, limit 1
   FIGURE status_sets_checked 1219
   FIGURE status_sets_mixed 3
   eco_cones: 221 register inputs and 0 output ports changed, 3 registers added, 367 new cells in their cones, 318 released nets reused
   SIGNOFF PASS ufp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0) ... (ECO 1's final netlist against the patched RTL)
   target checks: 5 of 5 passed
   SCAN PASS
   RESET PASS
   latency: fifo_to_phy_cycles 5, limit 8
   latency: match_to_bad_cycles 1, limit 1
   FIGURE status_sets_checked 1030
   FIGURE status_sets_mixed 0
   handoff: every view read back

Release 1.0's layout, synthesized netlist and sign-off figures equalled
those of build ``ufp`` (run record ``closure-signoff.rst``) and of the
release 1.0 run, all 123 figures but the time of the RTL simulation. ECO 1's
layout was the same file as build ``ufp``'s ECO layout, and its 128 sign-off
figures equalled those of the ``--record`` run on that build, again but the
simulation time. The record check compared 25 figures for each design with
``runs/signoff.csv`` and passed, and the goals check judged the ECO's five
goals: 377 cells added, 352 removed, none resized or moved, 1,207 nets
rerouted. The clock tree report of the hand-off equalled build ``ufp``'s.

On the same build, ``signoff run signoff/ufp.toml --release -j 4`` and
``signoff run signoff/ufp_eco1.toml --release -j 4`` (the release bars, with
nothing open) ended::

   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ufp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not applicable: frozen for ``ufp`` (its configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt (no committed view is
listed), levels (no hardened block inside) and faults (no project fault is
listed).

.. list-table:: Release 1.0 and release 1.1 from this run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO 1)
   * - setup slack, func SS
     - 53.3 ps
     - 52.7 ps
   * - hold slack, func FF
     - 16.0 ps
     - 15.9 ps
   * - static IR drop, VDD / VSS
     - 1.02% / 0.89%
     - 1.02% / 0.89%
   * - power, workload, typical corner
     - 87.81 mW
     - 87.82 mW
   * - idle to full standard-cell power
     - 8.6%
     - 8.7%
   * - core_clk insertion / skew
     - 328.1 / 27.0 ps
     - 328.2 / 27.0 ps
   * - placed instances
     - 39,066
     - 39,091
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
