ECO 1: finding the changed cones
================================

The edit stage needs the register inputs whose fan-in the patch changed, and
their new cones. Four ways of finding them were tried on the patched RTL,
each against the released netlists of build ``ufp``.

By structure
------------

The first script hashed each cone by its cells' functions, pins and leaves,
so that drive strength, threshold flavour and net names did not count.
Against the released synthesized netlist it flagged 5,998 of the 8,027
register, macro and clock gate inputs (5,976 registers), most of them far
from the change, in the transmit stage, the assembler and the tracker.
Synthesis restructures logic across the whole block after a small change,
so a structural comparison is no guide to what changed. It was dropped.

By value, whole cones
---------------------

Every leaf (register output, macro output, input port, constant) gets the
same random word in both netlists and each cone is evaluated with the cells'
Liberty functions. With the first version of the patch (held copy without
reset, request toggle on the ring's reset) 81 inputs changed: the 80 held
copy bits and ``status_request``. With the second version, which gives the
whole unit a registered reset, 221 inputs changed, every register of
``ufp_config_sync``, and three registers were new.

Copying each changed cone whole, back to its leaves, gave 697 cells. The
edit stage on build ``ufp``'s ``8_final.odb`` added 707 cells and removed
562, and the flow read -31.4 ps of setup slack at SS on four counter bits:
the copied 16-bit saturating increment of ``IGNORED`` ran through fourteen
cells that synthesis had mapped for area, where the released layout had
repaired them. The eco stage resized ten cells and reached +4.0 ps. The
increment itself had not changed; only the reset term at its end had.

By value, with released nets reused
-----------------------------------

A changed cone is now copied only back to nets whose word some net of the
released netlist has, and takes that net. Taken from the released
synthesized netlist, the first reused net (``_08745_``) no longer existed
in the layout, which repair had renamed. The released layout's own netlist
(``8_final.v``) is the reference since then, so every reused net is one
that the database holds: 367 new cells, 318 released nets reused, 376 cells
added and 340 removed, setup +46.8 ps in the flow with nothing to repair.

Uniform words were not enough. Sign-off's equivalence check then failed 42
counter bits (``u_config_sync.framing_errors[0]`` and others): a reused net
computed the increment without its saturation at 0xFFFF, which a uniform
random word sets in one pattern of 65,536. The words are now cut into five
parts in which a leaf is 1 with chances of about 1/2, 1/4, 3/4, 1/32 and
31/32. Run against the failed layout's netlist, the biased words found
exactly those 42 inputs, which the uniform ones had passed.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Inputs changed
     - New cells
     - Added / removed in the layout
     - Flow setup (SS)
     - Outcome
   * - structure, synthesized netlists
     - 5,998
     -
     -
     -
     - dropped
   * - value, whole cones
     - 221
     - 697
     - 707 / 562
     - -31.4, then +4.0 ps after repair
     - replaced
   * - value, reuse from the synthesized netlist
     - 221
     - 366
     -
     -
     - a reused net missing from the layout
   * - value, reuse from ``8_final.v``, uniform words
     - 221
     - 382
     - 376 / 340
     - +46.8 ps
     - 42 registers not equivalent at sign-off
   * - value, reuse from ``8_final.v``, biased words
     - 221
     - 367
     - 377 / 352
     - +46.6 ps
     - kept (``eco1-signoff.rst``)

Equal words remain no proof. Sign-off's equivalence and RTL checks are the
proof, and the last netlist passes both.
