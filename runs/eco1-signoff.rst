ECO 1: sign-off of the edited layout
====================================

``signoff run signoff/ufp_eco1.toml`` judged the ECO's layout twice before
the release run. Both runs are on build ``ufp``: release 1.0's database
with the edit, eco and final stages of ``make eco1`` in ``build/ufp/eco1``.

First run
---------

The layout of the uniform-word comparison (``eco1-cones.rst``) failed four
checks.

.. code-block:: text

   FAIL  frozen       fail placement: 340 changes: _30887_ (removed), _30891_ (removed) ...
   FAIL  parasitics   fail SS: 8 of 37021 loaded nets have no or partial parasitics (unrouted or open?):
                      clknet_leaf_9_clk_arm_free_2_out, eco1__05900_, eco1__05901_, eco1__27853_, ...
   FAIL  equiv        fail registers: 42 of 6464 registers' next states differ from the synthesised
                      netlist: u_config_sync.framing_errors[0], ...
   ERROR power        the parasitics do not fit the layout (net u_ring_reset_core_sync.stages\[1\]$_DFF_PN1_ not found)

The removed cells were not yet listed under ``[frozen]``. Every net of the
parasitics and power failures touched one of the three new registers. The
edit stage had created them under synthesis's names, brackets included,
while the layout holds every other register with escaped brackets, so the
DEF read ``stages[0]`` as a bus bit and lost their pins. New names are now
escaped as the flow escapes the names it reads. The equivalence failure was
the saturating counters, mended by the biased words.

Second run
----------

After both fixes every check passed but ``record``, which had no row for
``ufp_eco1`` yet. The frozen check counted 377 cells added, 352 removed,
none resized or moved, and 1,207 nets rerouted, all inside the goals of the
specification. The timing repair of the eco stage found nothing to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (build ``ufp``)
     - ECO 1, second run
   * - setup slack, SS
     - 53.3 ps
     - 52.7 ps
   * - hold slack, FF
     - 16.0 ps
     - 15.9 ps
   * - power, workload
     - 87.81 mW
     - 87.82 mW
   * - static IR drop, worst rail
     - 1.02%
     - 1.02%
   * - cell area
     - 5,217.6 um2
     - 5,219.9 um2
   * - wire length
     - 257,931 um
     - 263,846 um
   * - synthesized cells
     - 28,560
     - 28,729

Three mutants of 50 survived, 28 of 30 and 19 of 20 in control logic. Two
are release 1.0's, listed in the verification page. The new one holds
``u_ring_reset_core_sync.stages[0]`` at 0, which ends the core side's copy
of the ring reset one core_clk edge early. The first status set after a
ring reset then leaves one core cycle earlier, which the ring takes in the
same ring_clk cycle or the one before, and the specification gives that
time only as a few ring cycles, so no port check can tell.

The wire length grew by 5.9 mm, 2.3%, more than the 377 new cells explain.
The router took the wires off 1,207 nets and routed them again around the
unchanged ones, which makes longer paths than the first route had. Timing
did not suffer from it.
