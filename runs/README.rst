====
Runs
====

Each row is a run that decided something. Slacks are at SS (0.63 V, 100 C) on the func mode, with ideal clocks
before the clock tree. Area is cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-l4
     - 1d7fff5 and the units of 30335b4 before integration
     - synthesis
     - 68,867
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 42,966
     - sizing.rst
   * - synth-l5
     - the same RTL with LANES = 5
     - synthesis
     - 75,661
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 43,995
     - sizing.rst
   * - place-l5
     - c142758
     - global and detailed placement
     - 78,868 synthesized, 85,204 placed
     - +4.5
     - 0.0
     - not run
     - not run
     - not run
     - 46,879
     - place_l5.rst
   * - route-l5
     - c142758
     - detailed routing, and a whole sign-off run
     - 78,868 synthesized
     - +8.2 at routing; +26.0 at sign-off (func, SS, extracted)
     - 0.0
     - +7.7 at routing; +8.2 at sign-off (FF)
     - none reported
     - 0
     - 47,838
     - route_l5.rst
   * - route-ci
     - 784755d
     - detailed routing in CI on a clean clone
     - not recorded
     - +14.2 at routing
     - not recorded
     - +6.2 at routing
     - not recorded
     - 0
     - not recorded
     - route_l5.rst (same flow; the record describes c142758)
