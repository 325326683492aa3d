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
