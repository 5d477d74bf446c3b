DDR5-7200 trial through global route
====================================

The DDR5-7200 grade runs the base grade's RTL with core_clk at 836.60 ps and
mem_clk at 1111.10 ps (Speed grades in the specification). Its synthesized
netlist (``make synth-7200``, 28,938 cells and 6,461 registers in build
``ufp_7200``) was laid out by the release flow through global route, with
the same floorplan, scan chains, regional gates, OCV and uncertainties as
the base grade. Every endpoint was then timed in ``func`` with ``scan_en``
held at 0, as sign-off times it, on propagated clocks and global-route
parasitics, for setup and hold at both corners. Each endpoint's worst path
is put in a class by the RTL unit under ``ufp`` that starts it and the one
that ends it (a register's unit, an SRAM macro's wrapper, or the ports of
one interface). The base grade is release 1.5's own layout in build
``ufp``, made from the same RTL (``WINDOW`` resets to 42) by the same flow
and analysed the same way at the same stage.

No endpoint fails in any class. The worst setup slack at SS is 27.5 ps and
the worst hold slack at FF is 18.0 ps, against 36.5 and 18.1 ps on the base
layout. No class needs a pipeline stage, and every class can be met by
threshold, size and placement. The cost is in the cells. Repair left 5,073
low-threshold cells where the base layout has 3,798, and at this stage the
standard cells leak 13.5% more at SS.

.. image:: images/ufp_7200-grt.png

Commands
--------

::

   make synth-7200
   make trial-paths TRIAL_LAYOUT=build/ufp/6_grt.odb TRIAL_SDC=constraints/ufp_func.sdc \
     TRIAL_DIR=build/ufp_7200/trial/base FLOW_THREADS=4
   make trial-7200 TRIAL_BASE=build/ufp_7200/trial/base/paths.txt FLOW_THREADS=4
   make leakage BUILD=build/ufp_7200/trial/leakage/ufp_7200 LEAKAGE_DB=build/ufp_7200/6_grt.odb FLOW_THREADS=4
   make leakage BUILD=build/ufp_7200/trial/leakage/ufp LEAKAGE_DB=build/ufp/6_grt.odb FLOW_THREADS=4
   QT_QPA_PLATFORM=offscreen FLOW_IN=build/ufp_7200/6_grt.def FLOW_OUT=build/ufp_7200/trial/ufp_7200-grt.png \
     openroad -no_init -exit flow/image.tcl
   signoff run signoff/ufp_7200.toml --early build/ufp_7200/synth/ufp.v -j 4 --out build/ufp_7200/signoff/early_synth
   signoff run signoff/ufp_7200.toml --early build/ufp_7200/4_place.def -j 4 --out build/ufp_7200/signoff/early_place

``make trial-7200`` brings the global route of build ``ufp_7200`` up to
date, runs ``scripts/path_classes.tcl`` on ``6_grt.odb``, which writes every
endpoint's worst path to ``trial/paths.txt`` and the clock report to
``trial/paths_clock.rpt``, and then ``scripts/path_classes.py``, which
writes the class tables to ``trial/classes.rst``. ``trial-paths`` runs the
same analysis on any layout, here the base grade's global route into
``trial/base``. The two leakage runs are the flow's ``make leakage``
pointed at each global-route database, with their outputs under
``trial/leakage``.

Layout at global route
----------------------

.. list-table:: Global route in builds ``ufp_7200`` and ``ufp``, clock figures at the slow corner, times in ps
   :header-rows: 1

   * - Figure
     - DDR5-7200 (``ufp_7200``)
     - DDR5-6400 (``ufp``)
   * - placed instances
     - 40,204
     - 39,733
   * - utilization (cells, taps and spares plus macros over the core)
     - 69.1%
     - 68.9%
   * - standard cells RVT / LVT / SLVT, taps included
     - 35,121 / 5,073 / 0
     - 35,925 / 3,798 / 0
   * - overflow of the first routes, then after the extra iterations
     - 1,613 tracks on 1,291 edges, then 0
     - 2,690 tracks on 2,050 edges, then 0
   * - tightest area, share of the die above 100%
     - 119%, 1.6%
     - 118%, 1.7%
   * - wire length
     - 340,960 um
     - 338,509 um
   * - core_clk insertion delay, skew
     - 329.0, 25.0
     - 350.5, 33.0
   * - trunk arrival at the regional gates, midpoint, and its spread
     - 134.3 to 153.9, 19.7
     - 138.0 to 157.7, 19.6
   * - mem_clk insertion delay, skew
     - 147.8, 4.7
     - 174.2, 15.2
   * - ring_clk insertion delay, skew
     - 78.3, 2.0
     - 78.9, 1.5
   * - worst setup at SS, worst hold at FF (``func``, ``scan_en`` at 0)
     - 27.5, 18.0
     - 36.5, 18.1

The clock figures are the clock report of the analysis session
(``trial/paths_clock.rpt``), which finds the trial within all of the flow's
clock limits. The global-route step's own report
(``reports/6_grt_clock.rpt``) gives the same within 1.5 ps. The base
layout's core_clk insertion delay is 0.5 ps over the flow's 350 ps limit at
global route and reads 332.0 ps after routing (``reports/7_eco_clock.rpt``
in build ``ufp``).

Before timing repair the trial's placed layout missed by 147.3 ps at SS
(ideal clocks, ``reports/4_place_summary.rpt``), where the base layout met
by 0.1 ps. The tree step's setup repair resized 11,343 cells, 7,344 of them
to another threshold, against 7,055 and 4,325 on the base layout. The
global-route step's setup repair resized 1,137 more (822 by threshold), and
on the base layout it changed none. Neither synthesis nor repair uses SLVT,
which the specification allows up to 32%.

Every port budget, crossing bound and the reset bound is a share of
``$core_period`` or ``$mem_period`` in the constraints, and the
uncertainties and clock tree limits are the same absolute figures in both
grades. The one setting taken from the base period is ``slack_goal`` in
``flow/settings.tcl`` (-47 ps, 5% of 941.18 ps), which the placement and
tree summaries print beside their worst slack and no step acts on. The
regional gates keep their early clock, so their enable paths lose the whole
104.6 ps, as the specification expects. Their enable setup slack at SS is
417.0 to 482.7 ps, against 492.0 to 560.9 ps on the base layout. The
outline comes from ``cell_area``, measured on the base netlist, and the
trial's netlist is 0.3% larger at synthesis (10,728.0 against 10,692.5
um\ :sup:`2`).

Totals by clock group
---------------------

.. list-table:: Worst slack in ps, ``func`` with ``scan_en`` at 0, global-route parasitics, builds ``ufp_7200`` and ``ufp``
   :header-rows: 1

   * - Group
     - Endpoints
     - Setup SS
     - Hold FF
     - Setup FF
     - Hold SS
     - Base setup SS
   * - core_clk
     - 11,875
     - 27.5
     - 18.0
     - 210.0
     - 42.5
     - 36.5
   * - mem_clk
     - 1,794
     - 179.1
     - 18.4
     - 358.0
     - 54.8
     - 243.7
   * - ring_clk
     - 521
     - 5,206.0
     - 18.4
     - 5,606.0
     - 55.3
     - 5,154.7
   * - asynchronous (recovery, removal)
     - 3
     - 472.8
     - 29.1
     - 624.0
     - 80.4
     - 603.0
   * - maximum delay, mem_clk to core_clk
     - 70
     - 125.1
     -
     - 476.0
     -
     - 181.8
   * - maximum delay, other crossings and reset ports
     - 157
     - 508.1
     -
     - 681.2
     -
     - 630.7

No endpoint fails, and total negative slack is 0 in every group at both
corners. The crossings and reset ports have no hold check, by the
constraints.

Classes
-------

``trial/classes.rst`` holds 144 classes. Each endpoint counts once for each
check and corner, in the class of its worst path there, so a class may be
missing at a corner where another path into the same registers is worse.
The table gives the 16 classes within 80 ps at SS and every SRAM class with
a setup endpoint at SS. Cells are those of the worst setup path at SS, with
the logic cells in parentheses, and the thresholds are summed over the
worst three paths. No class has a failing endpoint, a setup endpoint under
25 ps at SS or a hold endpoint under 12 ps at FF.

.. list-table:: Classes, worst slack in ps, builds ``ufp_7200`` and ``ufp`` (base)
   :header-rows: 1

   * - Start unit
     - End unit
     - Cells (logic)
     - R / L / SL
     - Setup SS
     - Hold FF
     - Setup FF
     - Hold SS
     - Base setup SS
     - Failing
   * - ``rsp_*`` ports
     - ``u_response_queue``
     - 11 (2)
     - 18 / 15 / 0
     - 27.5
     - 40.5
     - 251.9
     - 80.8
     - 39.0
     - 0
   * - ``u_transmit``
     - ``u_transmit``
     - 12 (11)
     - 11 / 26 / 0
     - 27.6
     - 18.1
     - 409.2
     - 45.8
     - 37.8
     - 0
   * - ``phy_*`` ports
     - ``u_transmit``
     - 9 (3)
     - 7 / 22 / 0
     - 28.1
     - 47.1
     - 210.0
     - 95.4
     - 36.5
     - 0
   * - ``u_error_fifo``
     - ``u_tracker``
     - 15 (13)
     - 7 / 35 / 0
     - 29.5
     -
     - 409.1
     -
     - 69.9
     - 0
   * - ``u_tracker``
     - ``u_transmit``
     - 18 (13)
     - 1 / 43 / 0
     - 33.5
     - 19.8
     - 403.7
     - 62.5
     - 51.4
     - 0
   * - ``ack_*`` ports
     - ``u_replay``
     - 9 (1)
     - 26 / 0 / 0
     - 34.0
     - 42.3
     - 259.1
     - 107.1
     - 104.3
     - 0
   * - ``u_replay``
     - ``u_replay``
     - 12 (10)
     - 14 / 23 / 0
     - 39.2
     - 18.0
     - 414.2
     - 51.7
     - 69.2
     - 0
   * - ``u_tracker``
     - ``u_tracker``
     - 16 (13)
     - 8 / 34 / 0
     - 50.9
     - 18.0
     - 407.1
     - 47.9
     - 64.4
     - 0
   * - ``crd_*`` ports
     - ``u_credit_counter``
     - 9 (2)
     - 27 / 0 / 0
     - 52.6
     - 43.0
     - 273.3
     - 103.6
     - 135.5
     - 0
   * - ``u_transmit``
     - ``u_replay``
     - 12 (8)
     - 5 / 27 / 0
     - 54.5
     - 21.1
     - 421.5
     - 61.3
     - 54.0
     - 0
   * - ``u_tracker``
     - ``u_replay``
     - 13 (11)
     - 1 / 37 / 0
     - 65.2
     -
     -
     -
     - 654.4 (scan hops)
     - 0
   * - ``u_response_queue``
     - ``u_response_queue``
     - 14 (10)
     - 13 / 32 / 0
     - 66.6
     - 18.1
     - 436.7
     - 55.2
     - 56.3
     - 0
   * - ``u_credit_counter``
     - ``u_tracker``
     - 14 (12)
     - 5 / 31 / 0
     - 73.6
     -
     - 431.6
     -
     -
     - 0
   * - ``u_assembler``
     - ``u_response_queue``
     - 11 (7)
     - 7 / 26 / 0
     - 74.0
     - 21.1
     - 663.3
     - 47.2
     - 71.5
     - 0
   * - ``u_assembler``
     - ``u_credit_counter``
     - 18 (14)
     - 0 / 52 / 0
     - 78.3
     -
     - 417.7
     -
     - 75.7
     - 0
   * - ``u_ingress_core``
     - ``u_tracker``
     - 12 (6)
     - 14 / 22 / 0
     - 78.3
     - 25.6
     - 442.1
     - 85.9
     - 122.7
     - 0
   * - header SRAM (estimate)
     - ``u_response_queue``
     - 7 (6)
     - 12 / 9 / 0
     - 60.2
     -
     - 306.1
     -
     -
     - 0
   * - ``u_response_queue``
     - header SRAM (estimate)
     - 12 (6)
     - 13 / 21 / 0
     - 118.9
     - 21.8
     - 441.0
     - 102.4
     - 136.2
     - 0
   * - ``u_transmit``
     - replay SRAM (estimate)
     - 5 (2)
     - 9 / 6 / 0
     - 160.4
     - 27.3
     - 451.8
     - 104.3
     - 208.5
     - 0
   * - ``u_replay``
     - replay SRAM (estimate)
     - 5 (1)
     - 0 / 9 / 0
     - 223.3
     - 26.8
     - 473.8
     - 108.8
     -
     - 0
   * - ``u_replay``
     - FIFO SRAM (estimate)
     - 7 (3)
     - 6 / 17 / 0
     - 225.3
     -
     - 479.9
     -
     -
     - 0
   * - ``u_ingress_core``
     - FIFO SRAM (estimate)
     - 3 (0)
     - 9 / 0 / 0
     - 366.4
     - 29.9
     - 581.7
     - 127.7
     - 175.6
     - 0
   * - ``u_ingress_mem``
     - FIFO SRAM (estimate)
     - 6 (3)
     - 11 / 6 / 0
     - 583.2
     - 20.4
     - 809.7
     - 88.5
     - 670.5
     - 0

The SRAM classes rest on the macros' typical views, which both corners
take with 10% derates, so their figures are estimates. The header, replay
and FIFO SRAMs are ``u_response_queue.u_header_ram``, ``u_replay.u_ram`` and
``u_fifo_ram``. Three more SRAM classes have no setup endpoint at SS: FIFO
SRAM to ``u_ingress_core`` (setup at FF 495.1 ps), replay SRAM to
``u_replay`` (setup at FF 481.7 ps, hold at SS 210.2 ps) and ``u_tracker``
to FIFO SRAM (hold at FF 59.5 ps). The remaining 118 classes read 90.4 ps or
more at SS, or have no setup endpoint there (three classes). Where the base
figure is blank or far above the trial's, another path into the same
registers is worse on the base layout. ``u_tracker`` to ``u_replay`` has
only scan hops at SS there, because ``acked_pointer`` into ``outstanding``
is worse (69.2 ps).

Worst endpoints
---------------

.. list-table:: Setup at SS, two worst endpoints of each class within 40 ps, in ps, build ``ufp_7200``
   :header-rows: 1

   * - Class
     - Endpoint
     - Startpoint
     - Slack
   * - ``rsp_*`` ports to ``u_response_queue``
     - ``in_header[28]``, ``in_header[29]``
     - ``rsp_valid``
     - 27.5, 30.3
   * - ``u_transmit`` to ``u_transmit``
     - ``twin_data[255]``, ``twin_data[234]``
     - ``t_crc[118]``, ``t_crc[136]``
     - 27.6, 30.9
   * - ``phy_*`` ports to ``u_transmit``
     - ``o_data[162]``, ``o_data[59]``
     - ``phy_ready``
     - 28.1, 30.5
   * - ``u_error_fifo`` to ``u_tracker``
     - ``ev_late_error``, ``entry_bad[34]``
     - ``read_count[0]``, ``read_count[1]``
     - 29.5, 36.5
   * - ``u_tracker`` to ``u_transmit``
     - ``o_data[240]``, ``twin_data[246]``
     - ``queue_head[1]``, ``queue_length[0][0]``
     - 33.5, 47.6
   * - ``ack_*`` ports to ``u_replay``
     - ``ack_held_count[4]``, ``ack_held_seq[0]``
     - ``ack_valid``
     - 34.0, 35.9
   * - ``u_replay`` to ``u_replay``
     - ``marker_run[2]``, ``marker_run[1]``
     - ``pending_start[4]``
     - 39.2, 40.8

Register names are given within their unit. The worst hold endpoints at FF
are scan hops with no cell between, at the global-route step's hold margin:
``u_tracker.unsent_onehot[18]/SI`` (18.01 ps),
``u_replay.data_left[124][2]/SI`` (18.02 ps) and
``u_transmit.o_data[41]/SI`` (18.06 ps). ``trial/classes.rst`` lists three
endpoints of every class at every corner.

Verdicts
--------

The FIFO read to the PHY takes five core cycles of the eight allowed, and
the poison tag match takes exactly one, with no room for another. The beat
path's stages read 495.1 ps from the FIFO SRAM into ``u_ingress_core`` at
FF (at SS another path into each ``beat_data`` register is worse), and at
SS 299.0 ps from ``u_ingress_core`` to ``u_assembler``, 195.8 ps from
``u_assembler`` to ``u_transmit``, 27.6 ps for the CRC fold inside
``u_transmit`` and 157.4 ps from ``u_transmit`` to the ``phy_`` ports. Three
more stages would fit the latency budget, but no class needs one.

.. list-table::
   :header-rows: 1

   * - Class
     - Verdict
     - Reason
   * - ``rsp_*``, ``ack_*`` and ``crd_*`` ports
     - cells
     - Each valid pin reaches its registers through one or two logic cells
       and a buffer tree, and then four hold buffers between the last AO32
       and the D pin. They sit on the stretch that the valid pin's path
       shares with the short path from the data pin, which the global-route
       step repairs as if the pin switched earlier by 40% of that path
       (40.5 to 43.0 ps of hold at FF now). Hold repair may put them there
       as long as the valid path keeps the step's 20 ps setup margin. Into
       ``in_header[28]`` they take 139.8 ps at SS, where the base layout
       has two buffers. The same hold cells on the data pins' own branches
       keep that hold and give the valid paths most of it back. The
       ``ack_`` and ``crd_`` paths are still all RVT.
   * - ``u_transmit`` to ``u_transmit``
     - cells
     - The CRC fold from T into O, the skid and the twin, 11 logic cells of
       XOR tree and a full adder, with 26 of 37 cells LVT. The worst path
       starts at ``t_crc[118]``, an RVT scan flop that drives seven loads
       in 117 ps, and its clock arrives 47.7 ps after the capture clock
       (32.9 ps of it comes back as reconvergence pessimism). A stronger or
       LVT launch flop and LVT on the four RVT cells of the tree come
       first. It was the base layout's worst register class (37.8 ps).
   * - ``phy_*`` ports to ``u_transmit``
     - cells
     - ``phy_ready`` reaches the load enables of O and the skid, 453
       endpoints, through three logic cells, a 40.5 ps hold buffer after
       its AND2 and a buffer tree, after an input delay of 45% of the
       period (376.5 ps). A register on ``phy_ready`` would change the
       handshake, so the hold buffer comes off the enable's stem, then a
       stronger tree and placement nearer the pins.
   * - ``u_error_fifo`` to ``u_tracker``
     - cells, and no stage possible
     - The tag match. ``read_count`` selects the popped error tag (five
       cells, 176 ps), which fans out to the compare of every open entry
       (three RVT AO cells of about 69 ps each), and an AND5 and the OR of
       all matches lead into ``ev_late_error``. 13 logic cells with 35 of 42
       cells LVT, 29.5 ps against 69.9 ps on the base layout. The match has
       exactly one cycle, so only threshold, size and placement may serve
       it. The three compare cells go to LVT first, then SLVT.
   * - ``u_tracker`` to ``u_transmit``
     - cells
     - The head frame's run length and bad bits (``queue_length``,
       ``close_bad``) into the CRC's last XORs into O, the skid and the
       twin. 13 logic cells, and 43 of the 44 cells of the three worst
       paths are already LVT, so SLVT on them is the next step, then
       placement.
   * - ``u_replay``, ``u_tracker`` and ``u_response_queue`` within
       themselves, ``u_transmit`` and ``u_tracker`` to ``u_replay``
     - cells
     - Marker sequencing (``pending_start`` into ``marker_run``, 39.2 ps),
       the tracker's ``issue_head`` into ``ripe`` (50.9 ps),
       ``skid_valid`` into ``read_due`` (54.5 ps), ``ripe`` into
       ``outstanding`` (65.2 ps) and the response queue's entries (66.6
       ps), 8 to 13 logic cells each. Threshold where RVT cells remain (14
       of 37 on ``u_replay``'s three worst paths), then size.
   * - ``u_assembler`` to ``u_credit_counter`` and ``u_response_queue``,
       ``u_credit_counter`` to ``u_tracker``
     - cells
     - ``token_i`` into ``crd_ready`` and ``crd_owed`` is the deepest path,
       14 logic cells with all 52 cells of the three worst paths LVT, 78.3
       ps against 75.7 ps on the base layout, so SLVT is its next step.
       ``crd_owed`` into the tracker's ``unsent_count`` (73.6 ps, 12 logic
       cells) and ``token_i`` into the response queue's entries (74.0 ps)
       follow.
   * - ``u_ingress_core`` to ``u_tracker``
     - cells
     - The synchronized memory reset into ``entry_unread``, 78.3 ps with six
       logic cells and 14 of 36 cells RVT.
   * - SRAM classes (estimates)
     - cells
     - The header SRAM's read into the response queue's entries is the
       closest, 60.2 ps, through six AO cells. Its ``u_hdr_hi`` clock
       arrives at 340.0 ps, 24.5 ps after ``u_hdr_lo``'s. A shorter clock
       to ``u_hdr_hi`` and placement of the entries.
   * - every other class, and every hold class
     - cells
     - Setup at SS 90.4 ps or more, hold at FF 18.0 ps or more, met by the
       flow's repair as it stands.

Leakage
-------

Standard-cell leakage was measured on both global-route databases at SS and
TT by ``scripts/leakage_report.tcl``, which ``make leakage`` runs on a
final layout, under the layout tool's default activity. Taps and other
physical cells are left out, and so are the macros. The base grade's figure
after recovery is the recovery stage's own (``reports/7_recover.rpt`` in
build ``ufp``).

.. list-table:: Standard-cell leakage, builds ``ufp_7200/trial/leakage`` and ``ufp``
   :header-rows: 1

   * - Layout
     - Cells
     - LVT cells
     - SS (uW)
     - TT (uW)
   * - DDR5-7200 trial, global route (``ufp_7200``)
     - 37,016
     - 5,073
     - 105.70
     - 9.384
   * - DDR5-6400, global route (``ufp``)
     - 36,545
     - 3,798
     - 93.14
     - 8.015
   * - DDR5-6400 after recovery (``ufp``)
     - 36,545
     - 1,204
     - 73.58
     - 5.890
   * - trial over base at global route
     -
     -
     - 1.135
     - 1.171

The LVT cells leak 56.09 uW of the trial's 105.70 uW at SS, and 42.02 uW of
the base layout's 93.14 uW.

The proposed target for release 1.6 is a standard-cell leakage of at most
87 uW at SS after recovery for the DDR5-7200 grade. The base grade's final
73.58 uW scaled by the trial's ratio at global route gives 83.5 uW, which
assumes that recovery takes the same share (21%) off the trial's layout.
The trial reaches global route with 1,275 more LVT cells and less setup
slack above the recovery's 25 ps margin (27.5 against 36.5 ps at SS), so it
may swap fewer. If recovery saves only the 19.56 uW that the base layout
lost from global route to the end, the trial ends at 86.1 uW, and the
proposal rounds that figure up. The same steps give 6.90 and 7.26 uW at TT.
The figure counts no SLVT cells, so any that the timing push brings must be
added to it. It is not a limit of this release.

Early checks of sign-off
------------------------

Both early runs pass every item that they run. The run on the synthesized
netlist passed ``lock``, ``constrained`` (19 of 19), ``exceptions`` and
``sdc`` (22 of 22), and the run on the placed layout also passed
``placement`` (taps, 32,447 of 32,447 cells on a row).

::

   early_synth:  SIGNOFF PARTIAL ufp_7200 (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
   early_place:  SIGNOFF PARTIAL ufp_7200 (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

The first run of the trial had mem_clk at 1111.11 ps, which the early
check ``target/mem_clk`` failed against the grade's 1.1111 ns, and the
constraints now give 1111.10 ps.

Not checked
-----------

The trial stops at global route, so no detailed route, extraction, ECO or
recovery stage ran, and no sign-off slack, clock or electrical check. On
the base layout routing moved the step summaries' worst setup at SS from
37.6 to 42.9 ps and hold at FF from 16.9 to 13.2 ps
(``reports/6_grt_summary.rpt`` and ``reports/7_eco_summary.rpt`` in build
``ufp``). The trial's own figures after routing are not known. The
``shift`` mode was not timed. The SRAM figures rest on typical views at both
corners. SLVT was not tried. The leakage target rests on global-route
figures and on the base layout's recovery, since the trial's own recovery
stage has not run, and the trial's power was not measured against the
grade's power goals.

Second trial, with the footprint's pins and the header refill
-------------------------------------------------------------

The trial above placed the pins that the placer chose for the DDR5-7200
netlist, while release 1.6 keeps release 1.5's pins for both grades
(``floorplan/ufp_footprint.def``). Its worst classes were port classes,
``rsp_`` into the response queue's input register (27.5 ps) and
``phy_ready`` into the transmit stage's output and skid enables (28.1 ps),
so the trial ran again through global route before the layout went further,
with the footprint's pins and macros, the RTL with the header refill (29,802
cells at synthesis) and the same flow otherwise (build ``u16_7200``). The
placer took the capture registers and ``phy_ready``'s fan-out toward the
fixed pins without any constraint of ours, and the classes were judged as
before, against the base grade's layout of the same RTL at the same stage
(build ``u16``).

No endpoint fails. The worst setup slack at SS is 30.0 ps (``u_transmit``
to itself) and the worst hold slack at FF 18.0 ps. The two port classes rose
above the reserve. The response queue's own classes lost what the refill
entries cost in the pop's shift, and every one stays above 25 ps.

.. list-table:: Classes within 60 ps at SS, second trial against the first, worst slack in ps
   :header-rows: 1

   * - Start unit
     - End unit
     - Setup SS, second
     - Hold FF, second
     - Setup SS, first
   * - ``u_transmit``
     - ``u_transmit``
     - 30.0
     - 18.0
     - 27.6
   * - ``phy_*`` ports
     - ``u_transmit``
     - 31.0
     - 42.2
     - 28.1
   * - ``crd_*`` ports
     - ``u_credit_counter``
     - 32.5
     - 43.7
     - 52.6
   * - header SRAM (estimate)
     - ``u_response_queue``
     - 33.4
     -
     - 60.2
   * - ``u_tracker``
     - ``u_transmit``
     - 34.5
     - 20.6
     - 33.5
   * - ``u_response_queue``
     - ``u_response_queue``
     - 34.6
     - 18.1
     - 66.6
   * - ``u_tracker``
     - ``u_tracker``
     - 35.1
     - 18.2
     - 50.9
   * - ``u_error_fifo``
     - ``u_tracker``
     - 40.7
     - 30.6
     - 29.5
   * - ``u_replay``
     - ``u_replay``
     - 46.8
     - 18.2
     - 39.2
   * - ``u_assembler``
     - ``u_response_queue``
     - 48.0
     - 22.4
     - 74.0
   * - ``rsp_*`` ports
     - ``u_response_queue``
     - 52.1
     - 42.1
     - 27.5
   * - ``u_transmit``
     - ``u_replay``
     - 53.3
     - 21.0
     - 54.5
   * - ``u_ingress_core``
     - ``u_ingress_core``
     - 56.8
     - 18.6
     - 90.4
   * - ``u_response_queue``
     - ``u_replay``
     - 59.9
     - 21.5
     - 566.7

The last row is new. ``hdr_count`` now adds the returning read to the
count, and it reaches the replay unit's hold logic through the regional
idle decision. At global route the trial has 40,929 instances at 69.9%
utilization, overflow 0 after the router's extra passes (3 tracks after the
first), 347,587 um of wire and a trunk spread of 18.1 ps, within every
clock limit of the flow.

The recovery stage then ran on the trial's global route, threshold swaps
only on the router's parasitics (``make trial-recover``, with
``FLOW_RECOVER_TRIAL`` set, since downsizing routes):

::

   step       cells   SS leakage   TT leakage     RVT     LVT     setup      hold
   in             -       99.645        8.709   33471    4270      30.0      18.0
   swap        2265       81.758        6.772   35736    2005      25.1      17.2

Standard-cell leakage at SS falls from 99.6 to 81.8 uW, so the 87 uW goal
holds with 5.2 uW to spare before any SLVT, and the grade's closure needed
no SLVT (R6-1). The commands were::

   make BUILD=build/u16_7200 DESIGN=design_7200.json FLOW_THREADS=4 gds
   make trial-paths TRIAL_LAYOUT=build/u16/6_grt.odb TRIAL_SDC=constraints/ufp_func.sdc \
     TRIAL_DIR=build/u16/trial FLOW_THREADS=4
   make trial-paths TRIAL_LAYOUT=build/u16_7200/6_grt.odb TRIAL_SDC=constraints/ufp_7200_func.sdc \
     TRIAL_DIR=build/u16_7200/trial TRIAL_BASE=build/u16/trial/paths.txt FLOW_THREADS=4
   make trial-recover TRIAL_BUILD=build/u16_7200 TRIAL_DIR=build/u16_7200/trial FLOW_THREADS=4
