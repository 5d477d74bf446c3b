Closure of the derivative
=========================

The derivative ``ufp_r2`` was laid out once, by the release run of
release 1.7: a clean clone of ``5f3a759`` with an empty ``build/``, ``make
signoff FLOW_THREADS=4``, which built the three configurations side by side
(run record of release 1.7). Its build is ``ufp_r2`` of that clone. The
floorplan is the ``diagonal_column`` plan (run record of the derivative's
floorplan trials): the west replay macro flush north, the east one flush
south, the four FIFO macros back to back in the central column, the header
pair under the west replay macro. The tree step is the one with the SRAM
line (run record of the SRAM line and the response arm).

.. image:: images/ufp_r2-final.png
   :width: 480

The routed layout (``make image-doc``). The replay macros ``u_rpl0``
(north-west) and ``u_rpl1`` (south-east) face the open bay with their pin
edges, and the column of FIFO macros stands between them under the routing.

Stages
------

Every stage ran once, with no change between stages. Setup is at SS and hold
at FF, in ps, from each stage's summary report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, worst / total negative
     - Hold
     - Other figures
   * - placement, ideal clocks
     - -35.0 / -83.4
     - 20.9
     - utilization 67.6%, worst ends the CRC fold into ``u_transmit``'s
       output, skid and twin registers
   * - tree
     - 35.7 / 0
     - 10.0
     - utilization 68.7%
   * - global route
     - 40.8 / 0
     - 18.0
     - overflow 0 (335 tracks on the first routes, against 8,288 in the
       base grade's build), wire 337,676 um
   * - detailed route
     -
     -
     - 0 router markers
   * - ECO, on the extraction of the routed layout
     - 39.3 / 0
     - 16.5
     - nothing under the margins (30 ps setup, 5 ps hold), no change
   * - recovery
     - 25.1 / 0
     - 15.0
     - leakage at SS 83.34 to 69.97 uW, LVT cells 2,217 to 741

The route stage's own report is not in the table. That stage leaves
``scan_en`` free for the hold repair of the shift paths, so its setup report
is led by ``scan_en`` through the scan enable's buffer tree (-804.8 ps), a
path that the functional mode holds at 0. The ECO and later stages time
with ``scan_en`` at 0.

Recovery swapped 1,415 LVT cells to RVT, resized 2,637 and swapped 61
more, and routed the nets at the changed cells again::

   step       cells   SS leakage   TT leakage     RVT     LVT     setup      hold
   in             -       83.335        6.932   34939    2217      39.3      16.5
   swap        1415       72.467        5.744   36354     802      25.7      16.5
   size        2637       70.501        5.602   36354     802      27.3      15.0
   swap          61       69.973        5.544   36415     741      25.1      15.0

Path classes
------------

``make signoff`` writes the path classes of the global route and of the
recovered layout with its extraction (``paths/grt`` and ``paths/final`` of
the build). The classes within 40 ps of the reserve at SS, and every class
that ends at an SRAM, in ps:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells (logic)
     - Setup SS, recovered
     - Setup SS, global route
     - Hold FF, recovered
   * - ``u_transmit``
     - ``u_transmit``
     - 12 (11)
     - 25.1
     - 52.0
     - 17.5
   * - ``phy_*`` ports
     - ``u_transmit``
     - 8 (3)
     - 26.1
     - 35.2
     - 42.6
   * - ``u_tracker``
     - ``u_transmit``
     - 17 (15)
     - 27.3
     - 61.7
     - 25.9
   * - ``u_assembler``
     - ``u_credit_counter``
     - 16 (15)
     - 27.5
     - 195.8
     - 53.7
   * - ``u_tracker``
     - ``u_tracker``
     - 14 (14)
     - 28.4
     - 83.4
     - 17.7
   * - ``u_error_fifo``
     - ``u_tracker``
     - 15 (9)
     - 30.8
     - 83.4
     - 18.4
   * - ``u_replay``
     - ``u_replay``
     - 18 (15)
     - 31.0
     - 55.2
     - 17.2
   * - ``u_response_queue``
     - ``u_assembler``
     - 12 (7)
     - 31.3
     - 113.7
     - 16.2
   * - ``u_assembler``
     - ``u_response_queue``
     - 11 (9)
     - 32.6
     - 79.1
     - 19.1
   * - ``u_ingress_core``
     - ``u_tracker``
     - 12 (8)
     - 38.6
     - 109.8
     - 21.0
   * - ``u_response_queue``
     - header macros (estimate)
     - 9 (6)
     - 74.8
     - 170.2
     - 22.4
   * - ``u_transmit``
     - replay macros (estimate)
     - 8 (4)
     - 236.8
     - 229.1
     - 24.1
   * - ``u_ingress_core``
     - FIFO macros, read side (estimate)
     - 4 (0)
     - 454.7
     - 511.9
     - 35.1
   * - ``u_replay``
     - replay macros (estimate)
     - 1 (0)
     - 590.2
     - 586.1
     - 14.9
   * - ``u_ingress_mem``
     - FIFO macros, write side (estimate)
     - 6 (0)
     - 610.8
     - 633.2
     - 24.2

Recovery spends the slack down to its 25 ps reserve in every class, so the
recovered column is led by the classes with the most cells to swap. The
worst ends are the base grade's: the CRC fold from ``u_transmit.t_crc``
into the output, skid and twin registers (12 cells, 11 of logic), and
``phy_ready`` into the output register::

   path setup SS 25.12  u_transmit.t_crc[39]   -> u_transmit.skid_data[247]   12 cells, 725.74 ps
   path setup SS 25.14  u_transmit.t_crc[222]  -> u_transmit.twin_data[226]   12 cells, 751.60 ps
   path setup SS 26.13  phy_ready (port)       -> u_transmit.o_data[52]        8 cells, 376.27 ps

The bit-slice mapping added one path class of its own, the held half of
beat 0 (``beat0_held``) into the write data of ``u_rpl0``. It is a two-cell
path with 590 ps of setup and the least hold of the layout at FF (14.9 ps
in the flow, 13.8 ps at sign-off). The replay data paths keep more than
229 ps at both stages, so the open bay in front of each pin edge cost no
timing. Every path that ends at or starts from a 256x256 macro rests on its
typical-only view and is an estimate.

The enables of the twelve SRAM gates have at least 95.4 ps of setup at SS on
the recovered layout (``u_gate_lo`` of the header pair, from the queue's
count), so the earlier gate clock of the SRAM line leaves them well clear.

Sign-off
--------

Sign-off of the same build passed every check but ``record``, which had no
row for the derivative yet (``runs/signoff.csv``). The run with
``--record`` on that build then wrote the row.

::

   PASS  slack        48 of 48 items passed, 370 s
   PASS  goals        8 of 8 items passed
     goals power_mw          75.891 (at most 76.9)
     goals setup_slack_ns    0.029727 (at least 0.025)
     goals die_area_um2      18775 (at most 19000)
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for ufp_r2: run once with --record, and commit it

.. list-table:: Sign-off figures of the derivative
   :header-rows: 1

   * - Figure
     - Result
   * - setup func SS / TT / FF, shift SS
     - 29.7 / 184.4 / 263.5 / 4,503.5 ps
   * - hold func SS / FF
     - 34.7 / 13.8 ps
   * - worst setup end, SS
     - ``phy_ready`` to ``u_transmit.o_data[52]``
   * - worst hold end, FF
     - ``u_replay.u_ram.beat0_held[98]`` to ``u_rpl0/wd_in[98]``
   * - power, workload, TT
     - 75.89 mW (goal at most 76.9 mW)
   * - static IR drop, VDD / VSS
     - 0.77% / 1.17%
   * - synthesized cells (``synth_cells``)
     - 30,177
   * - router markers, DRC, LVS
     - 0, pass, pass

Sign-off's extraction reads the worst setup 4.6 ps better than the flow's
(29.7 against 25.1 ps), within the 6 to 9 ps that the recovery stage's
settings allow for. Its worst setup end is a port path, where the flow's
is the CRC fold.
