First whole sign-off run
========================

Build ``full`` took the design from synthesis to GDS with ``make signoff``
and ran the whole sign-off command on it in both modes, at the slow, typical
and fast corners with extracted parasitics (RTL of commit ``c712f87``,
testbench of ``6d75d87``, tool rules and Makefile of ``c853ac5`` and ``4f5b4aa`` with the layout scripts committed next). The
outline was still the first floorplan's, 188.2 by 125.6 um. The verdict was
``SIGNOFF FAIL`` on three checks; every other check passed or had nothing
to judge.

::

   crossings fail  unlisted/func : 3682 crossings with no [[crossing]] entry:
                   core_rst_n (asynchronous) to u_core_reset_sync.stages[1] ...
   ir        fail  drop/VDD : 4.0717 % (at most 2), 28.5 mV at u_response_queue.u_header_ram.u_hdr_lo
                   drop/VSS : 3.4076 % (at most 2), 23.9 mV at u_response_queue.u_header_ram.u_hdr_hi
   record    error run : runs/signoff.csv has no row for ufp

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - 77.5 / 196.9 / 252.4 ps
   * - hold slack, func, SS / TT / FF
     - 35.1 / 23.1 / 14.1 ps
   * - setup slack, shift, SS
     - 4.59 ns
   * - clock latency (mean at registers) / skew / port skew
     - 304 / 22.7 / 13.1 ps
   * - clock slew at typical
     - 27.5 ps
   * - router violations, DRC violations
     - 0, 0
   * - placed cells, cell area
     - 35,329, 5,161 um2
   * - power (workload, typical), of which macros
     - 87.3 mW, 67.7 mW
   * - coverage, lines / branches
     - 100% / 99.7%
   * - mutants caught, all / control
     - 90% / 95%
   * - bench port / read beats per 1000 cycles
     - 999 / 1000

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 0%, pass
   * - core_clk flops behind a regional gate
     - 93.2%, pass
   * - idle to full standard-cell power
     - 8.9% (1.477 mW against 16.538 mW), pass
   * - core_clk insertion, skew, trunk arrival, spread
     - 343.3 ps, 23.5 ps, 128.8 to 131.4 ps, 2.7 ps, pass
   * - placed instances, utilization before repair
     - 39,012 against about 50,000, 48.2% against 56%, miss
   * - scan shift through 16 chains, four-state reset
     - pass, pass

The crossings check needs the project's list of schemes, which had not
been written. The drop is worst at the two 64x28 header macros at the west
edge of the upper band, where the grid reaches their pins through few
vias. The record needs a first run with ``--record``. The outline has since
been derived from the measured area (see the outline record), so the
figures of this run describe the first floorplan, not the frozen one.
