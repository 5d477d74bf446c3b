Static drop at the small macros
===============================

The first whole sign-off run (build ``full``) failed the static IR check at
the two 64x28 header macros:

::

   drop/VDD : 4.0717 % (at most 2), 28.5 mV at u_response_queue.u_header_ram.u_hdr_lo
   drop/VSS : 3.4076 % (at most 2), 23.9 mV at u_response_queue.u_header_ram.u_hdr_hi

Power is drawn at the centre of each macro, but its M4 supply pins met the
grid through three narrow M5 straps and a few two-cut vias to one M6 strap
per rail, and at the north edge the nearest M8 strap of a rail lay 4 to 7
um away, so the current ran along a single M7 strap. The 64x64 FIFO macros
had the same sparse straps and stood at 2.9%, hidden behind the header
macros.

A macro grid for the small macros with wide M5 straps every 1.08 um, and M8
straps every 5.4 um in place of 10.8 um, brought VDD within the limit and
VSS to just above it (build ``ir``, frozen outline). A further trial with
M6 straps of their own over the small macros, joined to M7 (build ``ir2``),
made VSS far worse at a FIFO macro and was not kept; its cause was not
found.

.. list-table::
   :header-rows: 1

   * - Build
     - Grid
     - VDD
     - VSS
   * - ``full``
     - first grid, first floorplan
     - 4.07%
     - 3.41%
   * - ``ir``
     - dense M5 at the small macros, M8 at 5.4 um
     - 1.54%
     - 2.02%
   * - ``ir2``
     - as ``ir``, with M6 straps in the small-macro grid
     - not read
     - 7.30% at ``u_fifo_ram.u_fifo2``

Routing stayed clean in ``ir`` (no router markers). Its sign-off timing
checks failed on one endpoint only, a hold miss of 6.9 ps at the slow and
8.1 ps at the fast corner from ``scan_in[1]`` to the first flop of its
chain; that miss is not related to the grid and is open.
