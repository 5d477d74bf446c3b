Portalegre-UFP interface
========================

Portalegre-UFP (``ufp``) packs read data, response headers and credit returns
into 64-byte flits for the upstream port of an OMI DDR5 memory buffer chip, and
keeps every sent flit until the host acknowledges it. This page gives what is
seen at the ports and in the registers, with the outcome wherever two requests
meet on one resource. The pipeline, clocking and floorplan are in the
specification.

Ports
-----

Every input is captured in a register next to its pins and every output is
driven from one. A transfer on a valid/ready interface completes at a rising
clock edge where both are high. A source may lower its valid before the
transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, from the transmit PHY's PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``mem_clk``
     - in
     - 1
     -
     - DDR5 controller clock
   * - ``mem_rst_n``
     - in
     - 1
     - async
     - memory domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``phy_data``
     - out
     - 256
     - core_clk
     - one beat of a flit
   * - ``phy_valid``
     - out
     - 1
     - core_clk
     - ``phy_data`` holds a beat
   * - ``phy_last``
     - out
     - 1
     - core_clk
     - the beat is the second (bits 511:256) of its flit
   * - ``phy_ready``
     - in
     - 1
     - core_clk
     - the PHY takes the beat at this edge
   * - ``rd_data``
     - in
     - 256
     - mem_clk
     - one read beat
   * - ``rd_tag``
     - in
     - 8
     - mem_clk
     - read tag, equal on both beats of a flit
   * - ``rd_last``
     - in
     - 1
     - mem_clk
     - second beat of the 64-byte read
   * - ``rd_valid``
     - in
     - 1
     - mem_clk
     - a beat is offered
   * - ``rd_ready``
     - out
     - 1
     - mem_clk
     - the block takes the beat at this edge
   * - ``err_valid``
     - in
     - 1
     - mem_clk
     - late ECC error for ``err_tag`` (no ready)
   * - ``err_tag``
     - in
     - 8
     - mem_clk
     - tag of the read that failed ECC
   * - ``rsp_header``
     - in
     - 56
     - core_clk
     - response header
   * - ``rsp_valid``
     - in
     - 1
     - core_clk
     - a header is offered
   * - ``rsp_ready``
     - out
     - 1
     - core_clk
     - the block takes the header at this edge
   * - ``crd_count``
     - in
     - 6
     - core_clk
     - number of credits returned (0 to 63)
   * - ``crd_valid``
     - in
     - 1
     - core_clk
     - a credit return is offered
   * - ``crd_ready``
     - out
     - 1
     - core_clk
     - the block takes the return at this edge
   * - ``ack_valid``
     - in
     - 1
     - core_clk
     - an acknowledgment word is present (no ready)
   * - ``ack_count``
     - in
     - 5
     - core_clk
     - number of oldest flits acknowledged (0 to 31)
   * - ``ack_replay``
     - in
     - 1
     - core_clk
     - the host asks for a replay from ``ack_seq``
   * - ``ack_seq``
     - in
     - 8
     - core_clk
     - sequence number of the first flit to resend
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring packet arrives
   * - ``ring_in_kind``
     - in
     - 2
     - ring_clk
     - packet kind (table below)
   * - ``ring_in_addr``
     - in
     - 16
     - ring_clk
     - register byte address
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - write data or read result
   * - ``ring_out_valid``, ``ring_out_kind``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 2, 16, 32
     - ring_clk
     - the packet passed on, one ring_clk cycle later
   * - ``scan_en``
     - in
     - 1
     - per chain
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - per chain
     - scan chain outputs; low in the RTL, driven by the chains once they are stitched

``scan_en`` must be low in functional operation.

Outputs hold their last value between transfers: while ``phy_valid`` is low,
``phy_data`` and ``phy_last`` keep the last beat sent (zero after a core
reset). The ring outputs always carry the packet fields passed on from the
inputs one cycle earlier, whether or not the packet is valid.

Speed grades
------------

The block is built from one RTL for two speed grades, the DDR5-6400 base
part and DDR5-7200 (specification, Speed grades). core_clk and mem_clk are
both 9/8 as fast in the DDR5-7200 grade and keep their ratio, so every bound
that this page counts in cycles holds unchanged in both grades. The table
gives each grade's clocks and the times of those bounds at the default
``WINDOW``. The times given for the ring hold in both grades, because
ring_clk is the same in both and a faster core_clk only shortens them.

.. list-table:: Clocks and times of each grade
   :header-rows: 1

   * - Figure
     - DDR5-6400
     - DDR5-7200
   * - ``core_clk``
     - 1.0625 GHz (941.18 ps)
     - 1.1953125 GHz (836.60 ps)
   * - ``mem_clk``
     - 800 MHz (1250 ps)
     - 900 MHz (1111.11 ps)
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
   * - upstream link
     - 8 lanes at 32 Gb/s
     - 8 lanes at 36 Gb/s
   * - late verdict, 2 to 28 mem_clk cycles after the second beat (Late
       errors)
     - 2.5 to 35 ns
     - 2.2 to 31.1 ns
   * - ``WINDOW`` at reset, 42 core cycles
     - 39.5 ns
     - 35.1 ns
   * - verdict always dropped, ``WINDOW`` core cycles plus 6 mem_clk cycles
       after the second beat
     - 47.0 ns
     - 41.8 ns
   * - tag reuse distance, ``WINDOW`` core cycles plus 4 mem_clk cycles
       after the second beat
     - 44.5 ns
     - 39.6 ns
   * - host acknowledgment, within 256 flits at the link rate
       (Acknowledgments and replay)
     - 512 ns
     - 455 ns

Flits
-----

A flit is 512 bits and crosses the PHY port as two beats: bits 255:0 with
``phy_last`` low, then bits 511:256 with ``phy_last`` high. The two beats of a
flit may be separated by cycles with ``phy_valid`` low only when the PHY holds
``phy_ready`` low; the block itself never idles inside a flit.

A *data flit* is the 64 bytes of one read: ``rd_data`` of the first beat in
bits 255:0 and of the second beat in bits 511:256, exactly as received.

A *control flit* carries sixteen 28-bit slots in bits 447:0 (slot *i* in bits
28i+27:28i) and a 64-bit link field in bits 511:448.

.. list-table:: Link field (bit numbers within bits 511:448)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``run``
     - number of data flits that follow this control flit (0 to 8)
   * - 11:4
     - ``bad``
     - bit *i* set: data flit *i*\ +1 of the frame that this flit closes is
       bad; zero when ``close`` is 0
   * - 15:12
     - ``headers``
     - number of response headers carried (0 to 8)
   * - 16
     - ``template``
     - 0: up to eight headers; 1: up to seven headers and the credit slot
   * - 17
     - ``replay``
     - 1 in a replay start flit
   * - 18
     - ``close``
     - 1: this flit closes the frame named by ``seq``
   * - 26:19
     - ``seq``
     - with ``close`` = 1, the sequence number of the control flit that opened
       the frame closed; in a replay start flit, that of the first flit
       resent; otherwise zero
   * - 27
     -
     - zero
   * - 63:28
     - ``crc``
     - frame CRC (36 bits)

Header *k* (0 to 7) occupies slots 2k (bits 27:0 of the header) and 2k+1 (bits
55:28). Headers fill from header 0 in the order in which they were accepted.
In template 1, slot 14 carries the credit return in its bits 11:0 and slot 15
is zero. Unused slots are zero.

The block never sends ``run`` or ``headers`` above 8, and ``bad`` bits above
the closed frame's run length are zero. A replay start flit has template 0
and no headers.

Sequence numbers
~~~~~~~~~~~~~~~~

Every control and data flit sent for the first time takes the next 8-bit
sequence number, which is also its slot in the replay buffer. Numbering starts
at 0 after a core reset and wraps from 255 to 0. Replay start flits take no
number and are not stored. A control flit does not carry its own number, so
the receiver counts flits from the last replay start flit or core reset.

Frames
~~~~~~

A frame is a control flit with ``run`` greater than zero and the data flits
of that run, which follow it directly. The control flit opens the frame as
soon as the data is visible on the core side, so read data leaves ahead of
its error verdict. A later control flit closes the frame: it has ``close`` =
1, names the frame by the sequence number of its opening control flit in
``seq``, and carries the frame's ``bad`` bits. A control flit with ``run`` = 0
opens no frame.

Frames close in the order in which they were opened. The oldest frame not yet
closed is closed by the first new control flit that is issued once every data
flit of that frame is past its error window (see `Late errors`_), and a
control flit closes at most one frame. Replay start flits and resent flits
close nothing. New frames may open while earlier ones wait for their windows.
At most eight frames are open at once. A frame counts as open until its
closing flit has passed the transmit stage, so a control flit that closes one
of eight open frames still opens no run.

A closing flit leaves the port no earlier than ``WINDOW`` core cycles after
the last data flit of its frame became visible, and therefore at least
``WINDOW`` core cycles after that read's second beat was accepted. There is
no latest time, since closes wait for the port and for earlier frames. While
the port is not held, fewer than 100 flits are sent between a data flit and
the flit that closes its frame (eight open frames of at most nine flits, and
the flits sent during one window), well below the 256 that the replay buffer
keeps.

A control flit can therefore open one frame and close an older one. When
nothing else is due and the oldest frame may be closed, the block sends a
control flit with no headers, ``run`` = 0 and ``close`` = 1.

The ``crc`` of a control flit with sequence number *s* covers, in order, the
flits numbered from the previous control flit's number plus one up to *s*
(data flits, each whole, then the control flit itself with its ``crc`` field
taken as zero). The first control flit after a core reset starts from number
0. A replay start flit carries a CRC over itself alone and does not end a
span. A receiver that takes a replay from inside a span must keep the flits
of that span received before ``ack_seq`` to check the next control flit.
Because register bit 0 is sent first, the receiver checks the CRC by
recomputing it with the field taken as zero, not by a residue.

The CRC uses the generator polynomial G(x) = (x + 1)(x\ :sup:`35` + x\ :sup:`33`
+ 1) = x\ :sup:`36` + x\ :sup:`35` + x\ :sup:`34` + x\ :sup:`33` + x + 1
(0x1E00000003 with the x\ :sup:`36` term). The factor x\ :sup:`35` + x\
:sup:`33` + 1 is the primitive feedback polynomial listed for 35 stages in
Xilinx application note XAPP052, *Efficient Shift Registers, LFSR Counters,
and Long Pseudo-Random Sequence Generators*, table 3; the reference model's
tests check that it is primitive. With the factor x + 1 every error of odd
weight is detected, so in a CRC span (at most nine flits, 4608 bits) all
errors of up to three bits and all bursts of up to 36 bits are detected.

The CRC is computed serially as follows, and the parallel logic must give the
same result. The 36-bit register starts at all ones at the first bit after a
control flit (or after a core reset). The flits are fed in order, each from
bit 0 to bit 511. For each bit *b*, with *f* = *b* XOR register bit 35, the
register shifts left by one and, when *f* is 1, is XORed with 0xE00000003.
The register after the last bit of the control flit is sent without
inversion: register bit *i* goes to link bit 28 + *i*.

Sending order
~~~~~~~~~~~~~

The block sends a flit whenever one is due and the PHY is ready. At each flit
boundary it decides as follows.

1. A data run announced by the last control flit is sent first, flit by
   flit, in the order the reads were accepted.
2. Otherwise a control flit is sent when any of these holds: headers are
   queued, credits are owed, read flits are visible and not yet sent while
   fewer than eight frames are open, or the oldest open frame may be closed. It carries as many queued headers as its
   template holds and all owed credits (template 1 whenever credits are
   owed). It opens a run of the oldest unsent visible flits, as many as are
   visible up to the run limit (default 8), unless eight frames are open. It
   closes the oldest open frame if every flit of that frame is past its
   window.
3. Otherwise ``phy_valid`` stays low.

A read whose flit becomes visible while the port is free has its first beat
at the port within the bounds that the testbench's ``isolated`` run measures
(see the verification page), well inside its window. At most
256 flits may be unacknowledged. When 256 are outstanding, new flits wait,
closing control flits included.

Read data
---------

Two accepted beats form a data flit. A beat-phase bit, cleared only by
``mem_rst_n``, tells the first beat from the second: the block pairs beats by
this bit, not by ``rd_last``. ``rd_tag`` is taken from the first beat.
``rd_last`` must be high on the second beat and low on the first; a mismatch
is counted in ``FRAMING_ERRORS`` when its flit is read from the crossing
FIFO, so a beat that a reset drops before then is not counted, and the count
can lag the beat for as long as the port is held. A mismatch changes nothing
else.

``rd_ready`` is low when the crossing FIFO holds 62 or more beats counted from
acceptance, or when ``TRACKED_FLITS`` − 1 or more accepted flits are not yet
released by their closing control flit. It is a register and may be high at
the edge where the last free slot is taken, which the thresholds allow for.

Late errors
~~~~~~~~~~~

A late ECC error for a read arrives on ``err_valid``/``err_tag`` between 2 and
28 mem_clk cycles after the read's second beat was accepted. Every data flit
has an error window that opens when the flit becomes visible on the core side
and lasts ``WINDOW`` core cycles (default 42, which covers 28 mem_clk cycles
and both synchronizer delays). An error whose tag matches a flit with an open
window marks that flit bad, a match in the window's last cycle included, and
the mark is in place before the frame's closing flit can be issued. If
several flits with open windows carry the tag, all are marked. An error that
matches no open window is counted in ``LATE_ERRORS`` and otherwise dropped.

At the ports, with the default window, an error that arrives at most 28
mem_clk cycles after the second beat is always carried, and one that arrives
``WINDOW`` core cycles plus 6 mem_clk cycles or more after it is always
dropped and counted. Either outcome is correct in between, and exactly one of
them happens. Release 1.3 reset ``WINDOW`` to 36, and its bound for an error
that is always carried was 24 mem_clk cycles. The dropped bound is unchanged.

The controller must not reuse a tag within ``WINDOW`` core cycles plus 4
mem_clk cycles of the second beat of the read that last carried it, counted to
the second beat of the new read. That is
the dropped bound less the earliest verdict (2 mem_clk cycles), so a verdict
for the new read always comes after the old read's window has closed, and the
old read's latest verdict arrives before the new read is visible. At the
default window the distance is 36 mem_clk cycles, rounded up, in both
grades. The block does not check the rule. A controller that reuses a tag
sooner can have one verdict mark both reads, so a good read may be sent
marked bad. The 24 mem_clk cycles that release 1.3 gave for this rule were
too few even for its own window of 36, for which the rule gives 32 mem_clk
cycles.

``POISONED`` counts each bad flit once, when its frame's closing flit is first
sent. The assembly region, which holds the windows, never stops its clock
while a flit is tracked, and the core side of the error FIFO runs on the
ungated clock, so clock gating neither stops a window nor delays an error.

Response headers and credits
----------------------------

Headers are sent in the order accepted. ``rsp_ready`` and ``crd_ready`` are
also low while the response logic's clock is stopped. That happens once the
response logic has been idle (nothing offered, no header queued, no credit
owed) for T to T + 8 cycles, T being ``IDLE_TIMEOUT`` bits 31:24; the
readies fall at that point and never earlier. An offered header or credit
return starts the clock again, and the ready rises within four cycles. The queue holds up to 10 headers
in flops and 64 more in SRAM; it accepts one header a cycle while the flop
part has room and the SRAM part is empty, and at least one every two cycles
once it has spilled. ``rsp_ready`` is low when the queue is full.

A header is queued from the edge at which ``rsp_`` accepts it, wherever the
queue keeps it, and a control flit can carry it as follows. Cycles count
core_clk edges from that acceptance.

.. list-table:: When a queued header can leave
   :header-rows: 1

   * - Where the header is
     - First control flit that can carry it
   * - input register, SRAM part empty and fewer than eight headers in flops
     - a flit chosen at edge 1 or later (it enters the flops at edge 1)
   * - input register otherwise
     - written to the SRAM at edge 1 or 2, then as below
   * - SRAM part
     - a flit chosen in the cycle after the header's read, or later
   * - flops
     - the next control flit chosen, if no earlier header is waiting

The SRAM part is read in order, one header a cycle, or one every two cycles
while headers are also being written. Reads go on while the flops hold
fewer than eight headers, up to nine while a control flit that takes
headers is chosen and not yet sent, and up to ten once the next such flit
is chosen behind it, so that a flit that takes all eight headers in flops
leaves the next ones already on their way. A header counts
toward a control flit from the cycle after its read, so with headers queued
and the PHY ready, ``phy_valid`` does not fall between flits for want of a
header.

Credit returns add ``crd_count`` to a 12-bit count. Credits are owed while
the count is not zero, so a return of 0 alone sends nothing. The next control flit
carries the whole count in its credit slot and the count restarts from the
returns accepted since. ``crd_ready`` is low when the count exceeds 4095 − 126,
so a return accepted at the edge where it falls still fits.

Acknowledgments and replay
--------------------------

``ack_valid`` qualifies one acknowledgment word a cycle. ``ack_count`` frees
that many of the oldest unacknowledged flits. When ``ack_replay`` is also set,
the freeing comes first, and the block then resends from ``ack_seq``.

The replay buffer holds 256 flits, and a flit's slot frees only with its
acknowledgment. The host must therefore acknowledge a flit within the link
time of 256 flits after the block sent it (Speed grades). A later
acknowledgment loses no data, but new flits wait while 256 are
unacknowledged (Sending order), and the link idles.

* An ``ack_count`` larger than the number of unacknowledged flits makes the
  whole word, its replay request included, ignored and counted once in
  ``IGNORED``.
* A replay request whose ``ack_seq`` is not among the flits sent and still
  unacknowledged is ignored and counted in ``IGNORED``.
* A replay request accepted while a replay is in progress restarts the replay
  from the new ``ack_seq``. Flits of the earlier replay already in the
  pipeline (at most four after the edge that carries the request) still leave
  whole, then nine replay start flits.
* A word that is ignored for either reason counts once. When ``ack_count``
  fits but ``ack_seq`` does not, the flits are freed and only the replay
  request is ignored.

On an accepted replay request the block stops taking new flits, sends every
flit already issued into its pipeline (at most four, counted from the edge
at which ``ack_*`` carries the request, each stored and then resent in the
replay), sends nine replay start flits, then resends every
stored flit from ``ack_seq`` up to the newest, each exactly as first sent,
and then goes on with new flits. An acknowledgment that arrives during a
replay frees slots as usual, and flits of the replay range that it frees
are still resent. A replay start flit is a control flit with no headers,
``replay`` = 1, ``seq`` = ``ack_seq``, ``run`` = the number of data flits of the announced run from ``ack_seq`` on,
``ack_seq`` included, whether or not all of them were sent before the replay
(0 if ``ack_seq`` is a control flit), ``close`` = 0, ``bad`` = 0, and a CRC over itself alone. Nine of them, one
more than the longest run, let a receiver that lost count of a run find a
control flit boundary.

The host acknowledges and names only flits that it has received. The block
counts a flit as sent once it has stored it, which can be before the PHY has
taken it.

The block resends only on request and keeps no timer of its own. A host that
sees no flit for a while after it lost one must repeat its request from its
next expected flit; otherwise a flit lost whole at the end of traffic is
never recovered. A request that names a flit not yet sent is ignored, so a
host that lost its framing after taking every flit realigns only when new
traffic comes. The running CRC holds during the replay, so the first new
control flit after it covers the new flits sent before and after the replay
since the last new control flit.

A replay does not change which frames are open. A resent control flit
carries the same ``close``, ``seq`` and ``bad`` fields as when first sent, so
the host applies the first copy of a close whose CRC checks and takes later
copies, which it finds by their sequence numbers, as repeats. When a
replay starts inside a frame that is not yet closed, the frame's data flits
from ``ack_seq`` on are resent as stored, and the frame is closed later by a
new control flit as usual.

Register ring
-------------

Ring packets pass through the block with one ring_clk cycle of delay. A
request whose address has ``ring_in_addr[15:8]`` equal to the block's base
(``RING_BASE``, default 0x30) is answered in place: the packet leaves as the
matching response. Every other packet is passed on unchanged.

.. list-table:: Packet kinds
   :header-rows: 1

   * - ``kind``
     - Packet
     - Answered as
   * - 0
     - read request
     - 2, read response, ``data`` = register value
   * - 1
     - write request
     - 3, write response, ``data`` = register value after the write
   * - 2
     - read response
     - passed on
   * - 3
     - write response
     - passed on

Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored. A
read of an unused address in the range returns 0, and unused bits of a
register read as 0; a write there, or to a read-only register, changes
nothing.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENT``
     - RO
     - 0x00554650
     - block identifier
   * - 0x04
     - ``WINDOW``
     - RW
     - 42 (0x2A)
     - 5:0 error window in core cycles (0 is taken as 1)
   * - 0x08
     - ``IDLE_TIMEOUT``
     - RW
     - 0x10101010
     - idle cycles before a region's clock stops: 7:0 ingress, 15:8
       replay, 23:16 assembly, 31:24 response (0 and 1 act as 2)
   * - 0x0C
     - ``GATE_FORCE``
     - RW
     - 0
     - 3:0 keep the region's clock running (same order)
   * - 0x10
     - ``FRAME_POLICY``
     - RW
     - 0x8
     - 3:0 run limit, the longest run that a control flit opens (1 to 8; 0
       and values above 8 act as 8)
   * - 0x20
     - ``REPLAYS``
     - RO
     - 0
     - 15:0 accepted replay requests
   * - 0x24
     - ``IGNORED``
     - RO
     - 0
     - 15:0 ignored acknowledgments and replay requests
   * - 0x28
     - ``LATE_ERRORS``
     - RO
     - 0
     - 15:0 late errors that matched no open window
   * - 0x2C
     - ``POISONED``
     - RO
     - 0
     - 15:0 data flits sent marked bad
   * - 0x30
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - 15:0 read beats whose ``rd_last`` disagreed with the beat phase

Counters saturate at 0xFFFF and clear on a core reset. Configuration reaches
the core logic within 50 ns after the write response leaves; the order
between a write and traffic in flight is free, and every flit sent after the
new value arrives uses it. After a core reset the core works with the reset
values until the ring node has sent its registers again, within 100 ns. A changed ``WINDOW`` applies to flits that become
visible afterwards. Counter values are copied to the ring side continuously
and may be up to about 20 ring cycles old, except during a core reset (see
Resets). The ring side takes the five counters as one set, all from the same
core cycle, and a read returns a register of the last set taken.

Resets
------

Each domain can be reset alone. Every reset input is asserted asynchronously
and released through a synchronizer, so a domain leaves reset two of its own
clock edges after the pin rises. No ready output is high at an edge where the
logic behind it is in reset.

``mem_rst_n`` alone
   ``rd_ready`` falls at once. The crossing FIFO's beats and flits that have
   not been read are dropped, and their tracker entries freed. A run already
   announced is completed with filler data flits (all zeros) marked bad. A
   flit of that run whose first beat was read from the FIFO before the reset
   and whose second was not is also sent marked bad, with its data free.
   Every tracked flit whose window is still open is marked bad, because its
   verdict can no longer arrive, and from then on counts as past its window,
   as do the fillers. ``rd_ready`` rises again once the tracker holds no flit,
   that is once the closing flits of the frames still open have left; with
   the port free, within 112 core cycles plus 5 mem_clk cycles after the
   release, and while the PHY holds ``phy_ready`` low or 256 flits are
   unacknowledged it waits for them. Until two mem_clk cycles before it
   rises, ``err_valid`` is ignored and not counted, since every verdict still
   due belongs to a flit already marked bad or dropped; a verdict in those two
   cycles is counted in ``LATE_ERRORS``.

``core_rst_n`` alone
   ``rsp_ready``, ``crd_ready`` and ``phy_valid`` fall at once, ``phy_data``
   and ``phy_last`` show zeros, and the queue, tracker, assembler, replay buffer pointers, counters and
   configuration copies clear (the link must retrain). On the memory side
   ``rd_ready`` falls at the next mem_clk edge that sees the reset through its
   synchronizer, and the crossing FIFO empties. If the reset split a read, so
   that its first beat was accepted, the next beat offered is accepted and
   dropped; otherwise the first read offered after the reset is kept. The
   ring node sends the current configuration to the core again, and until it
   arrives (within about 100 ns) the core uses the reset values. No counter
   set is sent after the first core_clk edge that follows the fall of the
   pin, until the reset ends. The ring side keeps the last set sent before the reset (a set
   sent just before it may be taken during it) until the
   first set sent after the reset ends, which holds the cleared counts and any
   events since and arrives within about 10 ring cycles. A status read across
   a core reset therefore returns a register of either the whole old set or
   the whole cleared set, never a mix of the two (release 1.0 could mix them
   when the reset landed in the ring_clk cycle that took a set). Frames open
   at the reset are never closed, and a flit may be cut after its first beat,
   so the host must retrain the link and treat data of unclosed frames as
   unverified.

``ring_rst_n`` alone
   The ring node's registers return to their reset values. The packet already
   on the ring outputs when the pin falls leaves unchanged, packets taken at
   ring_clk edges in reset are lost, and the one taken at the edge where the
   reset arrives either leaves whole or is lost. Traffic and the core's configuration copies are left as
   they were; the core keeps its copies until the next write to any
   configuration register, which sends the whole set, reset values included.
   Software must therefore rewrite every configuration register after a ring
   reset. A ring reset during a transfer can make the core take the last set
   sent again, never a mix of sets. The counters in the core keep counting.
   The ring side's copies read 0 until the first set after the reset
   arrives, a few ring cycles after the ring node leaves reset.

An access in the first cycle after a reset ends is taken normally, except
``err_valid`` after a memory reset, as above.
