Release 1.3: clean-clone sign-off
=================================

Release 1.3 was built and signed off from a clean clone with an empty
``build/`` (a link to an empty folder), four threads throughout.

First pass, commit ``af49025``
------------------------------

``make signoff FLOW_THREADS=4`` ran the whole flow, synthesis to GDS with
the spare cells and the recovery stage, then sign-off and every own check.
The synthesized netlist equals release 1.2's, and the layout equals trial
build ``r13c`` byte for byte (final DEF), from which ``doc/spare_map.csv``
had been written.

::

   core 162.432 x 108.270 um
   spare cells: 20 clusters of 20 cells
   recovery at margins of 25.0 ps setup and 5.0 ps hold, 360 clock cells and 400 spare cells held
   step       cells   SS leakage   TT leakage     RVT     LVT     setup      hold
   in             -       89.522        7.634   33422    3196      61.0      14.0
   swap        2173       72.653        5.791   35595    1023      25.1      14.0
   size           0       72.818        5.809   35579    1039      25.5      14.0

Sign-off passed 28 checks, the goals among them (die area 18,775 um2,
setup 36.1 ps at SS, power 78.68 mW, aspect 1.5002), and failed ``record``
alone, as it must after a change that moves the main figures:

::

   FAIL  record       20 of 25 items passed, 0 s
           fail cell_area_um2: 5302, recorded as 5194.5 (within 104)
           fail core_area_um2: 17587, recorded as 20329 (within 407)
           fail die_area_um2: 18775, recorded as 21605 (within 432)
           fail setup_slack_ns: 0.03607, recorded as 0.01475 (within 0.0188)
           fail wire_length_um: 2.719e+05, recorded as 2.5899e+05 (within 5.18e+03)

Every own check passed: ``target checks: 7 of 7 passed`` (SLVT 0%, size
with 65.20% starting utilization, gating 93.4%, idle power of the whole
block 2.68 mW and ratio 8.1%, clocks with core_clk at 323.3 ps and 20.1 ps
and the trunk at 128.8 to 140.8 ps, every SRAM pin's own gate within 8.5
um, leakage at SS 72.79 uW, and the spare check: 400 spare cells in place,
tied and clocked, every row place within 19.45 um of a cluster, the map as
generated), the equivalence checker's ``EQUIVALENT`` (final netlist
against the RTL), ``SCAN PASS`` (6,450 flops on 16 chains), ``RESET
PASS``, latencies 5 and 1 cycles on the RTL and the final netlist, status 0
mixed sets of 1,030, the SRAM gate simulation, 24 memory and 16 core resets
in the restart simulation, and the hand-off views read back.

Record
------

``signoff run --record`` on the same build (out folder
``signoff/record``) ended in ``SIGNOFF PASS`` and wrote ``runs/signoff.csv``
(commit ``331cee8``).

Second pass, commit ``331cee8``
-------------------------------

The clone was brought to ``331cee8``, which changes no input of the flow
(the record, documents and the spare check's settings reader since
``af49025``), so ``make signoff`` rebuilt nothing and ran sign-off and the
own checks again on the same build. ``signoff run signoff/ufp.toml
--release`` ran beside it on the same build (out folder
``signoff/release``).

::

   make signoff:          SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                          signoff: sign-off and the own checks passed
   signoff run --release: SIGNOFF PASS ufp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                          PASS  record       25 of 25 items passed

At the release bars the mutant check counts the locked testbench alone (28
of 30 over all modules, 19 of 20 in control logic), and both pass. The
target checks, latencies, status, SRAM gate and restart simulations ran
again with the first pass's figures; the equivalence proof, the scan and
reset simulations and the hand-off views were up to date from the first
pass, since their inputs had not changed, and passed as they stood. The grid check passed with the
FIFO and header macro grids on the new macro places, and the static drop is
1.02% on VDD and 0.93% on VSS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - die area, core
     - 21,604.7 um2, 174.69 x 116.37 um
     - 18,774.6 um2, 162.43 x 108.27 um
   * - starting utilization, final layout
     - 56.2%, 59.1%
     - 65.2%, 68.9%
   * - ``power_mw`` (typical, workload)
     - 78.14 mW
     - 78.68 mW
   * - standard cells: clock / sequential / combinational
     - 3.84 / 9.30 / 6.60 mW
     - 3.97 / 9.36 / 6.95 mW
   * - SRAM views / fixed
     - 28.41 / 30.00 mW
     - 28.40 / 30.00 mW
   * - idle, whole block, slow corner
     - 2.67 mW
     - 2.68 mW
   * - standard-cell leakage, SS / TT
     - 70.3 / 5.7 uW
     - 72.8 / 5.8 uW
   * - setup SS, hold FF (sign-off)
     - 14.8, 13.8 ps
     - 36.1, 13.3 ps
   * - core_clk insertion / skew (hand-off report)
     - 331.2 / 36.8 ps
     - 323.3 / 20.1 ps
   * - IR drop VDD / VSS
     - 1.11% / 0.92%
     - 1.02% / 0.93%
   * - placed instances, spare cells
     - 39,601, none
     - 39,806, 400 in 20 clusters

The die is 13% smaller. Power rose by 0.5 mW, in the combinational logic
and the clock tree. Leakage rose by 2.5 uW: the recovery stage keeps 25 ps
of setup where release 1.2's kept 10 ps, and its downsizing gave back every
resize (release 1.2's took 2.6 uW off after the swap).

Not checked
-----------

The spare cells have not been used by an ECO, so their reach is judged by
distance, not by a routed fix. The SRAM gate simulation runs on the RTL,
not on the final netlist.
