SRAM clock gates: where the gates stand
=======================================

Release 1.2 puts a clock gate beside each of the fourteen SRAM clock pins.
Two trial builds decided where the layout places them. Both start from the
same synthesized netlist (28,734 cells, 6,461 registers, 19 ICGs), which
gives each group of gates one shared enable net.

Gates moved at the tree step (build ``r12``)
--------------------------------------------

The first version left placement alone and, at the tree step, moved each
SRAM gate just outside its macro's halo, level with the clock pin, swapped it
to ICGx5 in low threshold, and let the detailed placer legalize it. The pins
of the FIFO and header macros lie close to the north edge of the core, where
the rows beside them were already full of input registers and hold buffers
and the pin's own level has no row. Two gates landed far from their pins:

::

   u_fifo_ram.u_fifo0/wclk       mem_clk   137.9: 161.7 u_fifo_ram.u_gate_write0.u_icg   13.1   63.3
   u_response_queue.u_header_ram.u_hdr_lo/clk core_clk 273.8: 320.2 u_response_queue.u_header_ram.u_gate_lo.u_icg  15.3   65.8

(clock report of the tree step, slow corner: arrival, gate, distance in um,
slew in ps). The other twelve stood 2.3 to 7.6 um from their pins with 52
to 57 ps of transition at the slow corner. The tree was within its limits
(core_clk 344.8 ps insertion and 23.5 ps skew at the tree step, 332.9 and
23.7 ps after routing), and the layout routed with no marker.

Run through the eco stage and final without the recovery stage, this
layout gave the first measure of the gates' effect. Sign-off's power check
alone (``signoff run --only power``, out folder ``r12/so_power``) read
78.52 mW, against 87.82 mW for release 1.1: the macro group fell from
67.75 to 58.42 mW and the standard cells stayed at 20.1 mW (clock 3.84,
sequential 9.35, combinational 6.90). The project's idle run (``make
power``) read 2.72 mW at the slow corner, of which 1.29 mW is the SRAMs'
leakage, against 11.36 mW.

Gates held from placement (build ``r12b``)
------------------------------------------

The placement stage now puts each SRAM gate, already swapped to ICGx5, in
the free place nearest its pin in the rows around it (which end at the
macros' halos), before the first global placement, and holds it there
(``FIRM``). The other cells are placed around them. Twelve gates stand 2.7
to 4.0 um from their pins. The gate of ``u_hdr_lo`` stands 8.1 um away,
below its macro, because that macro's pins face the core's west edge and no
row lies beyond them.

.. list-table:: Tree step, slow corner
   :header-rows: 1

   * - Figure
     - ``r12``
     - ``r12b``
   * - farthest gate from its pin
     - 15.3 um
     - 8.5 um
   * - worst SRAM pin transition
     - 65.8 ps
     - 58.5 ps
   * - core_clk insertion, skew
     - 344.8, 23.5 ps
     - 341.9, 36.0 ps
   * - worst setup, hold (flow)
     - 5.0, 10.0 ps
     - 8.0, 10.0 ps

``r12b`` routed with no marker (worst setup 23.4 ps at SS and hold 15.7 ps
at FF in the flow's extraction, no eco round needed) and is the layout
that the release builds: the release run from a clean clone reached the
same recovery report to the last digit. Sign-off of ``r12b`` after the
recovery stage is in the run record of the release.

Not checked
-----------

``r12``'s power figure is before the recovery stage and on a slightly
different layout, so it is not the release's. The gates' own power was not
separated from the clock network's.
