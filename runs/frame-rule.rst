Frame rule after the RTL freeze
===============================

The requirements forward read data ahead of its ECC verdict, but runs
opened by age held every data flit until its window had ended, about 34
core cycles after it became visible (design review case R2-1). Runs now
open as soon as their data is visible, and frames close later, in order,
each by the first control flit issued once every flit of the frame is past
its window. The tracker keeps a queue of eight open frames with an issue
head and a close head. The age policy and ``FRAME_POLICY`` bit 4 are gone,
and each control flit's CRC now covers only the flits since the previous
control flit. The same commit removed the reset from the ring node's held
configuration (case W-5).

Commits ``4cb6544`` (RTL) and ``f649ea0`` (testbench). Figures from the
testbench on the RTL, in the simulator and in sign-off's bench check
(``build/b/so_bench``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs opened by age (``full``)
     - Runs opened at once
   * - port beats per 1000 core cycles, ``workload``
     - 999
     - 999
   * - read beats per 1000 mem_clk cycles, ``workload``
     - 1000
     - 1000
   * - peak unreleased flits, ``workload``
     - 21
     - 27
   * - first data beat after the read's second beat, ``isolated``
     - about 40 cycles (by estimate)
     - 14.3 worst, 13.9 mean
   * - smallest window that marks an error 24 mem_clk cycles late
     - not measured
     - 31 cycles (default 36)
   * - synthesized cells
     - 28,943
     - 28,560

The peak of unreleased flits rose because a control flit that opens one
frame closes at most one, so the number of open frames stays where a burst
left it. At ``TRACKED_FLITS`` = 48 about half the entries stay free. The
first build of the new RTL (``ufp``, placement at 10:35) met timing at
placement but for ``scan_en`` paths, which the flow times at the functional
period with the input free; its first signoff logic checks failed crossings
on a scan chain that ended on a synchronizer's first stage behind a reset
gate, which the stitcher now finds (commit ``0a5ca7f``).

A review of the changed specification pages alone gave 18 findings (rows
R3-1 to R3-18 of the design review). The RTL already behaved as the
corrected pages state for R3-1, R3-5 and R3-6; the others were gaps in the
text, a constraint on the controller (R3-8), or are covered by new bench
cases. The reference model and both protocol models follow the new rule
and found no counterexample.
