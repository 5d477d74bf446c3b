Trunk balance on the release 1.3 floorplan
==========================================

The first full build of the chosen floorplan (build ``r13``, commit
``18cff52``) met every clock limit of the flow's report, but only just. At
route the trunk arrived at the replay and response gates 21 to 22 ps after
the ingress and assembly gates, and core_clk's insertion delay was close to
its limit:

::

   region     gate                             trunk   gate   flops leaf lo leaf hi
   ingress    u_gate_ingress.u_icg       125.8:149.5   25.8     279   127.2   153.9
   replay     u_gate_replay.u_icg        146.0:172.0   21.6    1373   116.0   148.5
   assembly   u_gate_assembly.u_icg      124.4:147.9   20.4    2934   141.5   173.7
   response   u_gate_response.u_icg      146.6:172.8   22.4     561   122.9   150.1
   trunk arrival spread 23.5 ps
   core_clk     5512      346.6      273.2     22.8     73.5

(clock report of the route stage, slow corner). The tree step had placed
each regional gate at the point nearest its region's farthest flop. The
replay region spans both bays and the response region reaches from the west
pins to the central column, so their points lay 40 to 50 um west of the
trunk's hub in the central column: the replay gate at (46.5, 35.7) after it
was moved off RPL1, the response gate at (34.6, 88.3). Their arms arrived
at 166.6 and 167.1 ps on placement parasitics against 142.9 and 145.0 ps
for the others. The pads only delay the early arms up to the aim of 146 ps,
since a later trunk would add to the insertion delay, so the spread stayed.

The tree step now places each regional gate, on a grid of 1 um clear of
the macros and their halos, where the Manhattan length from the hub (the
core_clk pin's x, at the mean height of the regions' points) through the
gate to the region's farthest flop is shortest. A shorter arm then costs a
longer leaf tree only where the region lies beyond the gate. Build ``r13b``
ran the new tree step from ``r13``'s placement:

.. list-table:: Route stage, slow corner, times in ps
   :header-rows: 1

   * - Figure
     - ``r13``
     - ``r13b``
   * - replay gate / response gate at (um)
     - (46.5, 35.7) / (34.6, 88.3)
     - (82.2, 59.2) / (55.2, 91.2)
   * - trunk arrival, midway, at the four gates
     - 136.2 to 159.7
     - 127.5 to 135.6
   * - trunk spread
     - 23.5
     - 8.1
   * - core_clk insertion / skew
     - 346.6 / 22.8
     - 317.8 / 15.9
   * - setup at SS after the eco step
     - 62.6
     - 54.0
   * - hold at FF after the eco step
     - 15.1
     - 16.7

The leaf trees of the replay and response regions grew by less than their
arms shrank, so the insertion delay fell by 29 ps. The routed trunk then
stood 7.5 ps above its window's floor of 120 ps, because routing takes 15 to
18 ps off the placement estimate that the pads aim at, so the aim rose from
146 to 152 ps (commit ``55b6823``). ``r13b`` was not taken further than the
eco step.
