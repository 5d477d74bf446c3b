Release 1.0
===========

A clean clone of commit ``8a63c62`` with an empty ``build/`` (build
``release``) ran ``make signoff`` at the default four threads: the whole
flow to GDS with the eco stage, the sign-off command, the own target checks,
the hand-off views with their read-back, and the scan and reset
simulations. It ended with ``signoff: sign-off, targets, hand-off views,
scan-sim and reset-sim passed``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  crossings    13 of 13 items passed, 99 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   13 of 13 items passed, 471 s
   PASS  slack        48 of 48 items passed, 473 s
   PASS  corners      11 of 11 items passed, 473 s
   PASS  routing      5 of 5 items passed, 558 s
   PASS  macros       15 of 15 items passed, 562 s
   PASS  rtl          7 of 7 items passed, 575 s
   PASS  power        5 of 5 items passed, 680 s
   PASS  coverage     3 of 3 items passed, 684 s
   PASS  ir           2 of 2 items passed, 852 s
   PASS  bench        17 of 17 items passed, 902 s
   PASS  constrained  19 of 19 items passed, 953 s
   PASS  clocks       22 of 22 items passed, 953 s
   PASS  exceptions   3 of 3 items passed, 953 s
   PASS  sdc          22 of 22 items passed, 954 s
   PASS  gatesim      24 of 24 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 123 figures in the sign-off report equalled that of build
``ufp`` (run record ``closure-signoff.rst``), except the time of the RTL
simulation, and so did the own checks (SLVT 0%, 93.4% gated, idle ratio
8.6%, core_clk insertion 328.1 ps, trunk 133.4 to 136.8 ps) and the clock
tree report. The record check compared 25 figures with ``runs/signoff.csv``
and passed. The README's figures needed no correction.

On the same build, ``signoff run signoff/ufp.toml --release -j 4`` (the
release bars, with nothing open) ended::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), rebuilt (no committed view is listed), levels
(no hardened block inside) and faults (no project fault is listed).
