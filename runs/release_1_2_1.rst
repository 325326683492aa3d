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
often, so larger groups with a leaf buffer behind the gate were taken. After the first whole sign-off (dev 1) the
ingress slot and user registers (7 bits, 12.5 uW in the table) were excepted too, since their gate's enable, fed
from s_axis_tvalid, read +13.9 ps at func SS; the netlist of release 1.2.1 has 108 gates over 2,812 bits.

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
112 engine and inferred gates (and, later, the 56 spare gates) on scan_en, and failed on a copy of the placed
database with the test enable of clockgate$_5 moved to rst_n ("scan_en reaches the test enable of all 112 clock
gates (1 without clockgate$_5)").

Placement left a gate of synthesis a median 12 um and up to 92 um from the middle of its registers. The tree stage
moves each gate to that middle before the tree is built, and puts a BUFx4 behind each gate that the tree builder
left with more than five register clock pins on its own net (3 gates). After routing, at most four register clock
pins hang on a gate's own net (``make check-routed-r12``, seen to fail with the bound set to three). The worst
register clock slew at SS, 59.0 ps in release 1.2, read 49.3 ps in dev 1, 89.4 ps in a layout where four spare gates
hung on one leaf, 59.8 ps in dev 2 and 59.5 ps in the final layout, on an egress leaf with two spare gates and three
spare clock buffers, over the 54 ps that the plan keeps.

Spare cells
-----------

On the final netlist the spare stage placed 56 groups, 46 on a 32 um lattice over the standard-cell area and 10
added where the lattice left cells more than 30 um from a group: 840 gates and flops (0.98% of the 86,105 standard
cells), 224 tie cells and one inverter for the gates' enable. No cell of the design moved, and every standard cell
lies within 29.95 um of a group's centre. ``make check-spares-r12`` passed on the routed block and failed on a copy
with one spare input moved to a signal net. ``make handoff`` writes the list of every spare cell with its place
(chp_spare_cells.tsv, written in the development build).

Three points of the first layouts were changed.

- A tree built to the spare gates gave them branches of their own, about 0.4 mW by the power estimate. The gates now
  stand out of the tree while it is built and hang on the nearest free leaf after. Hung on the nearest leaf alone,
  four spare gates shared one leaf and its register clock slew reached 89.4 ps at SS, so a gate whose nearest
  register on a leaf is more than 20 um away takes a BUFx2 beside that register (17 gates in the final layout). The
  far BUFx2 and their wires drew 0.092 mW in dev 1's power run.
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
     - 158.63 mW; drop without local straps VDD 1.509% (10.6 mV), VSS 1.545% (10.8 mV, at a spare gate's BUFx2
       under the notch floor); 18 bins above release 1.1.1's fixed thresholds where it had none
     - the strap table (flow/r12/strap_tiles.tsv)

The synthesis with the ingress exception differs from the first gated netlist beyond those seven registers: 79,608
cells against 79,768, and synthesis's own estimate misses the clock by 28 ps against 15. The layout of dev 2, on that
netlist with the spare flops at the chain ends, drew 1.42 mW more than dev 1 (registers 0.67 mW, other logic 0.66):
its repairs left 2,015 registers upsized (x2 to x4) against 817, 31,477 SLVT cells before the threshold stage against
12,458, and 2,018 hold buffers against 1,237. On the same netlist with the spare flops back in place the layout
without local straps drew 158.63 mW, 0.24 mW over dev 1, so most of the rise came with the chain-end placement. Its
cause within that placement was not isolated.

Straps, drop and hot spots
--------------------------

The strap table was made from the sign-off's power run on release 1.2.1's layout without local straps (run
r12-bare-ir, 158.63 mW), mapped by instance name onto the tree stage's placement. The hold repair after the tree
had moved 340 cells, none by more than a tile (4,228 by up to 4.6 um in dev 2); the generator refuses a run in which
more than 1% of the cells are missing or placed more than a tile away (release 1.0's placement with this run: 78,253). With release 1.0's ratio of
three times the mean tile density, the measured power picks 155 tiles in 45 columns (17,566 shapes), where the
estimate of release 1.0's rule picked 92 on release 1.2. On release 1.2's data the measured rule reached 9 of the 23
new bins without straps against 7 for the estimate, and no tile rule reached the bins along the notch floor and
beside the tap-store memories, whose tiles draw no more than the mean.

.. list-table:: Drop at the virus load against release 1.1.1's fixed thresholds (8.79 mV VDD, 8.91 mV VSS)
   :header-rows: 1

   * - layout
     - VDD worst
     - VSS worst
     - bins above (VDD, VSS)
     - new bins
   * - release 1.2 with release 1.0's strap rule (chp-r12-e99)
     - 10.72 mV (1.53%)
     - 9.88 mV (1.41%)
     - 11
     - 9
   * - release 1.2.1 without local straps (r12-bare-ir)
     - 10.6 mV (1.51%)
     - 10.8 mV (1.54%)
     - 
     - 18
   * - release 1.2.1 with straps from measured power (chp-r12-9ad)
     - 9.75 mV (1.39%)
     - 9.83 mV (1.40%)
     - 6, 4
     - 5

The straps took the worst VDD bin from 10.6 to 9.75 mV and left five new bins: two in dense logic at x 110 to
115 um between the history memories (9.38 and 9.33 mV), one at x 310 to 315 um (9.13 mV), one at a spare gate's
clock buffer under the notch floor (9.68 mV VSS at 157.6, 150.1 um) and one beside the tap-store memories (9.30 mV
VSS). At 1.25 times the virus power the drop is 1.74% on VDD and 1.75% on VSS, under the 3% limit.

Before and after
----------------

.. list-table:: Releases 1.1.1 (chp-eco1-4d8), 1.2 (chp-r12-e99) and 1.2.1 (chp-r12-9ad), sign-off figures
   :header-rows: 1

   * - figure
     - 1.1.1
     - 1.2
     - 1.2.1
   * - power at the virus load (mW)
     - 163.51
     - 160.70
     - 158.74
   * - logic power (mW)
     - 63.21
     - 60.38
     - 58.38
   * - clock, sequential, combinational groups (mW)
     - 10.83, 26.60, 25.77
     - 8.84, 26.37, 25.18
     - 9.86, 23.72, 24.81
   * - setup func SS, TT, FF (ps)
     - +15.0, +121.9, +141.8
     - +20.1, +125.9, +146.3
     - +9.5, +120.8, +140.9
   * - setup shift SS, TT, FF (ps)
     - +544.7, +629.8, +675.7
     - +506.1, +601.1, +652.7
     - +488.9, +590.8, +647.4
   * - hold SS, TT, FF (ps)
     - +18.7, +10.1, +6.4
     - +20.4, +12.8, +7.3
     - +16.8, +10.2, +5.8
   * - clock skew, port skew, clock slew at TT (sign-off, ps)
     - 30.8, 12.8, 27.7
     - 37.1, 14.6, 40.6
     - 144.0, 31.0, 40.2
   * - worst register clock slew at SS (ps)
     - 
     - 59.0
     - 59.5
   * - drop VDD, VSS at the virus load
     - 1.39%, 1.43%
     - 1.53%, 1.41%
     - 1.39%, 1.40%
   * - hold buffers (on scan hops)
     - 3,710 (984)
     - 802 (15)
     - 1,938 (29)
   * - cells at synthesis
     - 81,674
     - 81,674
     - 79,581

By class (``make power-breakdown``, build/breakdown/1.2.1/power.txt, adding up to the run's 58.385 mW of logic):
registers 23.72 mW (26.37 in release 1.2), clock buffers and leaves 9.55 (1,104 buffers against 665; the
sign-off's clock group rose from 8.84 to 9.86 mW, as the tree builder gave the gated branches leaves of their own),
the 108 gates of synthesis 0.17, their leaf buffers 0.001, the four engine gates 0.009, hold buffers 0.066, other
logic 24.74, spare cells 0.126 (of which 0.09 in the BUFx2 before far spare gates), memories' output switching and
leakage 4.36 inside the 100.36 mW that the sign-off charges them. The sign-off's clock skew of 144.0 ps runs to the
spare flops, which sit behind their gate and, for 17 groups, a BUFx2; the port registers stay within 31.0 ps of the
mean, under the 40.7 ps limit.

What failed or went unchecked
-----------------------------

- The setup goal of +15.0 ps at func SS is missed: the sign-off reads +9.5 ps from s_axis_tvalid to the ingress slot
  register whose enable kept its multiplexer, where the flow's own timing of the same block reads +18.6 ps (pending
  in signoff/pending). A repair on the sign-off's parasitics as a scripted ECO stage was not tried.
- The register clock slew at SS reaches 59.5 ps on one egress leaf that carries two spare gates and three spare
  clock buffers, over the 54 ps that the plan keeps (``make clock-report-r12`` fails). Spare gates are hung on the
  nearest leaf with a register within reach, and nothing bounds how many share one leaf. The clock reports count the
  spare flops among the clk registers, so the spread over all registers (145.3 ps at SS) is set by the spare flops
  behind their gate and buffer; the sign-off's clock checks, which judge the port registers, passed.
- ``make r12-hotspots`` fails on five new bins (nine in release 1.2), listed under Straps, drop and hot spots. Their
  tiles draw near the mean, so no tile rule reaches them; straps or spacing at the named cells were not tried.
- The clean ``make signoff`` from an empty build/ was not run for release 1.2.1, and neither was ``--release``.
  Releases 1.0 and 1.1.1 were not signed off again in this release; their DEFs (e33285fb, 303de095) rebuilt byte
  for byte in CI's clean clone of 9ad8c28, with release 1.2.1's DEF f3ee3916 the same as in the development build.
  The hand-off views of release 1.2.1 were not built: ``make handoff`` stops on the clock report's 54 ps bound at
  SS, and its drop rule, judging by file dates, started a power and drop run into chp-r12-9ad's folder, which
  emptied that folder. The run's figures survive in runs/signoff.csv, build/breakdown/1.2.1 and this record.
- Equivalence with the patched RTL takes the library clock gates as the enables they stand for, so the gating
  itself (a glitch-free gated clock) is left to the gate cell and the sign-off's clock checks. The spare cells are
  left out of the netlist copy and the pins that a spare flop reached (the next scan input, or the buffer to
  scan_out) are tied low, so the proof says nothing about the spare cells, and like every equivalence run here it
  holds scan_en at 0.
- The gain table rests on release 1.2's per-instance power at TT and counts no wire to the gates' clock pins; it is
  an estimate. The enable multiplexers that gating removed were not priced.
- The cause of the equivalence job's difference with the spare flops at the chain ends (dev 2) was not found; that
  placement was taken back.
