Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, from the flow's own reports unless
the stage says sign-off; placement rows have ideal clocks and no hold
repair. Area is the core area. Each named build lives under ``build/``.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``h7_tf24``, ``h7``, ``h7_tf48``
     - ``0f5780a``
     - placement
     - 43.8 (at 48)
     - 0
     - -6.3
     -
     -
     - 23,634
     - ``trial-synthesis.rst``
   * - bench on the joined RTL
     - ``0f5780a``
     - testbench
     -
     -
     -
     -
     -
     -
     - ``bench-integration.rst``
   * - ``full``
     - ``c712f87`` (RTL)
     - sign-off, both modes
     - 77.5 (sign-off)
     - 0
     - 14.1 (sign-off)
     - 0
     - 0
     - 23,634
     - ``first-signoff.rst``
   * - ``fp``
     - ``36393c4``
     - detailed route
     - 16.0
     - 0
     - -3.0
     - 0
     - 0 router markers
     - 20,329
     - ``outline-at-freeze.rst``
   * - ``ir``
     - ``adf67c2``
     - detailed route, power and drop
     - 3.4
     - 0
     - -5.2
     - 0
     - 0 router markers
     - 20,329
     - ``grid-small-macros.rst``
   * - ``ir`` sign-off timing
     - ``adf67c2``
     - sign-off slack and clocks
     - pass
     - 0
     - -8.1 (one endpoint)
     -
     -
     - 20,329
     - ``grid-small-macros.rst``
   * - ``ir2``
     - trial, not kept
     - detailed route, power and drop
     - 11.9
     - 0
     - -3.7
     - 0
     - 0 router markers
     - 20,329
     - ``grid-small-macros.rst``
