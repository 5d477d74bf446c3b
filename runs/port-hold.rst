Hold at the scan inputs
=======================

Sign-off on the frozen outline failed hold on one endpoint in both modes,
from ``scan_in[1]`` to the first flop of its chain. Build ``d2`` repeated
it on commit ``48e7c64`` with the layout scripts of that commit:

::

   fail hold/func/SS: -0.006855 ns (at least 0), scan_in[1] to u_transmit.skid_data[23]$_DFFE_PP_/SI
   fail hold/func/FF: -0.008073 ns (at least 0), scan_in[1] to u_transmit.skid_data[23]$_DFFE_PP_/SI

Cause
-----

The scan ports stand on the east edge, and the chains are cut from their
clock domain by x, so the first flop of chain 1 lies 140 um from its pin.
The path is the port, its input buffer and one wire to ``SI``, with no
other cell. Hold repair at global route saw 22.4 ps of slack at the fast
corner, over its margin of 18 ps, and added nothing. The router then laid
the 92 um wire from the buffer to the flop on M6, where global route had
put 61 um of it on M4, and the extracted wire held 11.6 fF against the
19.6 fF of the estimate:

.. list-table:: The path at the fast corner, build ``d2`` on ``48e7c64``
   :header-rows: 1

   * - Part
     - Global route
     - Routed, own extraction
   * - buffer delay
     - 34.0 ps
     - 22.4 ps
   * - wire to ``SI``
     - 15.9 ps
     - 6.5 ps
   * - slew at ``SI``, hold time
     - 63.9 ps, 0.3 ps
     - 32.4 ps, 4.8 ps
   * - launch and capture latency
     - 170.5, 193.6 ps
     - 160.2, 184.9 ps
   * - hold slack
     - 22.4 ps
     - -5.2 ps (sign-off -8.1 ps)

The estimate is right on average: over all signal nets of a routed build
on commit ``4cb6544`` with the same scripts, the median ratio of extracted
to estimated wire capacitance was 0.94 to 0.99 in every length class from
0 to 160 um, with a tenth of the nets below 0.76 to 0.84. A register path
keeps its clock-to-output and logic delay when its wire comes out lighter,
and lost about 6 ps of hold slack between global route and routing, which
the margin covers. A path from an input is almost all wire, so a net in
the light tail takes its slack with it.

Fix
---

Global route repairs hold with each input (``scan_en`` aside, which every
sign-off mode holds constant) treated as switching earlier by 40% of the
delay of its shortest path at the fast corner, and reads the constraints
again afterwards. The lead follows the path, so an input register beside its
pin gets a few ps and a cross-die scan input about 20 ps. The share is set
by the light end of the capacitance ratios above (0.57 for this net).

Results
-------

The RTL changed to commit ``4cb6544`` (frame rule) before the fix was
tried, which moved the miss to ``scan_in[1]`` to
``u_transmit.skid_data[7]``. Both builds below are on that commit. Build
``d2b`` runs the working tree's layout scripts, with the clock changes of
the clock-margin record and the power grid as it stood in the working
tree at the time, which differs from the committed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Scripts of ``48e7c64``
     - ``d2b``
   * - routed hold slack, fast / slow corner
     - 1.4 / 9.7 ps
     - 16.9 / 40.1 ps
   * - sign-off hold slack, FF / SS, both modes
     - not run
     - 16.0 / 38.8 ps
   * - sign-off setup slack, func SS
     - not run
     - 53.3 ps
   * - hold buffers after routing
     - 3,429
     - 3,556

An intermediate build ``d2`` (with the committed grid and a gate aim of
140 ps) passed sign-off hold at 15.4 ps (FF) and 42.9 ps (SS). Sign-off's
slack check now fails only on its pending row for hold, which no longer
has a failing endpoint.
