Whole sign-off on the frozen outline
====================================

Build ``ufp``, ``make signoff SIGNOFF_FLAGS=--record`` on commit ``8593bf5``
with the eco stage, four threads. The sign-off command ran 33 checks: 28
passed, five had nothing to judge (frozen, antenna, rebuilt, levels, faults),
and record failed only because its pending row was still listed after the
run had written ``runs/signoff.csv``. The row is removed, so the next whole
run compares its figures with that file. The project's own checks, the
hand-off views, the scan shift and the reset simulation passed on the same
build.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  routing      5 of 5 items passed, 354 s
   PASS  crossings    13 of 13 items passed, 378 s
   PASS  parasitics   3 of 3 items passed, 411 s
   PASS  electrical   13 of 13 items passed, 412 s
   PASS  slack        48 of 48 items passed, 412 s
   PASS  corners      11 of 11 items passed, 412 s
   PASS  bench        17 of 17 items passed, 643 s
   PASS  rtl          7 of 7 items passed, 646 s
   PASS  power        5 of 5 items passed, 668 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  ir           2 of 2 items passed, 856 s
   PASS  macros       15 of 15 items passed, 886 s
   PASS  clocks       22 of 22 items passed, 966 s
   PASS  constrained  19 of 19 items passed, 966 s
   PASS  exceptions   3 of 3 items passed, 966 s
   PASS  sdc          22 of 22 items passed, 967 s
   PASS  gatesim      24 of 24 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, SS
     - 53.3 ps
     - ``phy_ready`` to ``u_transmit.o_data[22]`` (the port's budget)
   * - setup, func, FF
     - 259.7 ps
     - ``phy_ready`` to ``u_transmit.o_data[38]``
   * - setup, shift, SS
     - 4567 ps
     - ``rd_valid`` to ``u_ingress_mem.rd_ready``
   * - hold, func and shift, SS
     - 38.8 ps
     - ``u_replay.acked_pointer[0]`` to ``u_replay.ack_held_count[0]/SI``
   * - hold, func and shift, FF
     - 16.0 ps
     - ``u_credit_counter.in_count[1]`` to ``response_offered/SI``

Both worst hold paths are scan paths between neighbouring flops of a chain.
The eco stage found nothing to repair on this build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static drop, VDD / VSS
     - 1.02% (7.14 mV) / 0.89% (6.26 mV), both at ``u_response_queue.u_header_ram.u_hdr_lo``
   * - power, workload at the signed-off period
     - 87.8 mW (macros 67.8 mW)
   * - clock latency / skew / port skew (sign-off, SS)
     - 297.6 / 26.8 / 12.9 ps
   * - mutants, all / control
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.7%
   * - synthesized cells / placed instances
     - 28,560 / 39,066
   * - die, core
     - 179.01 x 120.69 um (21,604.7 um2), 174.69 x 116.37 um (aspect 1.5012)

Own checks (``make targets``): SLVT 0%; utilization before repair 56.13%;
93.4% of 5,469 core_clk flops gated; idle to full standard-cell power 8.6%
(1.461 of 16.920 mW at SS); core_clk insertion 328.1 ps and skew 27.0 ps,
mem_clk 170.2 and 5.7 ps, ring_clk 85.2 and 2.5 ps; trunk arrival 133.4 to
136.8 ps (spread 3.4 ps). Scan shift passed through all 16 chains (6,449
flops), and the four-state reset simulation sent 10 beats with no error.
Antenna rules are not judged, because the kit gives none.
