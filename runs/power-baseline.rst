Power baseline of release 1.1
=============================

Release 1.1 is commit ``12c02fd``, built in ``build/ufp/eco1``. Its power is
recorded here before release 1.2 changes the clocks of the SRAMs and the
threshold flavours of the cells. Sign-off's figures come from its record run
(``build/ufp/eco1/signoff/record``), which reports the workload run at the
typical corner (TT). The idle figures come from the project's own power runs
at the slow corner (SS). Every file read here was copied to ``build/power``
or read in place, and nothing in the release build was written.

Sign-off figure
---------------

Sign-off reported 87.82 mW over a workload of 12,023 ns (1,055.8 nJ), with
activity on all 147,273 pins. Its internal, switching and leakage parts
come from the cells' and SRAMs' views, and the fixed SRAM power of the
limits file is added to the total and to the macro group only.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - internal
     - 48.81
   * - switching
     - 7.71
   * - leakage
     - 1.30
   * - fixed SRAM power (limits file)
     - 30.00
   * - **total** (``power_mw``)
     - **87.82**
   * - clock group
     - 4.01
   * - sequential group
     - 9.31
   * - combinational group
     - 6.74
   * - macro group
     - 67.75

SRAMs
-----

The SRAMs take 67.75 mW, 77% of the total. Of this, 37.75 mW comes from
their Liberty views and 30.00 mW is the fixed power per instance of the
limits file. Nearly all of the views' part is clock pin energy.

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Views, internal (mW)
     - Views, total (mW)
     - Fixed (mW)
     - Total (mW)
   * - ``u_replay.u_ram.u_rpl0`` to ``u_rpl3``
     - fakeram_256x128
     - 11.47
     - 11.99
     - 20.00
     - 31.99
   * - ``u_fifo_ram.u_fifo0`` to ``u_fifo3``
     - fakeregfile_64x64
     - 19.45
     - 20.06
     - 8.00
     - 28.06
   * - ``u_response_queue.u_header_ram.u_hdr_lo``, ``u_hdr_hi``
     - fakeram7_64x28
     - 5.44
     - 5.70
     - 2.00
     - 7.70
   * - all ten
     -
     - 36.36
     - 37.75
     - 30.00
     - 67.75

The views' leakage is 0.129 mW per instance, and the SRAM outputs switch
0.10 mW in all.

Standard cells
--------------

The 35,692 standard cells take 20.06 mW. The clock network holds every ICG
and every cell whose output pin lies on a net marked ``USE CLOCK`` in the
final DEF. This structural split gives the same three totals as sign-off's
clock, sequential and combinational groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (uW)
     - Total (mW)
   * - clock network
     - 301
     - 1.489
     - 2.520
     - 0.87
     - 4.010
   * - of which tree buffers (``clkbuf_*``)
     - 257
     - 1.307
     - 2.280
     - 0.85
     - 3.588
   * - of which trunk, arm, pad and macro buffers (``clk_*``)
     - 39
     - 0.176
     - 0.235
     - 0.01
     - 0.410
   * - of which regional clock gates (ICG)
     - 5
     - 0.006
     - 0.005
     - 0.01
     - 0.011
   * - registers (flops and latches)
     - 6,461
     - 8.534
     - 0.774
     - 1.98
     - 9.310
   * - logic
     - 28,930
     - 2.426
     - 4.311
     - 6.69
     - 6.744

The layout holds no SLVT cell. The LVT cells are 11.7% of the count and
carry 48% of the leakage at SS. The leakage at SS and TT is the router's
state-dependent leakage under its default activity, without the
SRAMs. Sign-off's leakage is the same figure under the activity of its
workload run.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Total, sign-off (mW)
     - Leakage, sign-off (uW)
     - Leakage SS (uW)
     - Leakage TT (uW)
   * - RVT
     - 31,526
     - 15.018
     - 3.82
     - 49.52
     - 3.64
   * - LVT
     - 4,166
     - 5.045
     - 5.73
     - 45.45
     - 4.64
   * - SLVT
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 35,692
     - 20.064
     - 9.54
     - 94.97
     - 8.27

Idle power
----------

The project's idle run gives 11.36 mW at SS. The fixed SRAM power of the
limits file is not part of the project's runs, and sign-off would add
30.00 mW to both the idle and the workload figure.

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - sequential
     - 0.771
     - 0.001
     - 0.026
     - 0.798
   * - combinational
     - 0.013
     - 0.017
     - 0.104
     - 0.135
   * - clock
     - 0.217
     - 0.300
     - 0.017
     - 0.534
   * - macro
     - 8.608
     - 0
     - 1.289
     - 9.897
   * - total
     - 9.609
     - 0.318
     - 1.437
     - 11.364

All of the macros' internal power at idle is the write clocks of the four
FIFO register files, which run ungated on mem_clk (4 x 2.152 mW). The
regional gates hold every other SRAM clock pin still.

SRAM accesses
-------------

The edges and accesses were counted on the gate-level dumps of the
project's power runs (workload 1,954 to 11,366 ns, idle 3,000 ns). An edge
is an access when the macro's enable (``ce_in``, ``wen_in`` for ``wclk``,
``ren_in`` for ``rclk``) was high at the end of the time step before the
edge. No enable was unknown at an edge. The figures are per 1,000 cycles of
the pin's own clock (9,991 core_clk and 7,530 mem_clk cycles in the
workload window).

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Clock
     - Edges, workload
     - Accesses, workload
     - Edges, idle
     - Accesses, idle
   * - ``u_rpl0`` to ``u_rpl3``, ``clk``
     - core_clk
     - 1000
     - 499.9 to 500.1
     - 0
     - 0
   * - ``u_fifo0`` to ``u_fifo3``, ``rclk``
     - core_clk
     - 1000
     - 753.6
     - 0
     - 0
   * - ``u_fifo0`` to ``u_fifo3``, ``wclk``
     - mem_clk
     - 1000
     - 1000
     - 1000
     - 0
   * - ``u_hdr_lo``, ``u_hdr_hi``, ``clk``
     - core_clk
     - 1000
     - 1000
     - 0
     - 0

Expected saving of the SRAM clock gates
---------------------------------------

Each of the three views has exactly one internal power group on each clock
pin (``clk``, or ``rclk`` and ``wclk``), with ``rise_power`` and
``fall_power`` both 1.345 at either slew (0.009 and 0.227 ns) and no
``when`` condition. With a load unit of 1 pF and a voltage unit of 1 V this
is 1.345 pJ on every rise and every fall of the pin, whatever the enable.
A pin running at the full core_clk rate costs 2.856 mW, and at mem_clk
2.152 mW. A gate whose enable is the macro's own access enable removes the
edges without an access, so the saving of a pin is
(edges - accesses) / edges times the pin's view power.

.. list-table::
   :header-rows: 1

   * - Gate group
     - Pin power (mW)
     - Saving, workload at TT (mW)
     - Saving, idle at SS (mW)
   * - replay RAMs, ``clk`` (4 pins)
     - 2.856 each
     - 5.71
     - 0
   * - FIFO register files, ``rclk`` (4 pins)
     - 2.856 each
     - 2.81
     - 0
   * - FIFO register files, ``wclk`` (4 pins)
     - 2.152 each
     - 0
     - 8.61
   * - header RAMs, ``clk`` (2 pins)
     - 2.856 each
     - 0
     - 0
   * - all
     -
     - 8.53
     - 8.61

The workload figure would fall from 87.82 to about 79.3 mW and the idle
figure from 11.36 to about 2.76 mW. The views are the same file at every
corner, so the SS figure uses the same energy. The header RAMs are enabled
at every workload edge and the FIFO writes at every mem_clk edge, so their
gates save nothing on the workload. The fixed 30 mW of the limits file does
not depend on the clock and stays.

Commands
--------

Each command ran with ``BUILD=build/power`` and ``FLOW_THREADS=4``, before
the Makefile included the power targets (so as ``make -f Makefile -f
tools/power.mk``). The activity dumps were linked from the release build.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/power``
     - Time
   * - ``leakage``
     - ``power/leakage_SS.txt``, ``power/leakage_TT.txt``
     - 6 s
   * - ``power-breakdown SIGNOFF_POWER_DIR=build/ufp/eco1/signoff/record``
     - ``power/breakdown.rst``
     - 11 s
   * - ``sram-accesses``
     - ``power/sram_idle.txt``, ``power/sram_workload.txt``
     - 71 s

::

   leakage SS: 35692 cells, 9.497108e-05 W
   leakage TT: 35692 cells, 8.271199e-06 W
   u_replay.u_ram.u_rpl0  clk   core_clk  9991  4995  0  1000.0  499.9   2.8556  1.4280
   u_fifo_ram.u_fifo0     rclk  core_clk  9991  7529  0  1000.0  753.6   2.8556  0.7037
   u_fifo_ram.u_fifo0     wclk  mem_clk   7530  7530  0  1000.0  1000.0  2.1521  0.0000

Not checked
-----------

The saving is estimated on the project's steady workload window, not on
sign-off's own activity, which averages a whole run. From its table, the
FIFO read clocks ran at about 95% of the core_clk edges in sign-off's run,
against 100% in the window, so the change that sign-off reports can differ
from this estimate. The estimate leaves out the new gates' own
power, the change of clock tree load and any glitch power (the dumps come
from runs without cell delays). The leakage at SS and TT uses the default
activity, and the idle run's own activity gives 147.7 uW at SS for the
same cells against 95.0 uW.
