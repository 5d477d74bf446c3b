Recovery stage: threshold swap and downsizing
=============================================

The recovery stage (``flow/recover.tcl``) runs between the eco and final
stages. It was written and tried on a copy of release 1.1's eco output
(``build/ufp/eco1/7_eco.odb``) in build ``recover``, before release 1.2's
layout existed, and then run on trial build ``r12b``.

How it works
------------

The stage traces the clock network from each clock port through buffers,
inverters and ICGs down to the register and macro clock pins, and holds
every cell on it (301 on release 1.1, 391 with release 1.2's SRAM gates).
It then swaps LVT cells to RVT in slack bins from 200 ps down to 20 ps,
taking a cell only if it and the cells it drives keep the bin's floor at
both corners, and takes back swaps until no end has fallen below the
margins (10 ps of setup at SS, 5 ps of hold at FF, compared with the start)
and no slew or capacitance violation is new or worse. Downsizing follows in
bins from 150 to 30 ps, one size down within the same function and flavour,
never on a cell with a pin on a clock net. The nets of resized cells lose
their wires and are routed again incrementally, with no marker allowed, and
a resized cell that breaks a margin after extraction goes back. At the end
the stage stops if a clock cell changed master, a cell moved or a margin
was broken.

The margins are the eco stage's. On the trial, sign-off read hold 2.9 ps
worse than the flow (14.9 against 12.0 ps) and setup 9 ps better, so 5 ps
of hold in the flow left about 2 ps at sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build, step
     - Cells changed
     - Leakage SS (uW)
     - Leakage TT (uW)
     - RVT / LVT
     - Setup SS (ps)
     - Hold FF (ps)
   * - ``recover`` (1.1), in
     - 
     - 94.96
     - 8.27
     - 31,526 / 4,166
     - 46.6
     - 16.9
   * - swap
     - 3,290
     - 70.18
     - 5.58
     - 34,816 / 876
     - 10.0
     - 16.9
   * - downsizing
     - 2,755
     - 68.15
     - 5.44
     - 34,816 / 876
     - 12.6
     - 14.9
   * - ``r12b``, in
     - 
     - 107.53
     - 9.61
     - 31,223 / 4,979
     - 23.4
     - 15.7
   * - swap
     - 3,903
     - 72.90
     - 5.83
     - 35,126 / 1,076
     - 10.2
     - 15.7
   * - downsizing
     - 3,379
     - 70.35
     - 5.65
     - 35,126 / 1,076
     - 11.2
     - 14.2

On the trial, downsizing rerouted 4,875 nets in one round with no router
marker, and no cell moved. The 82 slew violators of the eco output (about
329 ps against the flow's 320 ps repair limit) stayed as they were, none
new. Sign-off's slack, clocks and routing checks passed on the trial's
final layout (out folder ``recover/so``): setup 22.0 ps at SS (release 1.1:
52.7 ps) and hold 12.0 ps at FF (15.9 ps). The stage took 59 s and a second
run gave an identical DEF.

``repair_timing -recover_power 100`` with the same margins was tried on a
copy: it changed 2,153 cells (271 up, 957 down, 925 swaps), moved 59 cells
and dropped the wires of nine nets, and took leakage at SS only to 83.9 uW.
It is not used.

Weaknesses
----------

The recovered leakage is paid for with margin: thousands of paths now sit
just above 10 ps of setup in the flow, which leaves little room for a later
ECO. Hold falls about 2 ps, because smaller cells speed up the drivers
before them. When a bin breaks a margin, the stage takes back changes by a
guess at the cause and can take back more than it needs, which costs
leakage but not correctness. A router marker stops the stage instead of a
retry. LVT scan flops are swapped too, since only their flavour changes.
