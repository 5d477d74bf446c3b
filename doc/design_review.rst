Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it. Each row gives the failing case, its severity, the fix (or
the reason for none) and the test or run that covers it. Rows DR-1 to DR-12
come from the first review of the plan, rows R2-1 to R2-4 from a second one,
and rows W-1 to W-4 from the work on the specification and RTL.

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
     - bench run ``backpressure``; overflow and allocation assertions in the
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
     - Gates at their regions' centroids on balanced trunk arms, budget 150
       + 35 + 160 ps.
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
     - moderate
     - Open. The early frame policy opens runs at once and holds only the
       closing flit, but the port then idles while each close waits, since
       every control flit closes the open frame. By estimate, not yet
       measured, the sustained port figure falls to about 845 beats per
       1000 cycles against the goal of 990, so the default stays with runs
       opened by age. Control flits that carry headers inside an open frame
       without closing it, as the case suggests, would remove the conflict
       and are not built.
     - bench run ``ring`` (early policy), ``workload`` (default)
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
     - The held copy carries a valid flag that a ring reset clears; the
       core acknowledges without taking an invalid copy.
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
     - Open. A reset-domain crossing that the crossing check does not judge;
       found by reading the ring node and configuration crossing.
     - none yet
   * - W-6
     - The framing count read with a flit's tag loads on every core_clk edge,
       so it can sample a tag store entry that the memory side is writing.
     - minor
     - None needed for function: only the value taken at the allocation
       edge is used, which the qualified crossing scheme covers.
     - crossings check at sign-off
   * - M1
     - A flit lost whole at the end of traffic is never recovered, because
       the block keeps no replay timer (link model counterexample).
     - moderate
     - The interface page puts the duty on the host: after a silence it
       repeats its request from its next expected flit.
     - link model; no bench case yet
   * - M2
     - With the early frame policy, a closing flit that checks the oldest
       unclosed run instead of the one opened last can leave while a window
       of its own run is open (pipeline model counterexample).
     - serious
     - ``run_closable`` checks the run opened last, as the tracker does.
     - pipeline model; no bench case yet
   * - M3
     - A host that lost its framing after taking every flit cannot realign
       until new traffic comes, because a request naming an unsent flit is
       ignored (link model counterexample).
     - minor
     - Open; stated on the interface page.
     - link model; no bench case yet
