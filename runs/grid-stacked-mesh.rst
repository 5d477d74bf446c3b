Stacked mesh and header straps
==============================

On the frozen outline the static drop check failed on VSS at the header
macros (build ``d1``, the grid of build ``ir``):

::

   drop/VDD : 1.678 % (at most 2), 11.7 mV at u_response_queue.u_header_ram.u_hdr_hi (28.105, 115.632)
   drop/VSS : 2.0226 % (at most 2), 14.2 mV at u_response_queue.u_header_ram.u_hdr_lo (9.475, 115.248)

About 5.7 mA of VSS current leaves ``u_hdr_lo``. Its 13 M5 straps hand it to
the one M6 strap of VSS over the 6 um header row (y = 116.073 um), which
carries it sideways to the core M7 straps at x = 4.16 and 14.96 um. Summed
from sign-off's ``ir/VSS.current.csv`` with the kit's sheet resistances,
the wire drop is about 6.4 mV along that M6 strap and 2.3 mV down the M7
straps to the M8 strap of VSS 1.9 um lower (y = 114.16 um), which then
carries the current 4 um sideways to the M9 straps at x = 8.16 and 18.96
um. VDD takes the same path at ``u_hdr_hi``. The M4 pins, the M5 straps
and the vias make up the rest.

Trial ``ir2`` put M6 straps of their own into the small-macro grid and
joined them to M7. A macro grid's own layer replaces the core's straps of
that layer over the macro and its halo, and its straps are trimmed to the
macro's M5 straps, so a macro's M6 straps reach M7 only where a core M7
strap of the same rail crosses the macro. ``u_fifo2`` (x = 91.5 to 99.8
um) lies between the VSS M7 straps at x = 90.56 and 101.36 um and is met
by none. The trial's script was not kept. Rebuilt from its description
on the routed database of ``d1``, with M6 straps at 1.08, 2.7 and 5.4 um
pitch, every version left ``u_fifo2``'s VSS pins and straps as a piece of
their own, and the grid check after the grid step failed. Sign-off on that
database:

::

   drop/VDD: 2.1943 % (at most 2), 15.4 mV at u_response_queue.u_header_ram.u_hdr_hi (28.105, 115.632)
   drop/VSS: VSS is not in one piece; see the check grid

The 7.30% that the trial reported at ``u_fifo2`` fits a VSS that was cut
off in the same way but for some thin remaining path, which could not be
identified without the trial's script.

Fix
---

The M8 straps now lie over the M6 straps of the same rail (offset 0.513
um, as M6) and the M9 straps over the M7 straps (offset 2.0 um, as M7). The
vias from M6 to M9 then stack at each crossing, and no current runs along
M7 or M8 to the next via. M8 and M9 carry no signals, and the pitches,
widths and the 16 supply pins of each rail stay as they were.

The header macros have a grid of their own. It keeps the dense M5 straps
and adds M7 straps at 5.4 um, joined to M6 and M8, so that the M6 strap
over the row reaches a via every 2.7 um. Because the M8 straps now lie
over the M6 straps, these M7 straps are trimmed to 1.6 um stubs at the
crossings. Their 5.4 um pitch puts at least two straps of each rail over
every header macro, which is what the ``ir2`` trial lacked. The FIFO
macros keep their grid, since signals cross them on M6 and M7 (about
2,100 um of M6 over ``u_fifo0`` alone in ``d1``).

.. list-table::
   :header-rows: 1

   * - Build
     - Grid
     - VDD
     - VSS
   * - ``d1``
     - grid of ``ir``
     - 1.678% (11.7 mV)
     - 2.0226% (14.2 mV)
   * - ``d1/v_ir2a``
     - ``ir2`` rebuilt
     - 2.1943% (15.4 mV)
     - not in one piece
   * - ``d1/v_al0.513``
     - mesh over the straps
     - 1.3034% (9.12 mV)
     - 1.361% (9.53 mV)
   * - ``d1/v_m7h``
     - mesh over the straps, header M7 straps
     - 1.0203% (7.14 mV)
     - 0.894% (6.26 mV)
   * - ``d1/grid``
     - as ``d1/v_m7h``, whole flow
     - 1.0203% (7.14 mV)
     - 0.894% (6.26 mV)

The ``d1/v_*`` rows keep the placement, routing and netlist of ``d1`` and
only remove and rebuild its grid. That is exact for M8 and M9, which hold
no signal wires, and shows the header straps' effect on the same power.
``d1/grid`` was built from synthesis with the new grid. Its worst points
remain at the header macros, and the worst standard cells are at 6.1 mV
(VSS) and 6.2 mV (VDD). Sign-off on ``d1/grid``:

::

   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   drop/VDD : 1.0203 % (at most 2), 7.14 mV at u_response_queue.u_header_ram.u_hdr_lo (9.475, 115.632)
   drop/VSS : 0.894 % (at most 2), 6.26 mV at u_response_queue.u_header_ram.u_hdr_lo (9.475, 115.248)

The router left no markers, and global routing ended with the same single
track of overflow as ``d1``. The ``ir`` check still fails on its pending
row for VSS, which no longer has a failure under it.

Not checked
-----------

The DRC deck runs on 47 of the die's 234 windows. Five draws (the default
and seeds 5, 7, 11 and 23) all passed, and none held the header macros, so
the M7 straps over them were checked only by the router's check, which
covers the whole die with the grid's wires. Timing and antennas were not
run on ``d1/grid``. The two builds also differ in other flow changes made
between them, so their flow slack does not show the grid's effect. The
builds precede the next RTL change, which moves cells but not the macros
that the grid follows.
