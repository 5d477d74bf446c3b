First bench runs on the joined RTL
==================================

The testbench, written from the specification alone, ran on the whole RTL
for the first time at commit ``0f5780a``. Eleven of the twelve runs passed.

Two runs failed in the replay logic:

::

   BENCH FAIL at 1623.196 ns: new flit with 256 flits unacknowledged
   [1624000] %Error: ufp_replay.sv:358: Assertion failed in ufp_tb.dut.u_replay

and ``random +seed=2`` stopped with an assertion that a flit was issued
while ``hold_new`` or ``window_full`` was high.

The replay region counts issued flits on its own gated clock and drives
``hold_new`` and ``window_full``. Its wake followed the assembly region's
enable, so when the assembly region restarted, the replay clock came one
cycle later. A flit issued in that cycle was not counted, and the window
check let a 257th flit through. With ``hold_new`` frozen in a stopped replay
region, the assembler could also issue past a pending replay.

The replay region's wake now covers every condition that keeps the
assembly enable high at the next edge, so the replay clock runs in every
cycle where the assembly clock runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``replay``
     - fail, 257th flit sent
     - pass
   * - ``random +seed=2``
     - fail, flit issued under ``hold_new``
     - pass
   * - ``random`` seeds 1 to 30
     - seed 2 fails
     - all pass
