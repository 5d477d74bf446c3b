ECO 2: the error window's reset value in spare cells
=====================================================

Release 1.4 changes ``WINDOW``'s reset value from 36 to 42 in the ring
node's register and the core's copy, as a metal-only ECO on release 1.3's
final database (specification, ECO 2). This record covers the derivation of
the gate-level change, the first derivation that was wrong, the stage's run
on the released layout and the patched testbench on release 1.3. The
figures are from build ``ufp`` of this commit's tree, whose release 1.3
layout is the released one (commit ``331cee8``), with the ECO built in
``ufp/eco2``.

Cones
-----

Synthesis folds each register's synchronous reset into its next-state
logic. The released netlist gives the six next states below (``Q`` is the
register's own value, read through its QN and an inverter, and ``held`` is
the ring node's held copy of the set that the core takes on ``capture``).
36 is 100100 and 42 is 101010 in binary.

.. list-table::
   :header-rows: 1

   * - Register
     - Old next state (released netlist)
     - New next state (patched RTL)
     - Spare cell
     - Distance
   * - ``cfg_window[1]``
     - AO32: ``rst_n & (capture ? held[1] : Q)``
     - ``reset | (capture ? held[1] : Q)``
     - ``spare_17_14`` XOR2 (old, ``local_reset``)
     - 19.7 um
   * - ``cfg_window[2]``
     - AOI22: ``reset | (capture ? held[2] : Q)``
     - ``rst_n & (capture ? held[2] : Q)``
     - ``spare_11_14`` XOR2 (old, ``local_reset``)
     - 23.3 um
   * - ``cfg_window[3]``
     - AO32, as bit 1
     - as bit 1
     - ``spare_11_15`` XNOR2 (old, ``local_reset`` inverted)
     - 23.1 um
   * - ``window[1]``
     - AO32: ``rst_n & (write ? data[1] : Q)``
     - ``reset | (write ? data[1] : Q)``
     - ``spare_17_15`` XNOR2 (old, ring reset active low)
     - 20.3 um
   * - ``window[2]``
     - AO221: ``reset | (write ? data[2] : Q)``
     - ``rst_n & (write ? data[2] : Q)``
     - ``spare_18_14`` XOR2 (old, ring reset active high)
     - 9.3 um
   * - ``window[3]``
     - AO32, as bit 1
     - as bit 1
     - ``spare_18_15`` XNOR2 (old, ring reset active low)
     - 15.1 um

In each of the six the new next state is the old one inverted while the
reset is asserted, so one XOR2 with the active-high reset or one XNOR2 with
the active-low one gives it. Bits 0, 4 and 5 keep their logic. No gate is
left without a load: each old next-state net now drives its spare cell
instead of the register. The
derivation (``scripts/eco_spares.py``, ``make eco2-spares``) printed::

   eco_spares: 6 registers changed, 6 spare cells, 11 released nets taken
     u_config_sync.cfg_window[1]: XOR2 spare_17_14 (spare_17) A=_22647_ B=net86 -> ..., 19.7 um from the register,
       46.1 um of wire by estimate, 6 single-cell forms over 6 leaves
     u_ring_node.window[1]: XNOR2 spare_17_15 (spare_17) A=_00162_ B=_08261_ -> ..., 20.3 um from the register,
       48.8 um of wire by estimate, 8 single-cell forms over 20 leaves

The reset nets taken are ``net86`` and ``net88`` (the configuration unit's
registered core reset after one and two inverters), ``_00162_`` (the ring
reset synchronizer's output, active low), ``net26`` (its buffer) and
``_08178_`` (an inverter of that buffer, active high).

The first derivation was wrong
------------------------------

The first version of the script compared next states by random words only,
as ``eco_cones.py`` does for ECO 1, and took any single spare cell whose
inputs were nets of the old cone. It chose NAND2 of ``window[1]``'s own QN
and the ring reset buffer for ``window[1]``, which is ``Q | reset``: a
register that never takes a write. A write to ``WINDOW`` needs
``ring_in_valid``, the write request kind and 14 address bits at the node's
base and the register's offset, 17 port bits in all, so none of the 10,240
random patterns set it, and the form matched every word. A
second version that required the old next state as one input still chose
XOR2 with ``_08257_`` for ``window[3]``, a net of the write decode that
differs from the reset only in cycles that no random pattern reached.

The script now enumerates every value of the leaves of the old and the new
cone (at most 22; the ring node's cones have 20, the configuration
unit's 6) and keeps only forms whose
output equals the new next state for all of them, with the old next-state
net as one input. That is a proof for each register's next-state function;
sign-off's equiv and rtl checks and the equivalence checker prove the whole
final netlist.

The stage
---------

``flow/eco_spares.tcl`` on the released ``8_final.odb``, 10 s wall time with
four threads::

   eco: 18 spare pins wired, 20 nets to route, 14 of them routed before
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 18 spare pins, 20 nets routed anew
   slow: worst setup slack 25.5 ps, total negative 0.0 ps, worst hold slack 46.8 ps
   fast: worst setup slack 257.0 ps, total negative 0.0 ps, worst hold slack 14.0 ps

The 20 nets are the six old next states, the six new ones, five reset nets
and the tie nets of clusters 11, 17 and 18. The router kept every other
wire: sign-off's ``frozen`` check counts ``nets_rerouted`` 20 (goal at most
24) and no cell added, removed, resized or moved, with ``base_layers``,
pins, pin order and outline kept.

Touched nets
------------

Worst slack through each touched net, from the stage's report
(``reports/8_final_touched.rpt``, flow extraction, ps). The configuration
paths are on core_clk (941 ps), the ring node's on ring_clk (10 ns).

.. list-table::
   :header-rows: 1

   * - Net
     - Setup SS before / after
     - Hold FF before / after
   * - ``_22647_``, ``_22649_``, ``_22651_`` (old next states, core)
     - 722.9 to 758.4 / 619.4 to 650.6
     - 46.4 to 63.1 / 76.6 to 92.9
   * - ``_08261_``, ``_08263_``, ``_08265_`` (old next states, ring)
     - 5,333.3 to 5,416.1 / 5,244.1 to 5,339.0
     - 37.8 to 39.8 / 60.7 to 68.0
   * - ``net86``, ``net88`` (core reset)
     - 310.1 / 280.6
     - 54.3, 71.4 / 59.9, 81.8
   * - ``_00162_``, ``net26``, ``_08178_`` (ring reset)
     - 8,956.6 to 9,054.4 / 8,920.8 to 9,001.3
     - 55.2 to 135.6 / 47.4 to 150.2
   * - the six new next states
     - / 619.4 to 5,339.0
     - / 47.4 to 92.3

Every touched path keeps hundreds of ps of setup, and hold rises where the
spare cell stands in the path. The ring reset synchronizer's output
(``_00162_``) loses 7.8 ps of hold at FF to the added pin and wire and keeps
47.4 ps. No timing repair ran. Sign-off's figures of the ECO's layout equal
release 1.3's: setup 36.1 ps at SS, hold 13.3 ps at FF, in both modes, and
power 78.70 mW (78.68 on 1.3).

The patched testbench on release 1.3
------------------------------------

``make bench-released`` runs the patched testbench on release 1.3's final
netlist and requires each run to fail with its message::

   BENCH FAIL at 1213.100 ns: WINDOW reads 36 after a ring reset, expected the reset value 42
   BENCH FAIL at 6561.160 ns: core works with WINDOW 36 after a core reset, before the ring sends its set, expected the reset value 42
   BENCH FAIL at 2643.382 ns: tag e2 reused 36 mem_clk cycles later: verdict 28 cycles after the first read not carried

On release 1.3's RTL ten of the twelve runs fail. On the patched RTL all
twelve pass, in the simulator and in sign-off's Verilator bench, and
sign-off's gate-level runs pass on the ECO's final netlist.

Not checked
-----------

* The derivation's wire estimate is by distance, and the route was judged
  only by its markers and by sign-off's routing check.
* The equivalence checker's proof of the ECO's final netlist against the
  patched RTL is in the release record; sign-off's equiv and rtl checks
  passed on this build.
