Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, from the flow's own reports unless
the stage says sign-off; placement rows have ideal clocks and no hold
repair. Area is the core area. Each named build lives under ``build/``.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``h7_tf24``, ``h7``, ``h7_tf48``
     - ``0f5780a``
     - placement
     - 43.8 (at 48)
     - 0
     - -6.3
     -
     -
     - 23,634
     - ``trial-synthesis.rst``
   * - bench on the joined RTL
     - ``0f5780a``
     - testbench
     -
     -
     -
     -
     -
     -
     - ``bench-integration.rst``
   * - ``full``
     - ``c712f87`` (RTL)
     - sign-off, both modes
     - 77.5 (sign-off)
     - 0
     - 14.1 (sign-off)
     - 0
     - 0
     - 23,634
     - ``first-signoff.rst``
   * - ``fp``
     - ``36393c4``
     - detailed route
     - 16.0
     - 0
     - -3.0
     - 0
     - 0 router markers
     - 20,329
     - ``outline-at-freeze.rst``
   * - ``ir``
     - ``adf67c2``
     - detailed route, power and drop
     - 3.4
     - 0
     - -5.2
     - 0
     - 0 router markers
     - 20,329
     - ``grid-small-macros.rst``
   * - ``ir`` sign-off timing
     - ``adf67c2``
     - sign-off slack and clocks
     - pass
     - 0
     - -8.1 (one endpoint)
     -
     -
     - 20,329
     - ``grid-small-macros.rst``
   * - ``ir2``
     - trial, not kept
     - detailed route, power and drop
     - 11.9
     - 0
     - -3.7
     - 0
     - 0 router markers
     - 20,329
     - ``grid-small-macros.rst``
   * - ``b`` testbench
     - ``4cb6544`` (RTL), ``f649ea0``
     - testbench, sign-off bench and coverage
     -
     -
     -
     -
     -
     -
     - ``frame-rule.rst``
   * - ``d2``
     - ``48e7c64``
     - sign-off slack and clocks
     - 83.4 (sign-off)
     - 0
     - -8.1 (sign-off)
     -
     - 0 router markers
     - 20,329
     - ``port-hold.rst``
   * - ``d2``, new RTL on old scripts
     - ``4cb6544``, scripts of ``48e7c64``
     - detailed route
     - 45.5 (``scan_en`` aside)
     - 0
     - 1.4
     - 0
     - 0 router markers
     - 20,329
     - ``port-hold.rst``, ``clock-margins.rst``
   * - ``d2``, gate aim 140 ps
     - ``4cb6544`` with the clock and hold changes
     - sign-off slack and clocks
     - 34.2 (sign-off)
     - 0
     - 15.4 (sign-off)
     - 0
     - 0 router markers
     - 20,329
     - ``clock-margins.rst``
   * - ``d2b``
     - ``4cb6544`` with the clock, hold and grid changes
     - sign-off slack and clocks
     - 53.3 (sign-off)
     - 0
     - 16.0 (sign-off)
     - 0
     - 0 router markers
     - 20,329
     - ``port-hold.rst``, ``clock-margins.rst``, ``eco-stage.rst``
   * - ``d2/eco_demo``
     - ``4cb6544``, scripts of ``48e7c64``, ECO margin 12 ps
     - ECO
     - 2.1
     - 0
     - 16.4
     -
     - 0 router markers
     - 20,329
     - ``eco-stage.rst``
   * - ``d1``
     - ``4cb6544`` with the working tree's flow
     - detailed route, drop
     - 42.9
     - 0
     - 10.6
     - 1
     - 0 router markers
     - 20,329
     - ``grid-stacked-mesh.rst``
   * - ``d1/v_ir2a``, ``d1/v_al0.513``, ``d1/v_m7h``
     - trials on the routed ``d1``, grid only
     - drop
     -
     -
     -
     -
     -
     - 20,329
     - ``grid-stacked-mesh.rst``
   * - ``d1/grid``
     - ``0acbdf3`` with this grid
     - detailed route; sign-off ir, grid, macros, routing, drc, lvs
     - 48.8
     - 0
     - 16.9
     - 1
     - 0 router markers, drc pass
     - 20,329
     - ``grid-stacked-mesh.rst``
   * - ``ufp``
     - ``8593bf5``
     - whole sign-off with ``--record``, own checks, hand-off
     - 53.3 (sign-off)
     - 0
     - 16.0 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 20,329
     - ``closure-signoff.rst``
   * - ``release``
     - ``8a63c62``, clean clone, empty ``build/``
     - ``make signoff``, then sign-off ``--release``
     - 53.3 (sign-off)
     - 0
     - 16.0 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 20,329
     - ``release-1.0.rst``
   * - ``ufp/eco1``, whole cones
     - scripts before ``25c84fb``
     - ECO edit and eco stages
     - -31.4, then 4.0 after repair
     - 0
     - 16.9
     - 0
     - 0 router markers
     - 20,329
     - ``eco1-cones.rst``
   * - ``ufp/eco1``, released nets reused, uniform words
     - scripts before ``25c84fb``
     - ECO to GDS, sign-off of ``ufp_eco1``
     - 46.8
     - 0
     - 16.8
     - 0
     - 0 router markers
     - 20,329
     - ``eco1-cones.rst``, ``eco1-signoff.rst``
   * - ``ufp/eco1``, biased words
     - ``25c84fb``
     - ECO to GDS, sign-off of ``ufp_eco1`` (all but record)
     - 52.7 (sign-off)
     - 0
     - 15.9 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 20,329
     - ``eco1-signoff.rst``
   * - ``ufp/eco1``, record
     - ``e8ac2c6``
     - whole sign-off of ``ufp_eco1`` with ``--record``
     - 52.7 (sign-off)
     - 0
     - 15.9 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 20,329
     - ``eco1-signoff.rst``
   * - ``release`` (1.1)
     - ``12c02fd``, clean clone, empty ``build/``
     - ``make signoff`` (release 1.0 and ECO 1), then sign-off ``--release``
       of both
     - 53.3 / 52.7 (sign-off)
     - 0
     - 16.0 / 15.9 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 20,329
     - ``release-1.1.rst``
   * - ``power`` (1.1 baseline)
     - ``12c02fd`` layout, scripts of ``edd4dac``
     - power breakdown, leakage and SRAM accesses of release 1.1
     - 52.7 (sign-off)
     - 0
     - 15.9 (sign-off)
     - 0
     - 
     - 20,329
     - ``power-baseline.rst``
   * - ``r12``
     - ``2154301``, gates moved at the tree step (not committed)
     - eco, then final without recovery; sign-off power only
     - 35.3
     - 0
     - 11.9
     - 0
     - 0 router markers
     - 20,329
     - ``sram-gates.rst``
   * - ``r12b``
     - ``1e257a1`` to ``275c239``
     - to GDS with the recovery stage, whole sign-off (record failed before
       ``--record``), then ``--record``
     - 14.8 (sign-off)
     - 0
     - 13.8 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 20,329
     - ``sram-gates.rst``, ``recovery-stage.rst``
   * - ``recover``
     - ``176ade0`` on release 1.1's eco output
     - recovery stage trial, final, sign-off slack, clocks, routing
     - 22.0 (sign-off)
     - 0
     - 12.0 (sign-off)
     - 0
     - 0 router markers
     - 20,329
     - ``recovery-stage.rst``
   * - ``release`` (1.2)
     - ``275c239`` then ``d5b32e5``, clean clone, empty ``build/``
     - ``make signoff`` twice (before and after ``--record``), then
       sign-off ``--release``
     - 14.8 (sign-off)
     - 0
     - 13.8 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 20,329
     - ``release-1.2.rst``

   * - ``fpA``, ``fpB``, ``fpC``
     - ``92b5af3`` floorplan script without spares, release 1.2's repair
     - global route, three FIFO plans
     - 20.3 / 13.0 / 11.1 (ports)
     - 0
     - 18.0 / 18.0 / 18.0
     - 0 / 0 / 0
     -
     - 17,671
     - ``floorplan-trials.rst``
   * - ``fpA1``, ``fpB1``, ``fpC1``
     - ``92b5af3`` with the hold repair of ``ac6ffd5``
     - global route, three FIFO plans with spares
     - 41.6 / 32.7 / 26.9
     - 0
     - 18.1 / 17.9 / 17.6
     - 0 / 0 / 0
     -
     - 17,671
     - ``floorplan-trials.rst``
   * - ``fpA1`` (continued)
     - ``18cff52``
     - recovery at 25 ps, final, sign-off slack
     - 35.0 (sign-off)
     - 0
     - 15.8 (sign-off)
     - 0
     - 0 router markers
     - 17,671
     - ``eco-reserve.rst``
   * - ``eqA``
     - ``fpA1``'s placement
     - equivalence of the placed netlist with spares
     - 
     - 
     - 
     - 
     - 
     - 17,671
     - ``floorplan-trials.rst``
   * - ``r13``
     - ``18cff52``
     - ``make signoff`` in a work tree: sign-off failed only ``record``,
       own checks all passed but the spare map (none at that commit)
     - 30.7 (sign-off)
     - 0
     - 14.9 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``trunk-balance.rst``
   * - ``r13b``
     - ``55b6823``'s tree step on ``r13``'s placement
     - eco
     - 54.0
     - 0
     - 16.7
     - 0
     - 0 router markers
     - 17,587
     - ``trunk-balance.rst``
   * - ``r13c``
     - ``55b6823``
     - GDS, spare map
     - 25.5 (flow, after recovery)
     - 0
     - 14.0
     - 0
     - 0 router markers
     - 17,587
     - ``release-1.3.rst``
   * - ``release`` (1.3)
     - ``af49025`` then ``331cee8``, clean clone, empty ``build/``
     - ``make signoff`` twice (before and after ``--record``), then
       sign-off ``--release``
     - 36.1 (sign-off)
     - 0
     - 13.3 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.3.rst``
   * - ``eco2dev``
     - ``27fcac8``'s stage before commit, on release 1.3's final database
     - metal-only ECO stage by hand: 18 spare pins, 20 nets routed
     - 25.5 (flow)
     - 0
     - 14.0
     - 0
     - 0 router markers
     - 17,587
     - ``eco2-spares.rst``
   * - ``ufp/eco2``
     - ``27fcac8`` to ``c8d5120`` in the work tree, release 1.3 copied in
       as ``ufp``
     - ``ufp_eco2`` sign-off: all passed but ``record``, then with
       ``--record``: ``SIGNOFF PASS``; own checks of the ECO
     - 36.1 (sign-off)
     - 0
     - 13.3 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``eco2-spares.rst``
   * - ``release`` (1.4)
     - ``c8d5120``, clean clone, empty ``build/``
     - ``make signoff`` (release 1.3 and ECO 2), then sign-off ``--release``
       of both
     - 36.1 (sign-off, both)
     - 0
     - 13.3 (sign-off, both)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.4.rst``
   * - ``ufp`` (release 1.5's layout)
     - ``0651110`` to ``149a7b6`` in the work tree (layout inputs as at
       ``634f1ef``)
     - ``make gds``, then ``make signoff`` with ``--record``: ``SIGNOFF
       PASS ufp`` and every own check
     - 35.1 (sign-off)
     - 0
     - 13.2 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.5.rst``
   * - ``ufp_7200``
     - ``0a9e8ba`` to ``4638529`` in the work tree
     - global route, path classes (``make trial-7200``), early checks on
       the synthesized netlist and the placed layout
     - 27.5 (trial analysis)
     - 0
     - 18.0 (trial analysis)
     - 0
     -
     - 17,587
     - ``ddr5-7200-trial.rst``
   * - ``tb/new/scan``
     - ``e5c4061`` in the work tree
     - 600 testbench runs with mem_clk's start moved 0 to 1.2 ns, both
       grades: six failed (verification page, Open points)
     -
     -
     -
     -
     -
     -
     - verification page
   * - ``release`` (first run of 1.5)
     - ``149a7b6``, clean clone, empty ``build/``
     - ``make signoff`` (base grade, DDR5-7200 checks and trial): all
       passed in 40 minutes; superseded by the testbench fixes of
       ``b397dd0``
     - 35.1 (sign-off)
     - 0
     - 13.2 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.5.rst``
   * - ``release`` (1.5)
     - ``b397dd0``, clean clone, empty ``build/``
     - ``make signoff`` (base grade, DDR5-7200 checks and trial), then
       sign-off ``--release`` of the base grade
     - 35.1 (sign-off)
     - 0
     - 13.2 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.5.rst``
   * - ``rq/phase``, ``rq/phase_old``
     - ``1651a9d`` and ``36d2188``
     - 600 testbench runs with mem_clk's start moved, both grades: all
       pass with the header refill, four ``headers`` runs fail without it
     -
     -
     -
     -
     -
     -
     - ``header-refill.rst``
   * - ``u16``, ``u16_7200``
     - ``2545d39`` in the work tree
     - GDS and sign-off of DDR5-7200 (base sign-off stopped): ``ufp_7200``
       failed ``port_buffers`` (``mem_rst_n`` unbuffered) and the record;
       second DDR5-7200 trial at global route; base leakage 75.7 uW, over
       75
     - 28.4 (sign-off, DDR5-7200); 30.0 at global route (trial)
     - 0
     - 13.8 (sign-off, DDR5-7200)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``ddr5-7200-trial.rst``, ``ddr5-7200-closure.rst``
   * - ``v16``, ``v16_7200``
     - ``ad9994c`` in the work tree
     - GDS, sign-off of both grades (``--record``), own checks: both
       ``SIGNOFF PASS``
     - 32.4 and 31.0 (sign-off)
     - 0
     - 14.0 and 12.8 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``ddr5-7200-closure.rst``, ``release-1.6.rst``
   * - ``release`` (1.6)
     - ``3353ae0``, clean clone, empty ``build/``
     - ``make signoff`` (both grades to GDS, sign-off and own checks) in 54
       minutes, then sign-off ``--release`` of each grade
     - 32.4 and 31.0 (sign-off)
     - 0
     - 14.0 and 12.8 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.6.rst``
   * - ``fp_r2/north`` (seeds 2, 3 in ``seed2``, ``seed3``)
     - ``69b833e``'s floorplan in the work tree, release 1.6's tree step
     - global route, derivative plan ``north``, three placement seeds
     - 59.6, 59.4, 25.1
     - 0
     - 15.2, 17.7, 18.0
     - 0
     -
     - 17,587
     - ``r2-floorplan-trials.rst``
   * - ``fp_r2/diagonal`` (seeds 2, 3 in ``seed2``, ``seed3``)
     - ``69b833e``'s floorplan in the work tree, release 1.6's tree step
     - global route, derivative plan ``diagonal``, three placement seeds
     - 32.4, 37.9, 43.5
     - 0
     - 18.0, 18.0, 18.0
     - 0
     -
     - 17,587
     - ``r2-floorplan-trials.rst``
   * - ``fp_r2/diagonal_column`` (seeds 2, 3 in ``seed2``, ``seed3``)
     - ``69b833e``'s floorplan in the work tree, release 1.6's tree step
     - global route, derivative plan ``diagonal_column`` (chosen), three
       placement seeds, and sign-off's early checks on the placed DEF
     - 40.6, 45.2, 32.3
     - 0
     - 18.0, 18.0, 18.0
     - 0
     -
     - 17,587
     - ``r2-floorplan-trials.rst``
   * - old tree step: ``ufp``, ``ufp_7200`` (clone of ``8e0a784``),
       ``ufp_r2`` (clone of ``07fd8de``), scratch
     - release 1.6's tree step on the placement of release 1.7
     - tree; placed DEF equal to the release run's
     - 44.1, 36.5, 40.3
     - 0
     - 10.0, 10.0, 10.1
     -
     -
     - 17,587
     - ``clock-sram-line.rst``
   * - ``ufp``, ``ufp_7200``, ``ufp_r2`` (release run of ``5f3a759``)
     - ``5f3a759``, clean clone, empty ``build/``
     - ``make signoff`` (three configurations to GDS, sign-off and own
       checks): ``ufp`` and ``ufp_7200`` passed, ``ufp_r2`` failed
       only the record, which had no row; then ``--record`` on ``ufp_r2``
     - 34.9, 29.7, 29.7 (sign-off)
     - 0
     - 12.9, 13.2, 13.8 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``r2-closure.rst``, ``clock-sram-line.rst``, ``release-1.7.rst``
   * - ``release`` (1.7)
     - ``b5e3793``, clean clone, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--release`` (three configurations to
       GDS, sign-off at the release bars and own checks)
     - 34.9, 29.7, 29.7 (sign-off)
     - 0
     - 12.9, 13.2, 13.8 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.7.rst``
   * - ``pre1/ufp``, ``pre1/ufp_7200``
     - ``e0a50f7`` with F7-1, F7-2, F7-3, F7-5 and the first F7-6 mend in
       the work tree
     - final layout, flow reports; target checks on ``ufp``
     - 25.4, 25.1
     - 0
     - 13.3, 14.3
     - 0
     -
     - 17,587
     - ``rtl-repairs.rst`` (core_clk insertion 385.2 ps, ``ufp``)
   * - ``pre2/ufp``, ``pre2/ufp_7200``, ``pre2/ufp_r2``
     - the same with the ring node's registered reset
     - final layout, flow reports
     - 25.0, 25.0, 25.0
     - 0
     - 13.5, -, -
     - 0
     -
     - 17,587
     - ``rtl-repairs.rst`` (core_clk insertion 361.0, 333.9, 343.2 ps)
   * - ``exp/b17``, ``exp/bnoand`` (scratch clones)
     - ``1191a52``; ``pre2``'s RTL with ``phy_data`` not gated
     - final layout, flow reports
     - -
     - 0
     - -
     - 0
     -
     - 17,587
     - ``rtl-repairs.rst`` (core_clk insertion 341.4 and 347.8 ps)
   * - ``pre3/ufp``, ``pre3/ufp_7200``, ``pre3/ufp_r2``
     - ``pre2``'s RTL with the new tree step (before its mem_clk term)
     - final layout, flow reports
     - 25.0, 25.0, 25.0
     - 0
     - 34.6, 36.7, 44.7 (SS)
     - 0
     -
     - 17,587
     - ``rtl-repairs.rst`` (core_clk insertion 346.4, 330.9, 329.0 ps)
   * - ``ufp``, ``ufp_7200``, ``ufp_r2`` (first run of ``567d340``)
     - ``567d340``, clean clone, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--release``: every own check passed,
       sign-off failed only the record in each; then ``--record`` with the
       groups that make its figures
     - 25.8, 26.3, 33.8 (sign-off)
     - 0
     - 16.1, 14.1, 14.1 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.8.rst``
   * - ``release`` (1.8)
     - ``c0d492c``, clean clone, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--release`` (three configurations to
       GDS, sign-off at the release bars and own checks)
     - 25.8, 26.3, 33.8 (sign-off)
     - 0
     - 16.1, 14.1, 14.1 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 17,587
     - ``release-1.8.rst``
