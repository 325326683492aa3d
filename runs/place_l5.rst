First placement at L = 5
========================

The synthesized netlist (78,868 cells, 14,640 registers) went through the floorplan, the power grid, the scan swap
and chain stitching, and timing-driven global and detailed placement with repair, on eight threads in about
25 seconds. The outline is the notched 1.6:1 rectangle at 63.0% utilization of the core without the notch (46,879
um2 of cells, taps and macros over 74,400 um2), and the early sign-off (constraints, exceptions, taps) passed on the
placed DEF.

The worst setup paths at SS are in the solver's MAC, from the operand registers through a split product into the
sum stage::

    u_solver.u_mac.sum_re_q[39]  765.57 required  761.09 arrival   4.48 (MET)
    u_solver.u_mac.b_re_q[8]     770.92 required  761.46 arrival   9.47 (MET)

A repeat from the committed scripts in a separate build folder gave the same +4.5 ps and 0 ps TNS. A placement
of the same netlist by an earlier state of the scripts had reported -4.4 ps WNS and -20 ps TNS, still within the
5% (41 ps) bound. The floorplan check passes: pins on their edges,
macros upright, 16 chains on one clock each holding all 14,640 scan flops, and every region within its budget.

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - density
     - budget (um2)
   * - middle band
     - 5,068
     - 0.48
     - 7,000
   * - predictor strip
     - 5,555
     - 0.39
     - 7,000
   * - east
     - 1,894
     - 0.35
     - 2,500

Not run yet: the clock tree, routing, hold at FF and the whole sign-off. The congestion picture is
place_congestion.png.
