RTL repairs at the ports and the clock tree step that followed
==============================================================

Release 1.7's RTL broke six rules of the interface page, the integration
notes and the requirements at its ports (design review, rows F7-1 to F7-6).
This record keeps the runs that showed each fault, the mends, the benches
that now hold them, and the clock tree step's changes that the repaired
netlist needed. Release 1.8 (run record of release 1.8) is the result.

Benches on release 1.7 and on the repair
----------------------------------------

Each new bench ran on the files of ``1191a52`` (release 1.7, unpacked by
``git archive`` into a scratch folder) and on the repaired RTL of
``567d340``, in each configuration, through the make targets with the RTL
variable set::

   make DESIGN=design.json BUILD=... repairs-sim REPAIRS_RTL="<release 1.7's files>"
   make DESIGN=design.json BUILD=... header-gap-sim GAP_RTL="<release 1.7's files>"
   make DESIGN=design.json BUILD=... ring-race-sim RACE_RTL="<release 1.7's files>" RACE_OPTIONS="-G NODE_LOCAL_RESET=0"

(and the same with ``design_7200.json`` and ``design_r2.json``). Release
1.7's ring node has no ``local_reset``, which the mixed copies of the ring
race bench set, so its run takes the parameter that leaves it out.

.. list-table::
   :header-rows: 1

   * - Bench, case
     - Release 1.7 (base / DDR5-7200 / derivative)
     - Repaired
   * - ``repairs-sim``, ``idle_stop``
     - fails in all three: readies fall 1 cycle after the last offer at
       timeout 16, for the offer one cycle before the stop, in every
       combination tried (21 lines)
     - passes, 24,510 / 24,537 / 24,510 checks
   * - ``repairs-sim``, ``zero_timeout``
     - fails in all three: every one-cycle offer at ``IDLE_TIMEOUT``
       0x00000000 and 0x00101010 leaves the ready low for the four cycles
       and the item never taken (25 lines)
     - passes, 1,997 / 2,041 / 1,997 checks
   * - ``repairs-sim``, ``phy_reset``
     - fails in all three: ``phy_valid`` high just after the fall, before
       and at the next edge, at every reset; ``first_beat_three_advances``
       fails 10 / 18 / 10 times
     - passes, 6,661 / 6,861 / 6,661 checks
   * - ``repairs-sim``, ``short_reset``
     - fails in all three: ``first_beat_three_advances`` fails 42 / 61 / 42
       times
     - passes, 16,801 / 16,777 / 16,801 checks
   * - ``header-gap-sim``, seed 1
     - fails: 22 / 21 / 22 gaps, with 9 to 66 headers queued
     - 0 gaps at seeds 1, 2 and 3 in each configuration
   * - ``ring-race-sim``
     - fails: 6 held sets and 10 packets mixed in 75 trials; 349 of 4,326
       mixed copies run on after the race edge fail
     - passes; 0 of 300 mixed copies fail

Each check of the benches fired on release 1.7 or on a one-line fault
planted in a scratch copy of the repaired RTL (37 for the repair bench,
about ten for the header gap bench); the header gap bench's checks for an
unknown ``phy_valid``, a replay start flit with no replay asked, headers
never carried, its watchdog and a run with no configuration send never
fired.

The mends
---------

F7-1, readies at the stop. The response region's wake was a register of
``rsp_valid | crd_valid``, so the gate control computed ``quiesce_next``
without the offer of the cycle, and the ready registers loaded low at the
edge that took the offer. The wake is now the ports themselves. The path
from the ports to the enable flop and the ready registers meets the 40%
input budget with room (every build below closes setup).

F7-2, zero timeout. At timeout 0 the region expired at once after the
registered wake, and the readies loaded low at every edge that the clock
ran. A region now stops only after two idle cycles, so the readies are high
for two cycles after a wake, and a source that waits for the ready and
offers again is taken. The register page says that 0 and 1 act as 2.

F7-3, ``phy_valid`` into a core reset. ``port_live``, one flop that the core
reset clears at once, gates ``phy_valid``, ``phy_data`` and ``phy_last``;
the output register clears at the reset's edges as before, and
``port_live`` returns the edge after the reset. Gating only ``phy_valid``
would have left an untaken beat on ``phy_data`` for part of a cycle. The
flop is kept off the scan chains like the three ready registers.

F7-4, the header gap. A refill read now takes the macro port before a
waiting header unless the last access was a read, and ``hdr_promised``
counts ``hdr_count``, so that the refill entries fill to nine while one flit
that takes headers is pending and to ten once the next is chosen behind
it. Giving the read the port alone was tried first: an unbounded proof on a
scratch harness of the queue and the assembler (free stalls, replay hold,
runs, credits and closes; not kept in the project) found a trace at step
18 where the PHY stalls in the flit's second beat, both refill entries
fill, the next flit takes them and the boundary after it finds none. The
final mend passes that proof, which release 1.7 fails at step 14 (the case
of the design review). The new path runs from the queue's ``count`` and
``reading`` flops through the ``hdr_count`` adder and a compare to the
macro's enable, about four gates; at synthesis the SRAM gate enable's slack
went from 222 to 149 ps at DDR5-6400 and from 96 to 130 ps at DDR5-7200.

F7-5, assertions across a reset. ``disable iff`` in the simulator tests the
reset after the edge's updates, so at the edge where the internal reset
falls an assertion still runs with samples from before the reset. Adding
``!$past(reset)`` terms alone left ``phy_reset`` failing at 2,214.7 ns: a
pulse released before the next edge, with ``advance`` low at the first edge
in reset, is sampled as reset only at the edge where it falls. Every
assertion that looks back now also requires the present sample's reset low.

F7-6, the ring reset race. The first mend took the reset out of the held
copy's load and the answer decode. The ring race bench's mixed copies found
that it opened another path (54 failures in 4,038 mixed copies): a write
taken at the race edge left the register file mixed, ``pending`` and
``settle`` resolved as not reset, and the send at the next edge, with the
reset firm, loaded the mix while ``cfg_request`` fell; a mixed
``u_sync`` (acknowledgment from one copy, ``loaded_seen`` from the other)
did the same with ``pending`` low. Every flop of the node except
``cfg_request`` and ``ring_out_valid`` now takes ``local_reset``, a
registered copy of the synchronizer's output, and a write wins over it.
A node that took the registered copy everywhere would have moved the point
where the outcome changes from the send edge to the write edge, outside the
locked testbench's sweep of 8.3 to 16.0 ns after the write, which must see
both outcomes; with ``cfg_request`` on the synchronizer's output the send
edge stays that point, and the locked ``reset_ring`` run passes.

Clock tree
----------

The first full builds of the repaired RTL put the base grade's core_clk
insertion past its limit of 350 ps: 385.2 ps on items 1, 2, 3, 5 and 6
(build ``pre1``), 361.0 ps with the ring node's registered reset (build
``pre2``), while DDR5-7200 read 327.0 and 333.9 ps. Release 1.7's commit
rebuilt on this machine gave 341.4 ps, as released, and the repaired RTL
without the AND gates on ``phy_data`` gave 347.8 ps: the tree step's result
moves by 10 to 20 ps with small changes of the netlist. The tree step's log
of ``pre2`` showed three causes, each mended in ``flow/cts.tcl``:

* The pads that level the branches were held at the first load below the
  pad, and the pad's slew slowed the leaves beyond it: the ungated and
  ingress branches passed the latest branch by 11 ps. Pads are now held at
  the branch's latest register.
* Three FIFO read gates hung on the ingress branch's pad, balanced 1 ps
  below the top, raised that branch by 21 ps, and two replay gates hung
  later straight on the tap that carried an earlier replay gate's chain put
  that gate 25 ps past the SRAM line (359.9 ps at its choice, 384.5 ps at
  the stage's end). An SRAM gate's candidates are now ranked first on the
  excess past the SRAM line of every gate hung so far and past the latest
  core_clk register. Held to that on mem_clk too, the write gates went to
  the leaves and missed their aim by 80 ps, so the register term applies on
  core_clk only, which alone stands near its limit.
* The replay gate, in the netlist's ``ICGx2``, took 41 ps driving the top of
  its leaf tree and an SRAM tap. Each regional gate now takes the size from
  ``ICGx2`` to ``ICGx5`` that brings its branch's latest register earliest.

.. list-table:: core_clk insertion in ps, the tree step's estimate (and routed)
   :header-rows: 1

   * - Placement
     - Step of ``f87708f``'s parent
     - Step of ``f87708f``
   * - ``pre2`` base grade
     - 372.6 (361.0)
     - 358.2 (346.4)
   * - release 1.7's base grade
     - 356.2 (341.4)
     - 350.1
   * - ``pre2`` DDR5-7200
     - 342.1 (333.9)
     - 338.9
   * - ``pre2`` derivative
     - 354.0 (343.2)
     - 343.6

On ``567d340``'s own placements the routed core_clk insertion, SRAM pins
counted, is 325.5 ps in the base grade, 329.0 ps in DDR5-7200 and 323.6 ps
in the derivative (run record of release 1.8).
