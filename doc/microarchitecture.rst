Portalegre-UFP microarchitecture
================================

This page divides ``ufp`` into RTL modules and fixes the signals between them.
Behaviour at the ports is defined in the interface page and takes precedence.
Every module is in ``rtl/`` under its own name, one module a file.

Conventions
-----------

* Resets: each domain has one ``ufp_reset_sync`` that turns its reset pin into
  an active-high ``reset``, asserted asynchronously and released after two
  edges of the domain's clock. Functional flops use it as a synchronous reset,
  so that they map to scan flops. Only the reset synchronizers, the three
  ready registers (``rd_ready``, ``rsp_ready``, ``crd_ready``) and the PHY
  port's ``port_live`` use it as an asynchronous clear.
* While ``core`` reset is asserted every regional clock gate is enabled, so
  that gated flops see the reset.
* Clock gates are ``ufp_clock_gate`` (the kit's ICG, test enable on
  ``scan_en``); synchronizers are ``ufp_sync`` (two flops a bit); SRAMs sit
  behind ``ufp_fifo_ram``, ``ufp_header_ram`` and ``ufp_replay_ram``.
* Parameters and field positions live in ``ufp_pkg``.
* The beat pipeline advances on ``advance``, which is the inverse of the skid
  register's valid flag and therefore a register output. Every stage from the
  FIFO read to the transmit register holds while ``advance`` is low.

Clocks and regions
------------------

.. list-table::
   :header-rows: 1

   * - Clock net
     - Source
     - Holds
   * - ``core_clk`` (ungated branch)
     - port
     - gate control and enable flops, idle counters, core-side synchronizers,
       ack capture, configuration copies and status counters
   * - ``clk_ingress``
     - gate ``u_gate_ingress``
     - core side of the crossing FIFO: read pointer, ingress output register,
       FIFO macros' read clock
   * - ``clk_assembly``
     - gate ``u_gate_assembly``
     - tracker, assembler, transmit stage with CRC, port output and skid
       registers
   * - ``clk_replay``
     - gate ``u_gate_replay``
     - replay control, replay twin register, side table, replay macros
   * - ``clk_response``
     - gate ``u_gate_response``
     - response queue, header macros, credit counter, ``rsp_ready``,
       ``crd_ready``
   * - ``mem_clk``
     - port
     - input registers (behind a local gate on the accept enable), beat phase,
       write pointer, occupancy, tag store, error FIFO write side, FIFO
       macros' write clock
   * - ``ring_clk``
     - port
     - ring node, register file, ring side of both handshakes

Each SRAM clock pin has a ``ufp_clock_gate`` of its own inside the macro's
wrapper, fourteen in all (twelve in the derivative, see below). A gate passes its clock edge only in a cycle that
accesses its macro, and its enable is the access enable that the macro
already takes on its own pins, so an SRAM reads and writes in exactly the
cycles it did before and its read register holds in every other cycle. The
gates of one group share one enable net.

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock in
     - Enable
     - Macros
   * - ``u_replay.u_ram.u_gate_rpl0``, ``u_gate_rpl2``
     - ``clk_replay``
     - ``beat_enable[0]``
     - ``u_rpl0``, ``u_rpl2`` (beat 0)
   * - ``u_replay.u_ram.u_gate_rpl1``, ``u_gate_rpl3``
     - ``clk_replay``
     - ``beat_enable[1]``
     - ``u_rpl1``, ``u_rpl3`` (beat 1)
   * - ``u_fifo_ram.u_gate_read0`` to ``u_gate_read3``
     - ``clk_ingress``
     - ``read_enable``
     - read clocks of ``u_fifo0`` to ``u_fifo3``
   * - ``u_fifo_ram.u_gate_write0`` to ``u_gate_write3``
     - ``mem_clk``
     - ``write_enable``
     - write clocks of ``u_fifo0`` to ``u_fifo3``
   * - ``u_response_queue.u_header_ram.u_gate_lo``, ``u_gate_hi``
     - ``clk_response``
     - ``enable``
     - ``u_hdr_lo``, ``u_hdr_hi``

Every enable is combinational logic of registers in the gate's own clock
domain and reset, as the macro's enable pin was, so no enable crosses a
clock. The gates are transparent in shift through ``scan_en``, like the
regional gates. The replay and header gates sit behind their regional gate,
so a macro clock runs only while both its region and its own enable allow
it.

Replay memory of the derivative
-------------------------------

The derivative ``ufp_r2`` holds the replay buffer in two 256x256 macros
instead of four 256x128 ones. Only the wrapper differs
(``rtl/ufp_replay_ram_r2.sv``, the same module ``ufp_replay_ram`` with the
same ports), so replay control, the twin register, the CRC tree and the
replay read path are shared by all three configurations.

Bits are mapped by slice. ``u_rpl0`` holds bits 127:0 of both beats of a
flit and ``u_rpl1`` bits 255:128, beat 1's half above beat 0's in each word.
The wrapper holds beat 0 in a 256-bit register (``beat0_held``) until its
flit's beat 1 arrives, and then writes both macros once. A read of either
beat reads both macros at the flit's address, and each beat is taken from
the lower or upper halves of the two outputs, so a read returns its beat in
the next cycle as in the four-macro wrapper, a stalled read repeats its
access, and a flit can be read back from the cycle after its beat 1, as
before. No rule of the interface page changes.

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock in
     - Enable
     - Macros
   * - ``u_replay.u_ram.u_gate_rpl0``, ``u_gate_rpl1``
     - ``clk_replay``
     - ``access``: beat 1 of a write, or a read of either beat
     - ``u_rpl0`` (bits 127:0), ``u_rpl1`` (bits 255:128)

With the FIFO and header gates unchanged this gives twelve SRAM gates. The
mapping follows from the floorplan. A 33.25 by 84 um macro fits the core's
108.27 um height only flush with the north or the south edge, the PHY pins
leave the south-west corner 0.07 um short, and the read-data pins bar the
north edge between x 47.4 and 118.9 um, so a macro can stand only in the
north-west, north-east or south-east corner, and the two pin edges are
about 96 um apart or diagonal, never across one channel. With beat 0 in
one macro and beat 1 in the other, every twin bit would drive a write pin
on both macros and every replay capture bit would take one read pin from
each, about 768 nets across the central column. By slice, each pin edge
meets its own 128 bits of the twin register and of the replay capture. The
cost is the hold register, 256 flops clocked once per flit.

Beat pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Module
   * - issue
     - (none; decides the beat of each advancing cycle)
     - ``ufp_assembler``
   * - M
     - the FIFO macros' read register
     - ``ufp_fifo_ram``
   * - I
     - ingress output register
     - ``ufp_ingress_core``
   * - A
     - assembler beat register
     - ``ufp_assembler``
   * - T
     - transmit registers (CRC copy and port copy)
     - ``ufp_transmit``
   * - O
     - port output register, skid register, replay twin
     - ``ufp_transmit``

A beat read in an advancing cycle is in the macros' read register after that
edge and in the ingress output register after the next advancing edge; the
assembler loads it into A at the advancing edge after that. A control beat is
issued in the same slot order and built when it reaches A. The first beat of a
data flit thus reaches ``phy_data`` five cycles after its FIFO read when
nothing stalls, within the eight that the requirements allow.

The CRC is computed on T's CRC copy: two 128-bit partial trees, each giving a
36-bit term, are XORed with the folded frame state, and the bad-data bits of a
closing control flit enter as a separate term at the last XOR, so a late match
never waits for a full tree. The result is merged into beat 1 of a control
flit on its way into O. The replay twin loads the same merged beat and writes
the replay macros one cycle later (DR-1).

Module signals
--------------

Signals are listed from the driving module. Widths are bits; ``TF`` is
``TRACKED_FLITS``.

``ufp_ingress_mem`` (mem_clk)
   Input register, beat phase, FIFO write, flit write pointer ``wr_flit_gray``
   [5:0] (32 flits and a wrap bit), occupancy in beats and in unreleased
   flits from acceptance, ``rd_ready``, tag store write (one entry a flit:
   tag and framing-error bit), error capture. Reads ``rd_flit_gray`` [5:0]
   (flits read on the core side), ``release_gray`` [6:0] (flits released by
   the tracker) and ``core_ready`` through synchronizers. While the
   synchronized ``core_ready`` is low the crossing state is held cleared and
   ``rd_ready`` is low; ``rd_ready`` falls at the first edge and the state
   clears from the next. After a core reset, if the beat phase is 1 the next
   accepted beat is dropped (interface page, resets).

``ufp_tag_store``
   32 entries of {framing error, tag[7:0]}, written on mem_clk, read on the
   core side only for entries between the core's allocation pointer and the
   synchronized write pointer.

``ufp_error_fifo``
   Eight-entry two-clock FIFO of error tags with Gray pointers. Written from
   the registered ``err_`` inputs; the read side runs on the ungated
   core_clk, gives ``err_valid_core`` and ``err_tag_core`` [7:0] only in
   cycles where the assembly clock runs, takes ``err_pop``, and shows
   ``err_pending`` to wake the assembly region. Both sides clear with the
   crossing (either domain's reset). An error can reach the tracker only
   after its flit is allocated, because the error pointer and the write
   pointer cross with the same synchronizer depth; neither path may gain a
   stage.

``ufp_ingress_core`` (clk_ingress; synchronizers on core_clk)
   Outputs ``alloc_valid`` and ``alloc_tag`` [7:0] (one newly visible flit a
   cycle, in order, with ``alloc_framing``), ``beat_data`` [255:0] (the
   ingress output register), ``mem_reset_core`` (the memory domain's reset,
   synchronized into core_clk, assertion and release both) and
   ``core_ready`` (to the mem side: high once the core side is out of reset,
   no memory reset is seen, and ``tracker_empty`` has been high for 12
   cycles since the last one; the mem side opens after seeing it high on
   four edges in a row). Allocations, reads and releases count only in
   cycles that end with an assembly clock edge (``assembly_enable``). Takes ``read_beat`` (read the next beat of the FIFO this
   advancing cycle), ``advance``, ``release_pulse`` (one tracker entry freed;
   advances the Gray release counter by one) and ``tracker_empty``.

``ufp_tracker`` (clk_assembly)
   ``TF`` entries in allocation order, each with tag, bad bit and window
   timer, and a queue of eight open frames, each with its run length and the
   sequence number of its opening control flit. Takes ``alloc_*``,
   ``err_*_core`` (compares every open window and pops one error a cycle
   with ``err_pop``), ``cfg_window`` [5:0], ``cfg_run_limit`` [3:0], the run
   events from the assembler (``run_open`` with ``run_length`` [3:0] and
   ``run_seq`` [7:0] on the first beat of every control flit, ``close_issue``
   when that control flit closes the oldest frame, ``flit_read`` on the
   second read of each data flit of the open run), ``close_done`` from the
   transmit stage and ``mem_reset_core``. Gives ``run_ready`` [3:0] (the
   visible unsent flits up to the run limit, zero while eight frames are
   open, registered), ``close_ready`` (registered; every flit of the oldest
   frame without a closing flit is past its window) with ``close_seq`` [7:0]
   (that frame's name), ``run_filler`` (the rest of the open run are fillers
   after a memory reset), ``close_bad`` [7:0] (bad bits of the oldest frame
   not yet closed at the transmit stage, from registered entry bits),
   ``release_pulse`` (only for entries released after their closing flit),
   ``tracker_empty``, ``ev_late_error`` and ``ev_poisoned`` (one pulse per
   bad flit released).

   A frame passes two heads: the issue head moves when a control flit that
   closes it is issued, and the close head when that flit reaches T. The
   frames between them have closing flits in the pipeline, so the issue head
   never offers a frame twice.

``ufp_assembler`` (clk_assembly)
   Issues one beat per advancing cycle in flit order. Gives ``read_beat``,
   stage A as ``asm_valid``, ``asm_data`` [255:0], ``asm_last``,
   ``asm_control``, ``asm_closes`` (a control flit that closes a frame,
   whose beat 1 takes ``close_bad``), ``asm_data_left`` [3:0] (0 for a
   control flit, L − i + 1 for data flit i of a run of L),
   ``asm_flit_issued`` (a new flit entered the issue stage; the top counts it
   only in cycles with an assembly clock edge) and ``asm_idle`` (no flit
   part-issued and M, I and A empty). Pops headers with ``hdr_pop`` [3:0],
   gives ``hdr_promised`` and takes credits with ``crd_take``. Takes ``hold_new`` and
   ``window_full`` from replay control.

``ufp_response_queue`` (clk_response)
   Flop prefetch buffer of eight head entries and two refill entries in
   front of a 64-entry SRAM queue (``ufp_header_ram``); registered
   ``rsp_ready``. Gives ``hdr_count`` [3:0] (headers in the prefetch buffer
   and the one an SRAM read returns in this cycle, 0 to 10) and ``hdr_head``
   [447:0] (head entry k in bits 56k+55:56k, oldest first); takes ``hdr_pop``
   and ``hdr_promised`` (from the assembler's registers and ``hdr_count``: a
   control flit that takes headers is issued and not yet popped and at most
   eight headers are counted, or a second such flit is issued behind it).
   The refill entries never drive ``hdr_head``. An SRAM read may land in
   them only while ``hdr_promised`` is high, so that reads go on while the
   pop of a full head is pending, and the pop's shift carries them into the
   head. A refill read takes the macro port before a waiting header unless
   the last access was a read, so no refill read is put off twice running.
   Slots are chosen from the registered count alone.

``ufp_credit_counter`` (clk_response)
   12-bit saturating count, registered ``crd_ready``. Gives ``crd_owed``
   [11:0]; on ``crd_take`` subtracts the value that ``crd_owed`` showed in
   that cycle.

``ufp_transmit`` (clk_assembly)
   T and O stages, CRC, skid; drives ``phy_*`` and ``advance``. The O
   register's outputs pass through ``port_live``, a flop that the core reset
   clears at once, so ``phy_valid`` falls as the reset asserts and
   ``phy_data`` and ``phy_last`` show zeros until the edge after the reset,
   by when the O register holds zeros. Takes
   ``asm_*``, ``close_bad``, the replay beat stream and the marker request
   from replay control. Gives ``close_done``, the twin beat stream
   (``twin_valid``, ``twin_data`` [255:0], ``twin_last``, ``twin_data_left``
   [3:0]) and ``pipe_empty`` (T, O and skid empty).

``ufp_replay`` (clk_replay; ack capture on core_clk)
   Write pointer and acknowledged pointer (9 bits each, so that 256
   outstanding is distinct from none), the replay macros through
   ``ufp_replay_ram``, the side table of ``data_left`` per slot, ack and
   replay request handling and marker sequencing. Gives ``hold_new``,
   ``window_full`` (issued but unacknowledged flits reach 256),
   ``ev_replay``, ``ev_ignored`` and ``unacked_zero``.

``ufp_gate_control`` (core_clk)
   For each region: an idle counter against its ``IDLE_TIMEOUT`` field, the
   enable flop beside the gate, ``quiesce`` and its next-state value
   ``quiesce_next``. The response region's ready registers load from
   ``quiesce_next``, so they are low from the edge where ``quiesce`` rises,
   one cycle before the clock stops. A region stops after it has been
   idle for its timeout, and for at least two cycles, with nothing waking it,
   and restarts the cycle after a wake, so the response readies are high for
   two cycles or more after any wake. ``GATE_FORCE`` keeps a region running. During reset all enables
   are high.

``ufp_ring_node`` (ring_clk)
   Ring forwarding, register file, the ring side of the configuration
   handshake (held copy, request toggle) and of the status handshake. The
   held configuration has no reset and changes only when a set is sent. The
   ring reset, asserted asynchronously, reaches neither the held copy's load
   nor the answer decode, so a reset at an edge cannot split a set sent or a
   packet answered there; ``ring_out_valid`` alone decides whether that
   packet leaves. The
   five status copies load together, at the ring_clk edge after the
   synchronized status request first differs from ``status_ack``, and that
   edge toggles ``status_ack``. A ring reset clears them.

``ufp_config_sync`` (core_clk)
   Core side of both handshakes: configuration copies and the status
   counters. A configuration is captured while the synchronized request
   differs from ``cfg_ack``, except the first request level seen after a
   core reset, which is acknowledged without a capture. ``cfg_loaded`` rises
   after the first capture, and the ring side sends its registers again
   while it is low.

   The status counters clear on a core reset and are sent as one held copy
   with a request toggle, a new copy as soon as the last has been
   acknowledged. The held copy has no reset and changes only at a send. The
   request toggle is cleared by the ring's reset, which reaches core_clk
   through a reset synchronizer of its own (``u_ring_reset_core_sync``), and
   no send is made while it is asserted.

   The core reset is asserted asynchronously, so flops that take it straight
   from its synchronizer can take it one edge apart. The counters, event
   flags, configuration copies, acknowledgment synchronizer and ``settle``
   take a registered copy (``local_reset``) instead, so they all clear on the
   same edge, one core_clk edge after the rest of the core, and leave reset
   one edge after it. No send is made while ``local_reset`` is high. A core
   reset therefore changes nothing that the ring side may be taking, and the
   first copy sent after it carries the cleared counts. Every event flag is a
   register that the core reset clears, so none is high in the cycle that the
   unit still spends in reset. ``local_reset`` is a single flop that takes an
   asynchronous assertion, and its loads leave it most of a core_clk cycle to
   resolve, as much as the first stage of a two-flop synchronizer has.
   Release 1.0 cleared the toggle and the held copy with the core reset,
   which could give the ring a mixed set (W-7 in the design review).

Region idle and wake
--------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Idle when
     - Woken by
   * - ingress
     - no visible unallocated flit, no read in M or I
     - synchronized write pointer differs from the allocation pointer, or a
       memory reset is seen
   * - assembly
     - tracker empty, no headers queued, no credits owed, no frame open with
       data, transmit pipeline empty, no replay pending
     - a visible flit, ``hdr_count`` or ``crd_owed`` nonzero, a replay
       request
   * - replay
     - every flit acknowledged, no replay in progress, twin empty
     - assembly running, or any acknowledgment word
   * - response
     - queue empty, no credits owed
     - ``rsp_valid`` or ``crd_valid``, in the cycle offered

A stopped region keeps its outputs, which were the idle values when it
stopped; the wake conditions read only ungated flops, such held outputs or
input ports.
