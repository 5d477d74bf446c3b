Release 1.2: clean-clone sign-off
=================================

Release 1.2 was built and signed off from a clean clone with an empty
``build/`` (a link to an empty folder), four threads throughout.

First pass, commit ``275c239``
------------------------------

``make signoff FLOW_THREADS=4`` ran the whole flow, synthesis to GDS with
the recovery stage, then sign-off and every own check, in 35 minutes. The
layout equals trial build ``r12b`` byte for byte (final DEF and netlist),
although ``r12b``'s routing stages ran on eight threads.

::

   recovery at margins of 10.0 ps setup and 5.0 ps hold, 391 clock cells held
   step       cells   SS leakage   TT leakage     RVT     LVT     setup      hold
   in             -      107.525        9.609   31223    4979      23.4      15.7
   swap        3903       72.902        5.831   35126    1076      10.2      15.7
   size        3379       70.346        5.650   35126    1076      11.2      14.2

Sign-off passed 28 checks and failed ``record`` alone, as it must after a
change that moves the main figures:

::

   FAIL  record       22 of 25 items passed, 0 s
           fail excepted_endpoints: 916, recorded as 900 (within 0.02)
           fail power_mw: 78.139, recorded as 87.807 (within 1.76)
           fail setup_slack_ns: 0.01475, recorded as 0.053331 (within 0.0188)

Every own check passed: ``target checks: 6 of 6 passed`` (SLVT 0%, size,
gating 93.3%, idle power of the whole block 2.67 mW and ratio 8.3%, clocks
with every SRAM pin's own gate within 8.5 um, leakage at SS 70.33 uW),
the equivalence checker's ``EQUIVALENT`` (final netlist against the RTL), ``SCAN PASS``
(6,450 flops on 16 chains), ``RESET PASS``, latencies 5 and 1 cycles on
the RTL and the final netlist, status 0 mixed sets of 1,030, the SRAM gate
simulation and 24 memory and 16 core resets in the restart simulation, and
the hand-off views read back.

Record
------

``signoff run --record`` on ``r12b`` (the same layout) gave ``SIGNOFF
PASS`` and wrote ``runs/signoff.csv`` (commit ``ae0af86``).

Second pass, commit ``d5b32e5``
-------------------------------

The clone was brought to ``d5b32e5``, which changes no input of the flow
(records, documents and a test script since ``275c239``), so ``make
signoff`` rebuilt nothing and ran sign-off and the own checks again on the
same build. ``signoff run signoff/ufp.toml --release`` ran beside it on
the same build.

::

   make signoff:          SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                          signoff: sign-off and the own checks passed
   signoff run --release: SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                          PASS  record       25 of 25 items passed

At the release bars the mutant check counts the locked testbench alone (28
of 30 over all modules, 19 of 20 in control logic), and both pass. Every own
check repeated the first pass's figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``power_mw`` (typical, workload)
     - 87.82 mW
     - 78.14 mW
   * - standard cells: clock / sequential / combinational
     - 4.01 / 9.31 / 6.74 mW
     - 3.84 / 9.30 / 6.60 mW
   * - SRAM views / fixed
     - 37.75 / 30.00 mW
     - 28.41 / 30.00 mW
   * - idle, whole block, slow corner
     - 11.36 mW
     - 2.67 mW
   * - standard-cell leakage, SS / TT
     - 95.0 / 8.3 uW
     - 70.3 / 5.7 uW
   * - setup SS, hold FF (sign-off)
     - 52.7, 15.9 ps
     - 14.8, 13.8 ps
   * - core_clk insertion / skew
     - 328.2 / 27.0 ps
     - 331.2 / 36.8 ps
   * - IR drop VDD / VSS
     - 1.02% / 0.89%
     - 1.11% / 0.92%
   * - placed instances
     - 39,091
     - 39,601

Not checked
-----------

The SRAM gate simulation runs on the RTL, not on the final netlist. The
gates' own power is not separated from the rest of the clock network in
sign-off's figures.
