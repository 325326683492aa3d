Release 1.2.1
=============

Release 1.2.1 replaces release 1.2 (the plan, Release 1.2.1). It keeps release 1.1.1's function (the frozen RTL
with eco/predictions.patch), outline, ports, pins, memories, bumps and grid, the configuration chp-r12 and the build
folder build/r12, and has a synthesis of its own with register clock gating below the engine gates, spare cells,
straps from measured power and a mended threshold stage. Release 1.2's record (release_1_2.rst) stays as it was.

Enable groups
-------------

The gain of register clock gating was measured before the netlist changed. A trial synthesis of the patched copy
with clock gating (ICGx1 only, four to 32 bits a gate, the solver's registers excepted) was run with the locked
bench in the simulator, with a clock-gate model that counts the rising edges of CLK and GCLK of each gate
(``make gate-activity``, tools/gate_activity.sh, scripts/gate_gain.py). The virus run (``+test=virus +seed=9``) was
counted in the window of the sign-off's virus power run (209,351.4 to 212,679.1 ns), and one ordinary run
(``+test=traffic +seed=1``) from 20 ns to its end. The gated netlist has release 1.2's function, so its enables take
release 1.2's values cycle by cycle. A gate whose registers come from two groups counts in both rows. As a check, for each of the 2,803 gated registers the toggles of its output in
release 1.2's virus activity (chp-r12-e99) were compared with its gate's open edges in the window: none toggles more
often than its gate opens, and 329 toggle at every open edge.

Each bit saves 1.66 fJ for each closed cycle of its gate's parent clock: 1.21 fJ inside the flop (the mean of the 626
flops of release 1.2 that are clocked at full rate and hold their value), 0.32 fJ for its clock pin and wire, and
0.13 fJ of leaf buffer (all from chp-r12-e99's per-instance power). A gate costs 1.07 fJ a cycle for its clock pin
(2.19 fF), 0.34 fJ closed or 1.08 fJ open inside it, and a BUFx2 or BUFx4 behind it while open. The figures rest on
the per-instance power at TT of release 1.2 and are estimates.

.. list-table:: Gain per enable group (uW), release 1.2.1's netlist (build/r12/gate_activity/groups.rst)
   :header-rows: 1

   * - enable group
     - parent clock
     - gates
     - bits
     - closed, virus
     - gain, virus
     - closed, ordinary
     - gain, ordinary
   * - u_egress.entry_data
     - free
     - 12
     - 384
     - 0.958
     - 727.8
     - 0.997
     - 759.2
   * - u_predictor.tap_hold
     - predict
     - 9
     - 288
     - 0.969
     - 552.4
     - 0.995
     - 279.0
   * - u_corr_engine.u_update.result
     - absorb
     - 15
     - 450
     - 0.442
     - 350.0
     - 0.466
     - 32.3
   * - u_corr_engine.u_update.stored
     - absorb
     - 14
     - 432
     - 0.410
     - 308.2
     - 0.436
     - 28.8
   * - u_predictor lane weights
     - predict
     - 7
     - 180
     - 0.750
     - 258.6
     - 0.750
     - 126.9
   * - u_corr_engine.u_update.weight
     - absorb
     - 6
     - 162
     - 0.720
     - 221.5
     - 0.726
     - 19.4
   * - u_control.u_status_xfer.word
     - free
     - 4
     - 100
     - 0.946
     - 185.1
     - 0.946
     - 185.1
   * - correlation lane sums (sum_i, sum_q)
     - absorb
     - 8
     - 200
     - 0.938
     - 368.8
     - 0.941
     - 32.0
   * - sequencer contexts (absorb, solve, predict)
     - free
     - 6
     - 129
     - 1.000
     - 252.6
     - 1.000
     - 252.6
   * - u_control.u_config_xfer.cfg
     - free
     - 2
     - 46
     - 1.000
     - 90.3
     - 1.000
     - 90.3
   * - lane selects (correlation, predictor)
     - absorb, predict
     - 4
     - 90
     - 0.937, 0.750
     - 146.7
     - 0.941, 0.750
     - 38.8
   * - u_egress.out_data
     - free
     - 4
     - 128
     - 0.000
     - -21.0
     - 0.420
     - 94.5
   * - 35 smaller groups (1 to 17 bits)
     - 
     - 36
     - 214
     - 
     - 381.0
     - 
     - 164.1
   * - all
     - 
     - 108
     - 2,803
     - 
     - 3,822.4
     - 
     - 2,103.0

The gates gain 3.82 mW at the virus load against the 0.70 mW that the power goal needs, and 2.10 mW on the ordinary
run. Without the leaf share the figures are 3.51 and 1.93 mW. No gate lies behind the solver's gate, which is shut
for the whole virus window. The egress output words load in every cycle of the virus window and lose 21 uW there,
but gain 95 uW on the ordinary run.

The gating rule was set from the table: register enables of four or more bits get an ICGx1 for up to 32 bits, the
solver's registers are excepted (G3), and no other group is excepted. The egress output words stay gated, since
leaving them out would tune the netlist on the load that it is signed off at. With at most five bits a gate (577
gates, trial run of the same bench) the gain fell to 2.93 mW, as each gate's own clock pin is paid 5 times as
often, so larger groups with a leaf buffer behind the gate were taken.

Threshold stage
---------------

In release 1.2's development, downsizing in the threshold stage left -5.5 ps of setup that the stage's own check
had not seen. The check extracts the wires again and sends back any swapped cell with a pin under the 20 ps floor.
Downsizing was re-created on release 1.2's routed block (7,269 swaps on 5,382 cells, 4 threads) and timed both by
the stage and by a fresh session on the saved database. The two agree (-4.5 ps at func SS), and the loss has two
causes, neither of which the check read.

- A smaller cell can have more input capacitance than the one it replaces (XOR2x1 and XNOR2x1 take 1.41 fF against
  0.90 fF for the x2 cells, BUFx4f 1.61 times BUFx5's input). That slows the driver of the input net and every
  other load on it. The worst path (lambda[3] to lambda_high_part[25]) fell from +20.0 to -4.5 ps without passing
  through a downsized cell: its full-adder driver took 3.76 fF for 3.13 and 8.5 ps more delay. Of the 396 path ends
  that fell under the floor, 388 run through a net that also feeds a downsized cell, and none through a downsized
  cell itself. The lowest pin of a swapped cell read 20.07 ps, so the check passed.
- A smaller cell has another width and other pin shapes, so the routed wires no longer meet its pins (72,385
  wiring faults on 6,690 nets). The extraction for timing only warns about this, and reads such a net with its
  capacitance but no resistance, so its wire delay reads zero. The history write-data paths read +40.6 ps in the
  stage and -17.5 ps once routed again.

The mended check stops the stage on any wiring fault before timing is read, and sends back the swapped cells on, or
beside, the worst path of any path end that falls under the floor and was above it when the stage began. On the
downsizing run with the wiring rule set aside it sent back 858 cells in its first pass, the six cells behind the
worst losses among them, and after four passes no path end was newly under the floor. With the planted downsizing
the stage stops on the wiring faults. On release 1.2's routed block with threshold moves alone, the mended stage
wrote release 1.2's database byte for byte.

Downsizing was judged again under the mended check. In place, 1,018 cells kept a smaller master (mostly INVx2 to
INVx1 and BUFx5 to BUFx4f) and the estimate fell by 0.036 mW; 2,292 swaps were refused because the smaller cell is
wider, and 6,311 went back for broken wiring. With the changed nets routed again, path ends fell under the floor with
no swapped cell near, up to 61 by the eighth pass, and nothing settled. Downsizing is left out: it gives about 5% of
the 0.70 mW that the power goal needed, and its rerouted form does not converge.

Clock gates in the layout
-------------------------

The scan stage moved the test enable of all 108 gates of synthesis to scan_en. The floorplan check passed with all
112 engine and inferred gates (and, later, the 58 spare gates) on scan_en, and failed on a copy of the placed
database with the test enable of clockgate$_5 moved to rst_n ("scan_en reaches the test enable of all 112 clock
gates (1 without clockgate$_5)").

Placement left a gate of synthesis a median 12 um and up to 92 um from the middle of its registers. The tree stage
moves each gate to that middle before the tree is built, and puts a BUFx4 behind each gate that the tree builder
left with more than five register clock pins on its own net (3 gates). After routing, at most four register clock
pins hang on a gate's own net (``make check-routed-r12``, seen to fail with the bound set to three). The register
clock slew at SS, which release 1.2 left at 59.0 ps, stayed under 54 ps in every routed run of release 1.2.1 but
one, in which four spare gates hung on one leaf (89.4 ps, below).

Spare cells
-----------

The spare stage placed 58 groups, 46 on a 32 um lattice over the standard-cell area and 12 added where the lattice
left cells more than 30 um from a group: 870 gates and flops (1.01% of the 86,069 standard cells) and 232 tie cells.
No cell of the design moved, and every standard cell lies within 29.99 um of a group's centre. ``make
check-spares-r12`` passed on the routed block and failed on a copy with one spare input moved to a signal net. The
hand-off lists every spare cell with its place (chp_spare_cells.tsv).

Three points of the first layouts were changed.

- A tree built to the spare gates gave them branches of their own, about 0.4 mW by the power estimate. The gates now
  stand out of the tree while it is built and hang on the nearest free leaf after. Hung on the nearest leaf alone,
  four spare gates shared one leaf and its register clock slew reached 89.4 ps at SS, so a gate whose nearest
  register on a leaf is more than 20 um away takes a BUFx2 beside that register (15 gates). The far BUFx2 and their
  wires drew 0.092 mW in the sign-off's power run.
- With their enable tied low, the spare gates passed no clock in the functional mode, and the sign-off found the 46
  scan inputs that follow a spare flop unconstrained in both modes. The gates now open with the core reset (an
  inverter from the core reset register, whose output holds the reset inverted), so the spare flops load their
  tied-low data while the reset is held and take no edge once it is released.
- The sign-off's equivalence left the 46 spare flops whose output reached a design flop's scan input undecided.
  Placing the spare flops after the last design flop of each chain was tried and taken back: their clocks, a spare
  gate's delay after a leaf, put the scan port registers 125.8 ps from the clock's mean (the sign-off's clocks
  check failed) and the register clock slew at 59.8 ps, and the equivalence job found a difference at
  s_axis_tready whose cause was not found. With the gates opened by the core reset, the sign-off's equivalence
  decides the spare flops where the tree walk puts them (equiv 6 of 6 on the layout without local straps), and the
  equivalence job passes.

Development runs
----------------

The runs below were made in the development build at eight threads. Power is the sign-off's power run at the
virus load (estimates, resting on the memories' specified power).

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
     - decided
   * - x1
     - the gated netlist through release 1.2's stages (no gate moves, leaves behind gates or spares, release 1.0's
       strap rule)
     - setup +20.0 ps and hold +4.0 ps after the hold stage, 0 router violations; 158.92 mW (``--only power``);
       register clock slew at SS at most 50.2 ps, 45.5 ps behind gates
     - gating closes the power goal, so the layout work went on from it
   * - r12-bare-ir (first)
     - gates moved to their registers, leaves behind gates over five registers, spares with their gates hung on the
       nearest leaf, no local straps
     - 158.30 mW; routed with the straps from its table, register clock slew 89.4 ps at SS (four spare gates on
       one leaf)
     - a BUFx2 before any spare gate further than 20 um from its leaf's nearest register
   * - chp-r12 (dev 1)
     - the whole sign-off of the layout with the mended threshold stage not yet in
     - SIGNOFF FAIL: 158.39 mW (goal met); setup +13.9 ps at func SS at the gate of the ingress slot and user
       registers (s_axis_tvalid to clockgate$_30's ENA); 46 scan inputs after spare flops unconstrained; 46 spare
       flops undecided in equivalence
     - the ingress slot and user registers excepted in synthesis, spare gates opened by the core reset, spare flops
       at the chain ends
   * - chp-r12 (dev 2)
     - the above, with the spare flops after the last design flop of each chain; layout without straps 159.81 mW
     - stopped after 23 checks: equivalence 6 of 6 (the spare flops decided), clocks 13 of 16 (scan port registers
       125.8 ps from the mean); register clock slew 59.8 ps at SS; the equivalence job found a difference at
       s_axis_tready
     - the spare flops back where the tree walk puts them
   * - r12-bare-ir (final)
     - the final flow without local straps
     - BARE_FINAL
     - the strap table (flow/r12/strap_tiles.tsv)

The synthesis with the ingress exception differs from the first gated netlist beyond those seven registers: 79,608
cells against 79,768, and synthesis's own estimate misses the clock by 28 ps against 15. After layout its repairs
left 2,015 registers upsized (x2 to x4) against 817 and 31,477 SLVT cells before the threshold stage against
12,458, which cost 0.67 mW in registers and 0.66 mW in other logic against dev 1. No setting of the layout was
changed to win that back.
