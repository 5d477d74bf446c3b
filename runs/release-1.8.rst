Release 1.8: clean-clone sign-off of the repaired RTL
=====================================================

Release 1.8 is release 1.7 with the RTL repairs at the ports and the clock
tree step that they needed (run record of the RTL repairs). It was built
twice from clean clones with an empty ``build/``, four threads throughout:
each run synthesized the three configurations, laid them out side by side,
ran sign-off on each in turn and every own check of each, the repair
benches included.

First run
---------

A clean clone of ``567d340`` ran ``make signoff FLOW_THREADS=4
SIGNOFF_FLAGS=--release`` in 100.6 minutes. Its folder had no
``../shared``, so sign-off's lock check had nothing to compare and stood
N/A. Every own check of every configuration passed. Sign-off failed only
its record check in each, as the repair moved figures past the record's 2%::

   SIGNOFF FAIL ufp_7200 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
     fail bench_peak_unreleased_flits: 24, recorded as 30 (within 0.6)
     fail wire_length_um: 2.8625e+05, recorded as 2.8012e+05 (within 5.6e+03)
   SIGNOFF FAIL ufp (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
     fail bench_peak_unreleased_flits: 24, recorded as 30 (within 0.6)
     fail wire_length_um: 2.8758e+05, recorded as 2.944e+05 (within 5.89e+03)
   SIGNOFF FAIL ufp_r2 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
     fail bench_peak_unreleased_flits: 24, recorded as 30 (within 0.6)
     fail cell_area_um2: 5604.9, recorded as 5421 (within 108)

The peak of unreleased flits in the workload falls because the repaired
header refill no longer lets a control flit boundary pass without a header.
``signoff run signoff/NAME.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on each
build of that run wrote the new figures (22 of them in each), which commit
``c0d492c`` holds; it changes only ``runs/signoff.csv`` against ``567d340``.

Release run
-----------

A clean clone of ``c0d492c``, beside a link to the locked files so that the
lock check compares them, ran ``make signoff FLOW_THREADS=4
SIGNOFF_FLAGS=--release``.

It took 108.7 minutes, with CI running beside it for part of the time.
The synthesized netlists, final DEF, final netlists and recovered SPEF of
all three configurations equal those of the first run byte for byte, so
the record rows written on the first run's builds were compared with equal
layouts. Every check of sign-off passed at the release bars, the lock check
included, and every own check::

   SIGNOFF PASS ufp_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults
     goals 8 of 8, record 25 of 25, mutants 26 of 30 and 18 of 20 (testbench alone)
   signoff ufp_7200: sign-off and the own checks passed
   SIGNOFF PASS ufp: 30 passed; not applicable: antenna, rebuilt, levels, faults
     goals 8 of 8, record 25 of 25, mutants 26 of 30 and 19 of 20 (testbench alone)
   signoff ufp: sign-off and the own checks passed
   SIGNOFF PASS ufp_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     goals 8 of 8, record 25 of 25, mutants 26 of 30 and 19 of 20 (testbench alone)
   signoff ufp_r2: sign-off and the own checks passed
   signoff: the three configurations passed sign-off and the own checks

Own checks of each configuration: target checks 7 of 7; equivalence of the
final netlist ``EQUIVALENT (exit 0)``; ``SCAN PASS``, ``RESET PASS``;
latencies 5 and 1 cycles on the RTL and the final netlist; status sets
1,030 (DDR5-7200 1,013) with none mixed; SRAM gates 14 (derivative 12);
restart 24 memory and 16 core resets; the repair bench's four cases
(24,510 / 1,997 / 6,661 / 16,801 checks in the base grade), the header gap
bench at seeds 1 to 3 and the ring race bench (300 mixed copies, none
failing); hand-off views read back; synchronizer resolution 740.2 ps
(base), 566.0 ps (DDR5-7200) and 740.8 ps (derivative) at least; path
classes at global route and on the final extraction.

Figures
-------

Sign-off's figures, the target checks' and the own checks' of each build of
the release run. Release 1.7's base grade is from its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ufp``
     - ``ufp_7200``
     - ``ufp_r2``
     - Release 1.7, ``ufp``
   * - synthesized cells (``synth_cells``)
     - 29,280
     - 29,659
     - 30,226
     - 29,551
   * - setup func SS / TT / FF, shift SS (sign-off)
     - 25.8 / 178.7 / 252.3 / 4,592 ps
     - 26.3 / 154.0 / 221.7 / 4,656 ps
     - 33.8 / 187.2 / 260.6 / 4,590 ps
     - 34.9 / 182.8 / 257.0 / 4,584 ps
   * - hold func and shift SS / FF (sign-off)
     - 41.0 / 16.1 ps
     - 45.4 / 14.1 ps
     - 41.0 / 14.1 ps
     - 39.5 / 12.9 ps
   * - power, workload, TT (goal)
     - 79.07 mW (80.0)
     - 88.38 mW (90.0)
     - 76.63 mW (76.9)
     - 79.20 mW
   * - core_clk insertion with SRAM pins / skew
     - 325.5 / 22.0 ps (``u_rpl3``)
     - 329.0 / 21.5 ps (``u_rpl3``)
     - 323.6 / 25.4 ps (``u_rpl1``)
     - 341.4 / 22.0 ps
   * - trunk arrival at the gates, spread
     - 125.3 to 134.1 ps, 8.8 ps
     - 130.0 to 136.6 ps, 6.6 ps
     - 130.1 to 139.9 ps, 9.9 ps
     - 138.7 to 140.8 ps, 2.1 ps
   * - leaf trees below the regional gates
     - 113.8 to 149.8 ps
     - 108.8 to 143.1 ps
     - 94.4 to 151.9 ps
     - 135.8 to 155.9 ps
   * - SRAM gate inputs, late / least enable setup at SS
     - 223.5 to 269.7 / 60.4 ps
     - 226.3 to 273.1 / 28.1 ps
     - 227.9 to 267.5 / 112.5 ps
     - 251.0 to 284.7 / 80.1 ps
   * - standard-cell leakage SS / TT
     - 70.66 / 5.54 uW
     - 81.58 / 6.76 uW
     - 73.49 / 5.79 uW
     - 71.44 / 5.7 uW
   * - idle power, idle to full standard-cell power
     - 2.68 mW, 8.0%
     - 2.84 mW, 7.9%
     - 2.45 mW, 8.0%
     - 2.74 mW, 8.3%
   * - static IR drop VDD / VSS
     - 1.20 / 0.93%
     - 1.12 / 1.04%
     - 0.78 / 1.05%
     - 1.04 / 0.93%
   * - mutants caught, all / control (testbench alone)
     - 26 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - synchronizer resolution, least slack
     - 740.2 ps
     - 566.0 ps
     - 740.8 ps
     - 736.4 ps

Mutants
-------

Sign-off draws its mutants from the RTL, so the repaired RTL gives new
ones. Besides release 1.7's two survivors (``hold_new`` stuck at 1, the
core side's ring reset synchronizer released early) these survive its
benches:

* bit 2 of the memory restart count inverted in the cycle that ends the
  count: the count is not read again before a reset clears it, and no port
  shows it;
* ``u_transmit.port_live`` stuck at 1, the timeout term of the gate
  control's expiry stuck at 0, and (DDR5-7200's control draw) the prefetch
  buffer's push condition stuck at 1.

The last three were planted by hand in scratch copies of the repaired RTL
(``phy_valid`` not gated, ``expired`` without its timeout term, the
condition of ``extended[i] = push_header`` set to 1) and run through
``make repairs-sim REPAIRS_RTL=...``: the ``phy_reset`` and
``short_reset`` cases fail on the first (``phy_valid`` high just after the
reset), ``idle_stop`` on the second (readies still high 63 cycles after the
last offer at timeout 16) and on the third (headers carried with the wrong
value). The repair benches are not among sign-off's benches: each would be
built again for every mutant.

Phase sweep
-----------

``make phase-sweep BUILD=build/tbv FLOW_THREADS=4`` on the work tree of
``567d340`` (RTL as released) passed 899 of 900 runs: 300 of 300 in the base
grade and in the derivative, 299 of 300 in DDR5-7200. The miss is
``reset_mem`` at a mem_clk start of 0.60 ns::

   BENCH FAIL at 2520.596 ns: rd_ready high at an edge in memory reset
   BENCH FAIL at 2575.185 ns: data flit 119 pairs halves of two reads near read 919

A monitor bound into a scratch build of the same bench showed the memory
reset pin and the mem_clk edge at the same simulated instant, 2,520.596 ns:
the simulator ran the edge first, the block took the offered beat, and the
reset cleared ``rd_ready`` in the same step. Starts of 0.595, 0.599, 0.601
and 0.605 ns pass. Release 1.7's RTL in a scratch build of the same bench
passes at 0.60 ns, its reset at that phase falling at 2,589.5 ns. The miss
stays listed (verification page, Open points).
