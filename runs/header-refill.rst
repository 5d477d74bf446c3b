Header prefetch refill
======================

The phase sweep of release 1.5 (``make phase-sweep``, every testbench run at
both grades with mem_clk's first edge moved from 0 to 1.2 ns) failed four
``headers`` runs with ``port idle while headers wait``: at 0.95 and 1.0 ns at
DDR5-6400 and at 0.6 and 0.65 ns at DDR5-7200. A header is queued from the
edge at which ``rsp_`` accepts it, wherever the response queue keeps it, so
the RTL was at fault and the testbench stays as it is.

Cause
-----

In those runs the PHY holds the port while ``rsp_`` fills the whole queue
(eight headers in flops, 64 in SRAM and one in the input register). When
the port restarts, the first flit is the closing control flit of the one
read's frame, and it takes all eight headers in flops. The SRAM part was
read only while the flops had room, and until the pop the eight entries all
drive ``hdr_head``, so no read could start before the pop. The trace below
is the base grade at 0.95 ns with the RTL of release 1.5, one line per
core_clk edge (values in the cycle that ends at the edge).

.. list-table:: Release 1.5, ``headers`` at ``+mem_phase_ns=0.95``, DDR5-6400
   :header-rows: 1

   * - Edge (ns)
     - Assembler
     - ``hdr_count``
     - ``hdr_pop``
     - SRAM access
     - ``asm_valid``
   * - 212.837
     - control flit chosen, eight headers
     - 8
     - 0
     - none (flops full)
     - 1
   * - 213.778
     - its second beat
     - 8
     - 0
     - none
     - 1
   * - 214.719
     - nothing to send (eight reserved)
     - 8
     - 0
     - none
     - 1
   * - 215.660
     - nothing to send
     - 8
     - 8
     - none
     - 1
   * - 216.601
     - nothing to send
     - 0
     - 0
     - read
     - 1
   * - 217.543
     - nothing to send
     - 0
     - 0
     - write
     - 0
   * - 218.484
     - control flit chosen, one header
     - 1
     - 0
     - read
     - 0

The read could start only after the pop had made room, and its header
counted only once it was in the flops. The assembler found nothing to send
for four cycles, and the port idled four cycles with 64 headers in the SRAM
(first failure at 219.425 ns).

Fix
---

The prefetch part now has two refill entries behind its eight head entries.
They never drive ``hdr_head``, and the pop's shift carries them into the
head. A read may land in them only while ``hdr_promised`` is high, which
the assembler gives from its registers alone: a control flit that takes
headers is issued and not yet popped (its flit register holds it, or its
headers are reserved). The read's slot is the registered count, and a
header that an SRAM read returns counts in ``hdr_count`` in the cycle it
returns, since it is in the flops at the next edge, two cycles before any
flit that counts it builds its body. No decision reads ``hdr_pop``.
``rsp_ready`` now takes a refill read as possible in the next cycle, which
the interface page's rate (at least one header every two cycles once the
queue has spilled) allows. The same run with the new RTL:

.. list-table:: Present RTL, ``headers`` at ``+mem_phase_ns=0.95``, DDR5-6400
   :header-rows: 1

   * - Edge (ns)
     - Assembler
     - ``hdr_count``
     - ``hdr_pop``
     - SRAM access
     - ``asm_valid``
   * - 212.837
     - control flit chosen, eight headers
     - 8
     - 0
     - none (flops full)
     - 1
   * - 213.778
     - its second beat (``hdr_promised`` high)
     - 8
     - 0
     - read into a refill entry
     - 1
   * - 214.719
     - control flit chosen, one header
     - 9
     - 0
     - write
     - 1
   * - 215.660
     - its second beat
     - 9
     - 8
     - read into a refill entry
     - 1
   * - 216.601
     - control flit chosen, one header
     - 2
     - 0
     - write
     - 1
   * - 217.543
     - its second beat
     - 2
     - 1
     - read
     - 1

From then on the SRAM is read on every cycle that no header is written,
and every flit boundary has at least one header to send. The traces come
from a monitor bound to the response queue and the assembler in a
Verilator build of the testbench, outside the project.

Results
-------

.. list-table:: Runs, RTL of release 1.5 and present RTL
   :header-rows: 1

   * - Check
     - Release 1.5
     - Present
   * - phase sweep, 600 runs at both grades
     - 596 pass (``build/rq/phase_old``)
     - 600 pass (``build/rq/phase``)
   * - sign-off's bench, coverage and mutants
     - 17 of 17 runs, 100% lines and branches, 28 of 30 and 19 of 20
     - the same (``build/rq/so_ci``)
   * - synthesized cells, registers (DDR5-6400)
     - 28,641, 6,461
     - 29,561, 6,573
   * - synthesized cells (DDR5-7200)
     - 28,938
     - 29,802

Both sweeps are ``python3 scripts/phase_sweep.py --jobs 6 --build
build/rq/phase`` (1 min 46 s), the older on a checkout of release 1.5. The
sign-off run is ``signoff run signoff/ufp.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/rq/so_ci``, with the
testbench held in the lock. The survivors are those of release 1.5
(``hold_new`` stuck at 1 and ``u_ring_reset_core_sync.stages[0]`` stuck at
0). The refill entries add 112 registers and about 800 cells, 1.1% of the
synthesized area.
