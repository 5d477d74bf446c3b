Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it. Each row gives the failing case, its severity, the fix (or
the reason for none) and the test or run that covers it. Rows DR-1 to DR-12
come from the first review of the plan, rows R2-1 to R2-4 from a second one,
rows R3-1 to R3-18 from a review of the changed frame rule (the
specification's interface and specification pages against the requirements,
worked through an isolated read, sustained reads with headers, a late error
in a window's last cycle, a replay inside an open frame and each reset
alone), rows W-1 to W-7 from the work on the specification and RTL, rows C-1
to C-5 from closure on the frozen outline, rows F1 to F3 from a reading of
release 1.0, rows E1-1 to E1-6 from two reviews of ECO 1 (the
requirements, the changed interface and microarchitecture pages and the
patch, worked through a core reset in the capture cycle and one core_clk
cycle either side of it, a ring reset in the same cycle, a ring reset alone,
a status read in the first ring_clk cycle after the reset and a reset that
flops take one edge apart), and rows P2-1 to P2-3 from a review of the
power plan of release 1.2 (the requirements, the plan and the released
design, worked through the SRAM gates' loads and distances, the budget of
the power target and a threshold swap by slack).
Rows M4-1 to M4-3 come from a review of the plan of release 1.4, the
metal-only ECO of the error window's reset value (the requirements, the plan
and the released design, worked through the new default, the reuse of tags,
the spare check on both layouts and the testbench's copy), which found one
serious and two minor faults.
Rows R5-1 to R5-4 come from a review of the plan of release 1.5 (the
requirements and the plan, worked through both speed grades in cycles, the
testbench at the new clocks and the DDR5-7200 trial), which found the grades
consistent in cycles and one serious and three minor faults.
Rows R6-1 to R6-4 come from a review of the plan of release 1.6 (the
requirements, the plan, the DDR5-7200 trial's record and the locked limits,
worked through the grade's layout, the shared footprint and the header
refill), which found the port budgets, the regional enable paths, power,
idle power and IR drop of the grade within their targets, and three serious
faults and one minor.
Rows R7-1 to R7-8 come from a review of the plan of release 1.7, the
derivative with two 256x256 replay macros (the requirements, the plan,
release 1.6's layouts and clock reports and the locked limits, worked
through the footprint's rows and pins against a wide macro, the bit mapping
against the pin edges, the SRAM clock pins in the insertion delay, the
response arm and the power goal), which found six serious faults and two
minor.
Rows F7-1 to F7-6 are faults of release 1.7's RTL at its ports, each
against a rule of the interface page, the integration notes or the
requirements. The first five were seen in simulation of the RTL; the sixth
is a race between a ring reset and a ring_clk edge, which zero-delay
simulation does not show.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The error for D43 of frame C40, D41 to D43, C44 matches in its last
       cycle, but the replay copy was taken before the CRC fold and the
       bad-data merge, so a replay resends C44 without its CRC or with D43
       marked good.
     - serious
     - The replay twin is loaded with the same merged beat as the port
       output register and written one cycle later; replayed beats bypass
       the fold and the frame state holds.
     - bench run ``replay`` (this exact case, replay from D41 and from C40)
   * - DR-2
     - With ready only at the output register, a one-cycle drop of
       ``phy_ready`` overwrites the beat in the transmit register.
     - serious
     - Skid register beside the output register; earlier stages stall on
       its registered valid flag.
     - bench run ``paced`` (one cycle in 17 at each beat phase and at
       random)
   * - DR-3
     - With the count at 63, beats taken at the three edges around the
       ready's fall overflow the FIFO, and the tracker, counting only
       visible flits, runs out of entries.
     - serious
     - Occupancy counted on mem_clk from acceptance; ``rd_ready`` low at 62
       beats or ``TRACKED_FLITS`` − 1 unreleased flits.
     - bench run ``paced``; overflow and allocation assertions in the
       RTL
   * - DR-4
     - A synchronously reset ready is still high at the first edge after the
       reset asserts, so the sender counts a transfer that is dropped.
     - serious
     - ``rd_ready``, ``rsp_ready`` and ``crd_ready`` cleared asynchronously
       by the reset of the logic behind them, kept off the scan chains.
     - bench runs ``reset_core``, ``reset_mem`` (reset just after an edge
       with valid high)
   * - DR-5
     - A memory reset drops a verdict due inside it, and the entries of
       dropped flits leak, so ``rd_ready`` stays low.
     - serious
     - On the memory reset the tracker marks every open-window entry bad,
       frees dropped flits' entries and completes an announced run with
       bad fillers.
     - bench run ``reset_mem``
   * - DR-6
     - A core reset between the beats of a read pairs halves of two reads
       from then on.
     - serious
     - Beat phase cleared only by ``mem_rst_n``; after a core reset one beat
       is dropped only when the phase shows a split read (see R2-4).
     - bench run ``reset_core`` (reset at each beat phase)
   * - DR-7
     - A run opened on freshly visible flits must wait 36 cycles for its
       close, and the port idles; the full read rate then gives about 847
       port beats per 1000 cycles.
     - serious
     - A run opens only when its youngest flit will be past its window when
       the run ends; header control flits with ``run`` = 0 are sent until
       then.
     - bench run ``workload`` (figures), run ``headers``
   * - DR-8
     - Both header macros take part in every write and read, so the queue
       gives 0.5 header per cycle.
     - serious
     - Flop prefetch buffer of eight headers; the macros take the overflow.
     - bench run ``headers`` (512 cycles of ``rsp_valid``)
   * - DR-9
     - Header-only control flits make the port figure read 1000 even when
       reads are throttled.
     - serious
     - Second figure, read beats per 1000 mem_clk cycles; peak unreleased
       flits printed.
     - bench run ``workload``
   * - DR-10
     - Enable flops clocked at the trunk tap are 190 ps early against their
       fan-in, breaking the 80 ps skew limit.
     - serious
     - Enable flops are balanced leaves of the ungated branch; the quarter
       cycle is lost on the short wire to the gate.
     - clock tree report and skew script at the first full layout (not yet
       run)
   * - DR-11
     - One tap for all four gates puts far registers 360 to 460 ps from the
       pin.
     - serious
     - Gates where their regions' farthest flops are nearest, on balanced
       trunk arms, budget 150 + 25 + 165 ps.
     - clock tree report per region and gate (not yet run)
   * - DR-12
     - The FIFO macros do not fit above a central replay row.
     - serious
     - Replay pairs at the south corners, FIFO macros flush with the north
       edge in two pairs facing their channels.
     - floorplan check in CI and the early sign-off run on the placed
       design
   * - R2-1
     - Runs opened by age hold every data flit until its verdict is known,
       about 32 ns after it arrives, although the requirements forward read
       data ahead of the verdict.
     - serious
     - Runs open as soon as their data is visible. Frames close later and in
       order: each control flit, header-only ones included, closes at most
       the oldest frame whose windows have all ended and names it by the
       sequence number of its opening control flit. The age policy is
       removed.
     - bench runs ``isolated`` (first beat at most 14.3 cycles after the
       second read beat, never after the window), ``workload`` (999 and
       1000), ``poison``; link and pipeline models
   * - R2-2
     - After a replay request the block resends a data flit directly after
       other data flits, and the host can't find where control flits
       stand.
     - serious
     - Nine replay start flits (one more than the longest run), not stored
       or numbered, each with the replay mark, the start sequence number,
       the data flits left in its run and its own CRC.
     - bench run ``replay``
   * - R2-3
     - An asynchronous clear of ``rd_ready`` by the core reset can fall
       after the controller has sampled it high, and the block then misses
       a beat that the controller counts as sent, which mispairs all later
       reads.
     - serious
     - The core reset reaches the mem side only through a synchronized
       level, which lowers ``rd_ready`` at a mem_clk edge before the mem
       side clears.
     - bench run ``reset_core``; crossing check at sign-off
   * - R2-4
     - After a core reset between flits the mem side drops the next whole
       read, which the controller counts as delivered.
     - serious
     - One beat is dropped only when the beat phase shows that a read was
       split.
     - bench run ``reset_core`` (access in the first cycle after the reset)
   * - R3-1
     - A replay start flit's ``run`` counted only stored flits, so a replay
       from inside a run not yet fully sent would make the host take the
       run's next new data flit as a control flit.
     - serious
     - The specification now states what the block does: ``run`` counts the
       announced run's data flits from ``ack_seq`` on, sent or not, from
       the side table of flits left in each run.
     - bench run ``replay`` (replay inside a run being sent)
   * - R3-2
     - At the link rate the port can carry only 941 beats per 1000 cycles,
       below the 990 goal, and the sustained run's pacing was not stated.
     - serious
     - The specification states that the sustained run holds ``phy_ready``
       high and that paced runs check integrity, not throughput.
     - bench runs ``workload`` and ``paced``
   * - R3-3
     - The rule is stated through internal events, so it could not be
       checked at the ports.
     - serious
     - The interface page gives port-level bounds: an error at most 24
       mem_clk cycles after the second beat is always carried, one
       ``WINDOW`` core cycles plus 6 mem_clk cycles or more after it is
       always dropped and counted, and a closing flit leaves no earlier
       than ``WINDOW`` cycles after its last read.
     - bench scoreboard (every close and every error)
   * - R3-4
     - The sizing text gave about 50 cycles of tracker hold and runs of one
       or two flits; one close per control flit keeps the number of open
       frames where a burst left it, so frames stay open up to about 64
       cycles and runs hold three or four flits.
     - moderate
     - Sizing and throughput text corrected; the measured peak of
       unreleased flits is reported by the workload run.
     - bench run ``workload`` (``peak_unreleased_flits``)
   * - R3-5
     - Control flits with nothing in them could be sent while eight frames
       were open.
     - moderate
     - The tracker offers no run while eight frames are open, so visible
       flits alone do not send a control flit; the specification says so.
     - bench scoreboard (no control flit without run, close, headers or
       credits)
   * - R3-6
     - Whether a control flit that closes one of eight open frames may open
       a run was not defined.
     - moderate
     - A frame counts as open until its closing flit passes the transmit
       stage, so such a flit opens no run; stated on the interface page.
     - bench scoreboard (at most eight open frames)
   * - R3-7
     - The window's edge and the sampling of the bad bits were not defined,
       and the margin given by estimate was uncertain.
     - moderate
     - The interface page states that a match in the window's last cycle is
       carried. The window sweep measures the margin: an error 24 mem_clk
       cycles after the read first marks it at ``WINDOW`` = 31, so the
       default of 36 has five cycles to spare.
     - bench run ``poison`` (window sweep)
   * - R3-8
     - A tag reused within the error window lets one error mark two reads.
     - moderate
     - The controller must not reuse a tag within 24 mem_clk cycles of the
       read that last carried it; stated on the interface page. The block
       has no check of its own.
     - none (a constraint on the controller)
   * - R3-9
     - The CRC of a control flit resent after a replay from inside its span
       covers flits that are not resent.
     - moderate
     - Spans are defined by sequence number, and the receiver keeps a
       span's flits received before ``ack_seq``.
     - bench run ``replay`` (CRC of every resent control flit)
   * - R3-10
     - Repeated closes after a replay and the counting of ``POISONED`` were
       loosely stated.
     - minor
     - The host applies the first copy of a close; ``POISONED`` counts
       once, at the first send.
     - bench runs ``replay`` and ``poison``
   * - R3-11
     - Clock gating could stop a window timer or delay an error during the
       idle gap after an isolated read.
     - moderate
     - The assembly region never stops while a flit is tracked, and the
       error FIFO's core side runs on the ungated clock; stated on the
       interface page.
     - bench run ``isolated`` (default idle timeouts)
   * - R3-12
     - After a memory reset the bound on ``rd_ready`` depends on closes
       that the port can hold up, and fillers had no window.
     - moderate
     - Stated: fillers and flits marked bad count as past their windows,
       and ``rd_ready`` waits for the closes.
     - bench run ``reset_mem``
   * - R3-13
     - Clearing the mem side's Gray pointers changes several bits at once,
       which the core side could take as new flits or errors.
     - moderate
     - The core side is in reset from the asynchronous assertion of the
       memory reset, before the mem side's pointers clear at the next
       mem_clk edge, and leaves it only after the synchronized release.
     - bench run ``reset_mem``, ten phases of assertion and ten of release
       against core_clk (F2)
   * - R3-14
     - After a core reset, open frames, a flit cut after its first beat and
       the configuration's reset values were not stated.
     - moderate
     - Stated on the interface page: the host retrains, and unclosed frames
       are unverified.
     - bench run ``reset_core``
   * - R3-15
     - A ring reset during a configuration transfer could give the core
       reset values, and the next write sends defaults for every register.
     - moderate
     - The held copy has no reset (W-5). Software must rewrite every
       configuration register after a ring reset; stated.
     - bench run ``reset_ring`` (reset swept across the capture)
   * - R3-16
     - The latency statements were not testable.
     - minor
     - The ``isolated`` run measures and bounds the latency from visibility
       to the first beat.
     - bench run ``isolated``
   * - R3-17
     - No bound was given for the flits between a data flit and its close,
       which the host needs to size its buffer.
     - minor
     - Fewer than 100 while the port is not held; stated.
     - none (derived)
   * - R3-18
     - Small gaps in the link field: ``bad`` above the run, a replay start
       flit's template and headers, values above 8, and how the CRC is
       checked.
     - minor
     - Stated on the interface page.
     - bench scoreboard
   * - W-1
     - A run of eight released at once advances the Gray-coded release
       count by eight, and the mem side can sample a wrong value.
     - serious
     - Releases walk one entry per cycle.
     - Gray-step assertion in the RTL
   * - W-2
     - A region whose clock is stopped when the core reset asserts never
       sees the synchronous reset.
     - serious
     - Every regional enable is high while the core reset is asserted.
     - bench run ``reset_core`` after ``idle``
   * - W-3
     - After a ring reset alone the request toggle differs from the core's
       acknowledge, and the core would take the ring's reset values.
     - moderate
     - The held copy has no reset and changes only at a send (see W-5), so
       the core can only take a set that was sent. The valid flag that
       first fixed this is removed.
     - bench run ``reset_ring``
   * - W-4
     - After a memory reset the mem side could accept new flits while the
       tracker still holds the old run, and overflow it.
     - serious
     - ``rd_ready`` stays low until the core side reports the tracker
       drained.
     - bench run ``reset_mem`` (FIFO full, then recovery)
   * - W-5
     - A ring reset that lands in the one core_clk cycle where the core
       captures a configuration clears the held copy while it is sampled,
       so the core can load a mix of old and reset values with
       ``cfg_loaded`` set, and the ring node does not send again until the
       next register write.
     - moderate
     - The held copy has no reset and is loaded only by a send, which waits
       for the acknowledgment of the one before, so it never changes while
       the core may capture it. A ring reset now changes only the request
       toggle, which crosses through a synchronizer.
     - bench run ``reset_ring`` (reset swept across the capture)
   * - W-6
     - The framing count read with a flit's tag loads on every core_clk edge,
       so it can sample a tag store entry that the memory side is writing.
     - minor
     - None needed for function: only the value taken at the allocation
       edge is used, which the qualified crossing scheme covers.
     - crossings check at sign-off
   * - W-7
     - The status copy crosses the other way with the same scheme, and a
       core reset clears it. A core reset that lands in the ring_clk cycle
       that captures it can give the ring one status set that mixes old and
       cleared counts.
     - minor
     - ECO 1 (release 1.1): the held copy has no reset and changes only at
       a send, the request toggle is cleared only by the ring's reset through
       a core_clk synchronizer of its own, and no copy is sent during either
       reset.
     - status testbench of the patch: release 1.0 gives 3 mixed sets of
       1,219 (``make status-sim-released``, which must fail so), the
       patched RTL none of 1,030 (``make status-sim-eco1``)
   * - M1
     - A flit lost whole at the end of traffic is never recovered, because
       the block keeps no replay timer (link model counterexample).
     - moderate
     - The interface page puts the duty on the host: after a silence it
       repeats its request from its next expected flit.
     - link model; bench run ``replay`` (after a core reset)
   * - M2
     - A closing flit that checks the oldest frame not yet closed at T,
       instead of the oldest without a closing flit, can leave while a
       window of its frame is open (pipeline model counterexample, found
       under the first rule and kept as an assertion under the new one).
     - serious
     - ``close_ready`` checks the frame at the issue head; the pipeline
       model asserts at every free flit boundary that a frame past its
       windows is closed there and that no close falls inside a window.
     - pipeline model; bench run ``poison`` (frames of one flit, errors in
       the last window cycle)
   * - M3
     - A host that lost its framing after taking every flit cannot realign
       until new traffic comes, because a request naming an unsent flit is
       ignored (link model counterexample).
     - minor
     - Open; stated on the interface page.
     - link model; bench run ``replay`` (after a core reset)
   * - C-1
     - Hold missed by 8.1 ps from ``scan_in[1]`` to the first flop of its
       chain: the routed port wire extracted at 57% of its global-route
       estimate, and a path from an input is almost all wire.
     - serious
     - Hold repair at global route lets every input but ``scan_en`` switch
       earlier by 40% of its shortest path (run record ``port-hold.rst``).
     - sign-off slack, build ``ufp`` (16.0 ps at FF)
   * - C-2
     - Static drop on VSS 2.02% at the header macros, carried along one M6
       strap and then M7 and M8 to the next vias; a denser trial grid cut a
       FIFO macro off VSS, because a macro grid's own layer replaces the
       core's straps over it.
     - serious
     - Mesh straps stacked over the straps of their net, and a grid of its
       own for the header macros with M7 straps joined to M6 and M8 (run
       record ``grid-stacked-mesh.rst``).
     - sign-off ir and grid, build ``ufp`` (1.02% and 0.89%)
   * - C-3
     - core_clk insertion 368.1 ps on the new RTL, set by the replay tree,
       whose gate stood at the centroid with flops up to 180 um away.
     - serious
     - Gates where their farthest flops are nearest, ICGx2 gates, no pad
       overshoot, trunk aim 146 ps (run record ``clock-margins.rst``).
     - own clock check, build ``ufp`` (328.1 ps); the mem_clk skew of 75.4
       ps quoted before was ring_clk's insertion delay, misread
   * - C-4
     - The last violations on a routed layout had no scripted repair.
     - moderate
     - An eco stage on the routed database, run by ``make signoff``, that
       repairs hold and then setup and fails on router markers (run record
       ``eco-stage.rst``).
     - found nothing to repair on build ``ufp``; seen to repair one endpoint
       and to fail on a blocked route on scratch builds
   * - C-5
     - Three mutants of 30 and one of 20 in control logic survived the
       testbench.
     - moderate
     - Better tests (verification page); the design is unchanged.
     - sign-off mutants, build ``ufp``: 28 of 30 and 20 of 20; the two
       survivors cannot be seen at the ports
   * - F1
     - The two fixed latencies had no direct figure: the ``isolated`` run
       bounds the time from the read's second beat, which takes in the
       synchronizers and the opening control flit.
     - moderate
     - A latency testbench measures the FIFO read to the first beat at
       ``phy_data`` and the tag match to the bad bit at registers and macro
       pins that the netlist keeps, and fails above 8 and 1 cycles.
     - ``make latency``: 5 and 1 cycles on the RTL and the final netlists
       of releases 1.0 and 1.1
   * - F2
     - The memory reset had been tried at one phase against core_clk.
     - moderate
     - The ``reset_mem`` run sweeps assertion and release over ten phases
       each, in full traffic, with a read offered in the first mem_clk cycle
       after the release.
     - bench run ``reset_mem``: every phase passes on release 1.0, with
       ``rd_ready`` back after 44 to 49 core cycles (85 with the port
       stopped)
   * - F3
     - The ``isolated`` run was not known to have run on a gate netlist.
     - minor
     - None needed: sign-off's gate-level check runs it on the synthesized
       and final netlists without delays, since it counts cycles and static
       timing covers the delays.
     - sign-off gatesim: 14.3 / 13.9 cycles in all eight runs, as on the RTL
   * - E1-1
     - The core reset reaches the unit's flops asynchronously, so
       ``settle``, the acknowledgment synchronizer and the counters can take
       it one edge apart. A send can then fire in the reset's first cycle
       and carry counters cleared in part, or follow a cleared
       acknowledgment onto the ring's capture edge (first review, with a
       timeline and a simulation that delays named flops by one edge).
     - moderate
     - Every flop of ``ufp_config_sync`` takes a registered copy of the core
       reset, and no copy is sent while it is high.
     - by construction (one register feeds every reset of the unit); the
       zero-delay testbench cannot show the split
   * - E1-2
     - The pages said that the ring keeps the set taken before the reset,
       but a set sent just before the reset can be taken during it.
     - minor
     - Interface page: the ring keeps the last set sent before the reset
       until the first set sent after it.
     - status testbench (reads across the reset may return either whole
       set)
   * - E1-3
     - The register page bounded the age of the counters at about 20 ring
       cycles without the exception of a core reset, during which the copies
       keep the old set.
     - minor
     - Interface page: the bound excepts a core reset.
     - page only
   * - E1-4
     - ``local_reset`` is one flop that takes an asynchronous assertion. If
       it stays metastable for most of the reset's first core_clk cycle, the
       held copy's enables can see the send differently and load a mix of
       two pre-reset sets (second review, by hand).
     - minor
     - None in the RTL: the loads leave the flop most of a cycle to resolve,
       as much as the first stage of the design's two-flop synchronizers
       has, so the chance is of the order of any synchronizer's. The
       microarchitecture page states it.
     - by reasoning; no simulation can show it
   * - E1-5
     - The pages and the RTL comment said that every flop of the unit takes
       ``local_reset``, which is untrue of the request toggle, the held copy
       and ``local_reset`` itself, and that no set is sent during the reset,
       which is untrue at its first edge; the unit's one-edge lag on release
       was not stated (second review).
     - minor
     - Microarchitecture and interface pages and the comment corrected.
     - page only
   * - E1-6
     - An event pulse high only in the first cycle after the core reset ends
       would be cleared by ``local_reset`` and lost; and the fix is safe
       against a ring reset only if that reset also clears ``status_ack`` and
       the ring node's request synchronizer (second review, open for want of
       the RTL of the other units).
     - none
     - Checked in the RTL: every event flag is a register that the core
       reset clears, so none is high in that cycle, and the ring reset clears
       ``status_ack``, the ring node's synchronizer and its copies.
     - RTL reading; status testbench (ring reset cases in the ``reset_ring``
       run)
   * - P2-1
     - One gate per group would drive the four FIFO macros (100 fF of clock
       pins over about 57 um) or both macros of a replay beat (104 um
       apart). Every kit gate allows at most 92 fF, the largest would give
       about 66 ps of clock transition at typical against 60 ps, and the
       far macro's clock would arrive about 50 ps after the near one's.
     - serious
     - A gate beside each SRAM clock pin, fourteen in all, ICGx5 in low
       threshold for one 25 fF pin, the gates of a group sharing one enable
       net. Placement holds each gate in the free row place nearest its pin.
     - sign-off's clock slew and clocks checks; the clock report's SRAM
       table (own gate within 10 um of each pin, its slew and enable slack),
       judged by ``make targets``; ``make clock-tree``
   * - P2-2
     - The first power target, 79.0 mW, was 10% of 87.8 mW, but 30.0 mW of
       that is the limits' fixed SRAM power, which sign-off adds and no gate
       changes. Gating saves about 8.5 mW on the workload (5.7 on the replay
       pairs, 2.8 on the FIFO reads), which leaves 79.3 mW before the gates'
       own power.
     - serious
     - The budget is split into standard cells, SRAM views and the fixed
       30.0 mW, and the target set at 80.0 mW from it (specification,
       Power).
     - sign-off's power figure on the unchanged workload, held by the
       ``power_mw`` goal; the baseline's breakdown in the run record
   * - P2-3
     - A threshold swap by slack would take the regional and SRAM gates and
       the tree buffers, whose enables have hundreds of ps to spare. A
       high-threshold regional gate costs about 24 ps of insertion (356.6
       against 332.9 ps), which would pass core_clk's 350 ps limit, and an
       SRAM gate in high threshold reaches about 59 ps of clock transition
       at typical.
     - serious
     - The recovery stage finds the clock network from the clock ports to
       the register and macro pins, holds every cell of it out of both the
       swap and the downsizing, and stops if one of them changed.
     - the recovery stage's own check; the clock report and sign-off's slew
       and clocks checks after the stage
   * - A3-1
     - At 65% starting utilization the core is about 109 um tall, and the
       FIFO row stacked over RPL1 and RPL2 needs 84 + 2 + 28 = 114 um: run
       unchanged, the floorplan script would put the FIFO macros inside the
       replay macros' halos, and a core tall enough would save only 4% of
       the die.
     - serious
     - The FIFO macros stand beside the replay tops. Three floorplans were
       tried at placement and global route (pairs straddling the inner
       replay macros, stacked in the column, at the top of the bays); the
       straddling one is taken. The floorplan script stops if a macro stands
       inside another's halo.
     - the floorplan check in CI and global-route overflow on each trial
       (run record ``floorplan-trials.rst``); sign-off's macros, placement
       and routing checks on the release layout
   * - A3-2
     - Spare flops with a tied clock are unclocked registers to the timer and
       to sign-off's constrained check, and the scan stage would convert them
       and the stitch chain them with no clock.
     - serious
     - Spares are placed at floorplan under the prefix ``spare_``; each spare
       flop's clock pin joins the gated clock of its region after the first
       placement; the scan stage leaves spare flops plain, so they have no
       scan pin and stay off the chains and the scan simulation. The
       floorplan check's plain-flop rule leaves them out by the prefix.
     - sign-off ``--early`` and the placed-design checks on a placed trial
       with spares (build ``fpA1``: lock, placement, exceptions,
       constrained and sdc passed), the equivalence checker on its placed
       netlist; then the scan simulation and sign-off's structure, equiv
       and constrained checks on the release layout; ``check_spares.py`` in
       ``make targets``
   * - A3-3
     - The recovery stage stopped at 10 ps of setup, leaving thousands of
       paths just above it, and a metal-only ECO cannot resize or swap while
       one spare NAND2 costs about 15 to 25 ps at SS before its wire.
     - serious
     - The specification keeps 25 ps of setup at SS after the recovery stage
       (a ``setup_slack_ns`` goal of sign-off). The pre-recovery setup of
       release 1.2 came from hold cells on the shared stretch of two input
       paths; hold repair now keeps the setup margin. The recovery stage's
       setup margin is set from its correlation with sign-off (specification,
       ECO reserve).
     - sign-off's setup slack at SS with the goal, and the recovery stage's
       per-step report
   * - M4-1
     - With verdicts up to 28 mem_clk cycles, read A carries tag 0x2A with
       its second beat at cycle 0 and read B reuses 0x2A at cycle 25. A's
       verdict at cycle 28 reaches the tracker about 34.2 ns after A became
       visible, while B has been visible since about 31.3 ns, so the good
       read B leaves marked bad. The other way, a window of 42 catches
       verdicts up to about 32 cycles, so B's verdict at 2 cycles marks A
       for any reuse up to about 30 cycles. Release 1.3's reuse rule of 24
       cycles allows both.
     - serious
     - The reuse rule is restated from the new bounds in the interface page
       and the integration notes: a tag must not be reused within
       ``WINDOW`` core cycles plus 4 mem_clk cycles of the second beat of
       the read that last carried it, which is the always-dropped bound less
       the earliest verdict (36 mem_clk cycles, 44.5 ns, at the default). It
       is a rule for the controller, and the block does not check it.
     - the testbench's ``poison`` run, in release 1.4 the ECO's copy and
       from release 1.5 the testbench itself: tag 0xE2 reused at exactly 36
       mem_clk cycles with verdicts at 2 and 28 cycles for each read, from
       four phase bands (verification page, Testbench of ECO 2)
   * - M4-2
     - ``make signoff`` runs the target checks, the spare check with the
       spare map among them, on release 1.3's layout and then on the ECO's.
       A map that lists the used spares with their new nets is stale for
       release 1.3, and an unchanged check fails the ECO on each used spare,
       whose inputs are off their tie net and whose output is connected.
     - minor
     - The map stays the inventory of cells and places, the same for both
       layouts. The ECO's use of spares (cell, pin, net) is a file in
       ``eco/`` that the spare check takes for the ECO's build only.
     - in release 1.4, the spare check in ``make targets`` on both layouts
       (with ``eco/eco2_spares.csv`` on the ECO's) and ``make
       eco2-spares-fault`` on the ECO's layout with one used pin left out
       of that file; from release 1.5, whose layout uses no spare, the
       spare check with no used pins and ``tests/test_spares.py``
   * - M4-3
     - The testbench restores the window with the literal 36 in its
       ``poison`` run, after which a verdict at every delay up to the last
       must be carried, and in four later cases. In a copy that only raises
       the last verdict delay to 28, the 28-cycle verdict meets a window of
       36, which covers about 27.8 cycles, and ``POISONED`` moves by 26
       instead of 27.
     - minor
     - The patch writes the default through the testbench's constant
       ``WINDOW_RESET`` wherever it restores the window.
     - in release 1.4, sign-off's bench and gate-level runs of ``ufp_eco2``
       (patched RTL and the ECO's final netlist) and ``make
       bench-released``, in which the ``poison``, ``reset_ring`` and
       ``reset_core`` runs failed on release 1.3's final netlist with their
       messages; from release 1.5, sign-off's bench and gate-level runs of
       ``ufp`` and the bench runs of ``ufp_7200``, and the window faults of
       ``tests/cases/bench_faults.py``
   * - R5-1
     - Sign-off adds the limits' SRAM powers to ``power_mw``, 33.75 mW at
       the DDR5-7200 grade's figures, and the rest of the workload power
       grows by 9/8 with the same cycles, to about 89 mW at the typical
       corner. A DDR5-7200 goal copied from the base grade's 80.0 mW could
       not be met by any timing push. The 80.0 mW is a goal of ``ufp``,
       not a locked limit, so no lock is wrong.
     - minor
     - The grade's power goals scale by 9/8, at most 90.0 mW at TT on the
       sustained workload and 6.4 mW idle at SS, with its leakage goal set
       from the trial (87 uW at SS), all for the grade's timing push
       (specification, Speed grades).
     - the goals of ``ufp_7200`` in the release that lays the grade out;
       not judged in release 1.5, which has no layout of the grade; met in
       release 1.6 (88.26 mW, 2.84 mW idle, 76.8 uW, run record of release
       1.6)
   * - R5-2
     - ``ufp_7200``'s build stops at the trial's global route in release
       1.5. A ``make signoff`` that ran the whole sign-off on every
       configuration would fail its routing, DRC, LVS, IR, extracted timing
       and equivalence checks for want of a layout. Left out entirely, its
       bench runs at 836.60 ps would go unchecked.
     - serious
     - In release 1.5 the grade runs ``signoff run --only lock,design,bench``
       and ``--early`` on its synthesized netlist (``make signoff-7200``),
       in CI and in ``make signoff``. The README says that its layout is
       judged from the release that lays it out.
     - ``make signoff-7200`` in ``make ci`` and ``make signoff`` (run record
       of release 1.5); from release 1.6 the grade has its own layout and
       whole sign-off in ``make signoff``, and CI gives it the early checks
       on its placed layout
   * - R5-3
     - With mem_clk taken from a run argument, a DDR5-7200 run left at 1250
       ps runs at a ratio of 1.494. Its workload offers 669 reads per 1000
       core cycles instead of 753 and still prints at least 990 read beats
       per 1000 mem_clk cycles, and the 28-cycle verdict sits one or two
       cycles inside the window instead of five. One correct run satisfies
       sign-off's clock check.
     - minor
     - Every run derives mem_clk from the core period by the fixed ratio
       1.328125, with at most a phase shift, prints both periods, and
       measures both clocks as driven and fails on a ratio off by more than
       0.1% (verification page, Testbench at both grades).
     - every bench run at both grades (``make ci``: ``ufp`` and
       ``ufp_7200`` bench checks); the window sweep at DDR5-7200
       (``poison`` run); ``tests/cases/clock_faults.py``, in which a
       testbench with a wrong ratio fails
   * - R5-4
     - Placed setup with ideal clocks misses up to 80 ps of skew and about
       20 ps of OCV on unshared clock paths, so a class at -20 ps after
       placement can be -120 ps after the tree and need a pipeline stage.
     - minor
     - The trial runs through the clock tree and global route and classes
       paths on propagated clocks, with SRAM paths, timed on typical-only
       views, marked as estimates.
     - run record of the DDR5-7200 trial (``make trial-7200``)
   * - R6-1
     - The 87 uW leakage goal assumes that recovery saves as much at 836.60
       ps as at 941.18 ps, while most of those swaps cannot be made at the
       faster clock. SLVT on the three worst paths of the two tightest core
       classes (about 96 cells at 66 to 82 nW each at SS, against 10 to 13 nW
       for LVT) would add 5 to 7 uW, about 92 uW.
     - serious
     - The levers are placement and size, then LVT for cells still RVT, and
       SLVT last, within the leakage headroom measured after recovery. The
       recovery stage runs on a trial layout before the full route.
     - leakage after recovery on the trial (``make trial-recover``) and in
       the grade's sign-off run (leakage target at 87 uW), run records of
       the DDR5-7200 trial and of its closure
   * - R6-2
     - The trial's worst classes are port classes (``rsp_`` into the header
       input at 27.5 ps, ``phy_ready`` into the output and skid enables at
       28.1 ps, 453 endpoints), measured with pins that the placer chose for
       the DDR5-7200 netlist, while the plan fixes the pins at release 1.5's
       places. One more buffer on a longer stem costs 15 to 25 ps at SS.
     - serious
     - The trial runs again through global route with the pins read from the
       committed footprint before the layout is pushed further.
     - the re-run trial's path classes (run record of the DDR5-7200 trial)
   * - R6-3
     - A refill read started while the pop is pending returns into a full
       prefetch part. Until the pop all eight entries drive the head, so the
       header would overwrite an entry in use, be dropped or be read again.
       Writing it at the pop needs that cycle's pop to choose its slot,
       which lengthens the assembler-to-queue paths.
     - serious
     - Two refill entries behind the head entries, never driving the head,
       take reads from the registered issue of a control flit that takes
       headers. Slots come from the registered count, and the pop's shift
       carries the refill entries into the head.
     - ``make phase-sweep`` (600 of 600 with the locked testbench) and the
       response queue's path classes at both grades (run record of the
       header refill)
   * - R6-4
     - With both grades reading one pin table and the DDR5-7200 ``[frozen]``
       start being the base grade's database of the same run, a wrong table
       or reader moves both grades together and the check still passes, the
       base grade has no footprint check, and a base failure blocks the
       DDR5-7200 verdict.
     - minor
     - A committed floorplan DEF of die, rows, macros and pins, written once
       from release 1.5's final layout by ``scripts/footprint_def.py``, is
       the ``[frozen]`` start of both configurations (ports, pins,
       pin_order, outline).
     - sign-off's frozen check in both configurations; once failing on a
       layout with one pin moved (``tests/cases/footprint/moved.toml``);
       ``tests/test_footprint.py``
   * - R7-1
     - The footprint holds the rows that the tap step cut around release
       1.5's four replay macros and their halos. A derivative that takes
       die, rows and pins from it stops at the floorplan's row comparison
       or puts rows under a 33.25 um macro, and about 3,200 um\ :sup:`2`
       beside the macros gets no rows.
     - serious
     - The derivative takes die, core and pins from the footprint and cuts
       its own rows around its own macros, checked against its own macro
       plan. Its ``[frozen]`` table keeps ports, pins, pin_order and
       outline.
     - the derivative's floorplan and sign-off's frozen check; once failing
       with one pin moved (``tests/cases/footprint/moved_r2.toml``)
   * - R7-2
     - Placing each regional gate on its region's flops (the plan's first
       wording) lengthens the longest arm, as release 1.3's trunk balance
       trial showed (23.5 ps spread, 346.6 ps insertion against 8.1 and
       317.8 ps). The base grade's response arm arrives at 154.9 ps with a
       22.9 ps spread because the queue stands in the north-west.
     - serious
     - The hub-through-gate rule stays, and the response arm is shortened at
       its cause, with expected arrivals given before the run.
     - the clock tree report of all three configurations (trunk 120 to 170
       ps, spread at most 25 ps) and the clock record (run record of the
       SRAM line)
   * - R7-3
     - Counting SRAM clock pins in the insertion delay, release 1.6's base
       grade passes 350 ps at three groups: header pins 357.5 ps, replay
       pins 356.3 ps and FIFO read pins 356.1 ps, because each SRAM gate
       (47 to 61 ps into its pin) hangs below the whole leaf tree.
     - serious
     - The insertion budget gets an SRAM line (gate input at most about
       285 ps late, gate about 60 ps, pin at most about 345 ps), every SRAM
       gate hangs that high in its branch, and the gate enables are timed
       again.
     - the clock tree report with SRAM pins counted and sign-off's timing of
       the enables, in all three configurations
   * - R7-4
     - With wide macros flush with the west and east edges, the spare
       grid's columns at core x 34.8 and 127.6 um fall into the halos and
       row places along the macros' inner edges are about 22.7 um from the
       nearest column, past the reach.
     - minor
     - The target is the 25 um reach with every spare unused, and the count
       is derived for the chosen plan.
     - the spare check and map of the derivative
   * - R7-5
     - With beat 0 in one macro and beat 1 in the other, every twin bit
       drives a write pin on both macros and every replay capture bit takes
       one read pin from each; with the pin edges about 92 um apart, 768
       nets cross the central column over the PHY's output bits.
     - serious
     - Only plans whose pin edges face one channel may take the beat
       mapping; none of the legal plans does, so the derivative maps by bit
       slice with beat 0 held a cycle (microarchitecture, Replay memory of
       the derivative).
     - the trial floorplans' congestion maps and placed timing (run record
       of the derivative's floorplan trials) and the locked testbench on
       the slice mapping
   * - R7-6
     - The frozen PHY pins stand on the south edge at x 35.3 to 48.9, 71.7
       to 72.8, 81.5 to 96.9, 112.5 and 118.5 to 127.7 um. A 256x256 macro
       flush in the south-west corner ends at 35.41 um, over the first PHY
       pins and with 31 more in its halo.
     - serious
     - The frozen pin spans bound the macro plans. A macro flush with the
       south edge leaves them clear, or stands at least 14 um clear of it.
     - the floorplan check of the derivative with the frozen pins; once
       failing on a replay macro in the south-west corner
   * - R7-7
     - The constraints derate only ``fakeram_256x128``,
       ``fakeregfile_64x64`` and ``fakeram7_64x28``, so a 256x256 macro
       (typical-only view) would get the cells' 5% and the 256x128 pattern
       matches nothing in the derivative. Synthesis, the floorplan check and
       the clock tree report also name the old macro.
     - serious
     - Every script and constraint that names macros takes the
       configuration's macro list.
     - sign-off's constraint check and the floorplan check on the
       derivative, and the base grade's results unchanged
   * - R7-8
     - The power goal of 77.1 mW took only the two replay clock pins off the
       base budget, while the two removed macros also leak 128.9 uW each.
     - minor
     - The goal is 76.9 mW (80.0 less 2 x 1.43 and 2 x 0.13 mW).
     - sign-off's ``power_mw`` goal on the derivative
   * - F7-1
     - With ``IDLE_TIMEOUT`` at its reset value, a header offered in the
       cycle before the edge at which the response region's idle count
       reaches its timeout is taken at that edge, and ``rsp_ready`` and
       ``crd_ready`` fall at the same edge for one cycle, although the
       logic was not idle.
     - minor
     - The region's wake is ``rsp_valid`` or ``crd_valid`` in the cycle
       offered, not a register of them, so an offer holds the readies high.
     - ``make repairs-sim``, case ``idle_stop`` (offers two cycles either
       side of the expiry, headers and credits, three timeouts)
   * - F7-2
     - With the response timeout at 0, an offer held for one cycle wakes
       the region for one cycle in which nothing is queued, so the readies
       load low at every edge and stay low until the next offer; a source
       that offers once and waits for the ready hangs.
     - serious
     - A region stops only after two idle cycles at least, so a wake gives
       the readies two cycles high at any timeout.
     - ``make repairs-sim``, case ``zero_timeout`` (both timeout values,
       headers and credits, offered for one cycle and again on the ready)
   * - F7-3
     - ``phy_valid`` was cleared by the core reset at the next edge, so it
       stays high after the pin falls and the PHY takes a beat at the next
       edge, with the logic behind the port in reset.
     - serious
     - A flop that the core reset clears at once (``port_live``) gates
       ``phy_valid``, ``phy_data`` and ``phy_last``, which show zeros until
       the output register holds zeros.
     - ``make repairs-sim``, case ``phy_reset`` (port checked just after the
       fall, before and at the next edge, with ``phy_ready`` high and low)
   * - F7-4
     - With headers in the SRAM part, a control flit that takes the eight
       headers in flops is chosen while a header waits to be written; the
       write takes the macro port in the next cycle, so the first refill
       read lands at the next flit boundary and no control flit is chosen
       there: ``phy_valid`` falls for a cycle with 57 to 59 headers queued.
     - minor
     - A refill read takes the macro port before a waiting header unless
       the last access was a read, and the refill entries fill to nine while
       one flit that takes headers is pending and to ten once the next is
       chosen behind it, so every flit boundary with headers in the SRAM part
       finds one counted. Giving the read the port alone is not enough: with
       the PHY stalled in the flit's second beat both refill entries fill,
       the next flit takes them and the boundary after it finds none.
     - ``make header-gap-sim`` (three seeds in each configuration)
   * - F7-5
     - After a core reset across at most one core_clk edge,
       ``first_beat_three_advances`` looks back three samples across the
       reset and expects a beat that the reset removed; the simulation
       stops on a legal input. Two more assertions on ``quiesce_next``, the
       gray-code steps of the crossings and two in the gate control look
       back across a reset in the same way.
     - minor
     - Every assertion that looks back to an earlier sample holds only when
       no reset was sampled in between, the current sample included.
     - ``make repairs-sim``, cases ``short_reset`` (96 pulses of 0.06 to
       0.96 of a period) and ``phy_reset``
   * - F7-6
     - ``ufp_ring_node`` takes its reset straight from the synchronizer,
       which sets it asynchronously, in the held copy's load enable, the
       ``cfg_request`` toggle and the answer decode. A ring reset within
       the setup window of the edge that sends a configuration lets each
       flop resolve alone: a held ``WINDOW`` of 42 written to 48 can become
       32, ``cfg_request`` falls either way and the core captures the mix,
       and the packet taken at that edge can leave valid with its kind and
       data half answered. Taking the reset out of the enable and the
       decode alone is not enough: a write taken at that edge then leaves
       the register file mixed, and a send at the next edge, with the reset
       firm, loads the mix.
     - serious
     - Only ``cfg_request`` and ``ring_out_valid`` take the synchronizer's
       output, each alone; every other flop of the node takes a registered
       copy, which they all see at the same edge, and a write wins over it,
       so that an access in the first cycle after the reset is taken
       normally. The send edge stays the point where the outcome changes.
     - ``make ring-race-sim`` (two copies of the node at the race edge and
       mixed copies run on after it), the locked testbench's ring reset
       sweep

