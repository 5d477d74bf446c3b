DDR5-7200 closure
=================

The DDR5-7200 grade (``ufp_7200``, core_clk 836.60 ps, mem_clk 1111.10 ps)
was laid out by release 1.3's flow on the footprint shared with the base
grade: synthesis at the grade's clocks, the footprint's die, rows, macros
and pins, the 400 spare cells, scan, the clock plan with its trunk and four
regional gates, placement, tree, global and detailed routing, the eco
stage's repair, the recovery stage and its ECO reserve, to GDS and the
hand-off views. The only settings that follow a period are the stage
reports' setup goal (5% of the grade's core period, -41.8 ps) and the
constraints' budgets, which are shares of each grade's periods. Repair aims
at the same absolute margins as the base grade's (20 ps at the tree,
global-route and eco steps, the 25 ps reserve at recovery).

Sign-off passed every check of the layout (build ``v16_7200``, ``signoff
run build/v16_7200/signoff/ufp_7200.toml``): worst setup at SS 31.0 ps
against the 25 ps reserve, hold at FF 12.8 ps, shift setup 4,633 ps, power
88.26 mW at TT on the workload against the 90.0 mW goal, IR drop 1.09%, no
DRC or router marker. Its only failure was the ``record`` check, since
``runs/signoff.csv`` had no row for the grade yet. No class needed SLVT or
a pipeline stage.

.. image:: images/ufp_7200-final.png

Runs
----

The first layout (build ``u16_7200``) passed every sign-off check but one:
``port_buffers`` found ``mem_rst_n`` driving the memory reset
synchronizer's two flops with no buffer. Placement's repair had taken the
port's buffer into a rebuffered tree, and the tree step's repair removed
that buffer as one of its own. Placement now keeps the net between each
port and its buffer from repair. The same run found placement's
timing-driven pass steered by ``scan_en`` into the response queue's scan
enables, paths that no mode times at the functional period, and placement
now false-paths ``scan_en``'s setup as the later steps do. The recovery
stage then gained a second round of threshold swaps after downsizing
(specification, Standard-cell recovery). Build ``v16_7200`` has all three.

.. list-table:: Stages of build ``v16_7200``, worst slack in ps at SS (setup) and FF (hold), flow's own timing
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Note
   * - placement (ideal clocks)
     - -2.5
     - 20.8
     - 67.7% utilization
   * - tree
     - 36.5
     - 10.0
     - repair to a 20 ps margin
   * - global route
     - 27.9
     - 18.0
     - overflow 0 after the extra passes, 355,303 um
   * - eco
     - 25.1
     - 15.7
     - one round, one cell resized
   * - recovery
     - 25.0
     - 12.7
     - leakage 93.8 to 76.8 uW at SS
   * - sign-off
     - 31.0
     - 12.8
     - extracted by sign-off, 5% OCV

The recovery stage's rows, from ``reports/7_recover.rpt``:

::

   step       cells   SS leakage   TT leakage     RVT     LVT     setup      hold
   in             -       93.844        8.093   33970    3621      25.1      15.7
   swap        1830       79.352        6.520   35800    1791      25.2      15.7
   size        2180       77.827        6.412   35800    1791      25.7      12.7
   swap         152       76.791        6.299   35952    1639      25.0      12.7

Standard-cell leakage at SS after recovery is 76.8 uW against the 87 uW
goal, 5.0 uW below the trial's estimate after its own recovery (81.8 uW),
with 1,639 LVT cells and no SLVT. The leakage check of the project's
targets read 76.79 uW on the final layout.

Path classes
------------

Each class is the RTL unit that starts a path and the one that ends it, as
in the trial. The table compares the final layout (``7_recover``, the
flow's extraction) with the same build at global route. Every class meets
the 25 ps reserve at the final stage within the flow's timing, which reads
setup lower than sign-off (6.0 ps lower on this layout).

.. list-table:: Classes within 40 ps at SS at the final stage, worst slack in ps
   :header-rows: 1

   * - Start unit
     - End unit
     - Setup SS, final
     - Hold FF, final
     - Setup SS, global route
   * - ``u_tracker``
     - ``u_transmit``
     - 25.0
     - 20.9
     - 47.2
   * - ``u_transmit``
     - ``u_transmit``
     - 25.0
     - 16.4
     - 29.9
   * - ``u_error_fifo``
     - ``u_tracker``
     - 25.3
     - 35.2
     - 55.3
   * - ``u_response_queue``
     - ``u_response_queue``
     - 25.4
     - 17.1
     - 41.2
   * - ``u_replay``
     - ``u_replay``
     - 27.1
     - 16.7
     - 32.8
   * - ``u_tracker``
     - ``u_tracker``
     - 27.8
     - 16.6
     - 40.6
   * - ``phy_*`` ports
     - ``u_transmit``
     - 27.9
     - 38.9
     - 31.5
   * - ``u_assembler``
     - ``u_response_queue``
     - 30.1
     - 25.1
     - 46.7
   * - header SRAM (estimate)
     - ``u_response_queue``
     - 30.7
     -
     - 34.0
   * - ``u_response_queue``
     - ``u_tracker``
     - 31.2
     -
     - 24.7
   * - ``u_assembler``
     - ``u_assembler``
     - 32.7
     - 21.3
     - 68.2
   * - ``u_assembler``
     - ``u_replay``
     - 35.9
     - 18.8
     - 560.0
   * - ``u_core_reset_sync``
     - ``u_tracker``
     - 38.5
     - 59.2
     - 60.5
   * - ``rsp_*`` ports
     - ``u_response_queue``
     - 38.6
     - 27.1
     - 40.4

The recovery stage spends the slack above its margin, so most classes fall
toward 25 ps between global route and the final stage while their cells
go back to RVT. ``u_response_queue`` to ``u_tracker`` was the one class under
the reserve at global route (24.7 ps) and stands at 31.2 ps at the final
stage, after the eco stage's repair. The SRAM class rests on the typical-only view of
``fakeram7_64x28`` and is an estimate.

Worst paths at sign-off
-----------------------

.. list-table:: Worst path of each check in ``func``, sign-off's extraction
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
   * - setup SS
     - 31.0
     - ``u_transmit.t_crc[231]`` to ``u_transmit.twin_data[241]``
   * - setup TT
     - 159.0
     - ``phy_ready`` to ``u_transmit.o_data[53]``
   * - setup FF
     - 225.2
     - ``phy_ready`` to ``u_transmit.o_data[53]``
   * - hold SS
     - 34.5
     - ``u_assembler.credit_pending`` to ``u_ingress_core.beat_data[197]`` (scan in)
   * - hold FF
     - 12.8
     - ``u_response_queue.entry[523]`` to ``u_assembler.token_i[9]`` (scan in)
   * - recovery SS
     - 261.4
     - ``u_core_reset_sync.stages[1]`` to ``u_credit_counter.crd_ready``

The worst setup path is the CRC fold into the replay twin register, and
the worst hold paths are scan-in stitches between neighbouring flops.

Commands
--------

::

   make BUILD=build/v16_7200 DESIGN=design_7200.json FLOW_THREADS=4 gds
   make signoff BUILD=build/v16 FLOW_THREADS=4
   make trial-paths TRIAL_LAYOUT=build/v16_7200/7_recover.odb TRIAL_SPEF=build/v16_7200/7_recover.spef \
     TRIAL_SDC=constraints/ufp_7200_func.sdc TRIAL_DIR=build/v16_7200/paths_final_test FLOW_THREADS=4
   make image-routed BUILD=build/v16_7200

``make signoff`` ran both grades' flows, sign-off and own checks; the
grade's own checks (targets, equivalence of the final netlist, scan and
reset simulations, latencies, status, SRAM gate and restart runs, hand-off
views and path classes) all passed. Release 1.6's own run of the same
commit's flow is in its release record.

Not checked
-----------

The SRAM classes rest on typical-only views at both corners. SLVT was not
needed, so its leakage cost was not measured. The flow's extraction and
sign-off's differ by 6.0 ps of setup here and 2.8 ps on build
``u16_7200``, so the reserve rests on sign-off's figure alone.
