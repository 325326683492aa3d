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
   * - full2
     - 19ef3fc
     - detailed routing, GDS and a whole sign-off run
     - 80,701 synthesized
     - +29.3 at sign-off (func, SS)
     - 0.0
     - +5.8 at sign-off (FF)
     - none (global routing stops on overflow)
     - 0 router, 0 DRC beyond stock rules
     - 47,950
     - signoff_pass1.rst (failed electrical, one slew, and ir, 4.1%)
   * - ir3
     - 7c4c4ab
     - power and drop on the new grid
     - 80,701 synthesized
     - not judged
     - not judged
     - -6.1 at routing on extracted wires
     - none
     - 0 router
     - 47,912
     - signoff_pass1.rst (drop 1.83% and 1.67%)
   * - chp
     - 0ea1c2f
     - routing, ECO, GDS and the whole sign-off: SIGNOFF PASS
     - 80,701 synthesized, 92,825 placed
     - +30.4 at sign-off (func, SS); +28.4 at the ECO stage
     - 0.0
     - +5.9 at sign-off (FF); +6.1 at the ECO stage
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,919
     - signoff_pass1.rst, signoff.csv
   * - release-a8a63fb
     - a8a63fb
     - ``make signoff`` on a clean clone on a new machine: flow, GDS, own checks, views and the whole sign-off:
       SIGNOFF PASS in 33 minutes
     - 80,701 synthesized, 92,825 placed
     - +30.4 at sign-off (func, SS); the routed DEF byte for byte that of chp
     - 0.0
     - +5.9 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,919
     - signoff_pass1.rst (same figures)
   * - memclk-t1 to t5
     - the placement of a8a63fb; t5 is d7207b2
     - tree, routing and ECO stage, five memory clock choices
     - 80,701 synthesized
     - +16.2, +14.7, +14.6, +3.1, +13.5 at the ECO stage
     - not judged
     - +5.4 to +7.1 at the ECO stage
     - none
     - 0 router
     - not recorded (t5: 47,627 with macros and taps)
     - memory_clock.rst
   * - chp (second pass)
     - 2eafaa6 (flow of d7207b2)
     - routing, ECO, GDS and the whole sign-off: SIGNOFF PASS
     - 80,701 synthesized, 91,198 placed
     - +23.3 at sign-off (func, SS); +13.5 at the ECO stage
     - 0.0
     - +6.5 at sign-off (FF); +7.1 at the ECO stage
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,627
     - signoff_pass2.rst, signoff.csv
   * - release
     - 2eafaa6
     - the whole sign-off again with --release on the build of chp (second pass): SIGNOFF PASS, figures equal to
       the record
     - as chp
     - +23.3 at sign-off (func, SS)
     - 0.0
     - +6.5 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,627
     - signoff_pass2.rst
   * - handoff
     - b27a427
     - hand-off views of the routed block: derated models of both modes within 0.73 ps of the block at every port
       group, integration constraints per mode and corner, drop 1.53% (VDD) and 1.74% (VSS)
     - as chp
     - +23.53 at the ports (func, SS, sign-off constraints)
     - 0.0
     - as chp
     - none
     - as chp
     - 47,627
     - handoff_views.rst
   * - ir-base
     - rebuild of 2eafaa6 at 6dba856 (routed DEF byte for byte that of chp, second pass)
     - the sign-off's power and drop checks on the second pass's layout, before the hot-spot work
     - as chp
     - not run
     - not run
     - not run
     - none
     - as chp
     - 47,627
     - hotspots.rst
   * - ir-pd2, slack-pd2
     - clock buffers spread, local straps over hot tiles, tap store grid at half pitch (before 9ebb2bf)
     - routing, ECO, GDS; power, drop, slack, electrical and clocks checks: all passed
     - 80,701 synthesized
     - +11.7 at sign-off (func, SS)
     - 0.0
     - +7.3 at sign-off (FF)
     - none
     - 0 router
     - not recorded
     - hotspots.rst (VDD 9.81 mV, VSS 10.73 mV; the tap store's pin stayed the VSS peak)
   * - ir-pd3, slack-pd3
     - 9ebb2bf (straps also over the tap store on M7, its specified power counted in the tiles)
     - routing, ECO, GDS; power, drop, slack, electrical and clocks checks: all passed
     - 80,701 synthesized
     - +15.5 at sign-off (func, SS); +13.7 at the ECO stage
     - 0.0
     - +6.4 at sign-off (FF); +6.4 at the ECO stage
     - none
     - 0 router
     - 47,691
     - hotspots.rst
   * - chp (release 1.0)
     - 625b54f, ``make signoff`` on a clean checkout
     - GDS, own checks, the whole sign-off and the hand-off views: SIGNOFF PASS
     - 80,701 synthesized
     - +15.5 at sign-off (func, SS); +13.7 at the ECO stage
     - 0.0
     - +6.4 at sign-off (FF); +6.4 at the ECO stage
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - release_1_0.rst, signoff.csv
   * - release
     - 625b54f
     - the whole sign-off again with --release on the build of chp (release 1.0): SIGNOFF PASS, 30 passed, record 19 of 19
     - as chp
     - +15.5 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - release_1_0.rst
   * - ir-pd1, slack-pd1
     - clock buffers moved apart but not held during legalization (before 1aaa1a8)
     - routing, ECO, GDS; the power, drop and slack runs were stopped unfinished, since the legalizer had put 191
       pairs of clock buffers back within the spacing
     - 80,701 synthesized
     - +14.2 at the ECO stage
     - not judged
     - +6.9 at the ECO stage
     - none
     - 0 router (after a first try with 24 VDD-VSS shorts from straps copied twice, mended before it)
     - not recorded
     - hotspots.rst (the fix: buffers held in place while the cells are legalized)
   * - rel1
     - 3d4c96d, ``make signoff`` on a clean checkout
     - stopped during the whole sign-off: rebuilt failed, signoff/bumps.toml differed from the built one (the memory
       grid loop had overwritten the M9 pitch that the feed points read); mended in 625b54f
     - 80,701 synthesized
     - not judged
     - not judged
     - not judged
     - none
     - not judged
     - not recorded
     - release_1_0.rst
   * - chp-c13
     - c13b44b, ``make signoff`` on a clean checkout
     - whole sign-off: SIGNOFF FAIL on gatesim, power and ir (and record, which lacked the power figure): the
       routed netlist holds the clock gates as SLVT cells, which the bench did not model, so its gate check
       stopped every run on that netlist; mended in 5f0793b. Mutants 29 of 30, control 18 of 20
     - 80,701 synthesized
     - +15.5 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - mutants_pass3.rst
   * - chp-a0a
     - a0a94f1, ``make signoff`` on a clean checkout
     - whole sign-off: SIGNOFF PASS, 30 checks passed (lock compared), gate-level 20 of 20, mutants 29 of 30 and
       control 18 of 20, then the hand-off views; routed DEF byte-identical to release 1.0
     - 80,701 synthesized
     - +15.5 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - mutants_pass3.rst
   * - chp-bd0
     - bd0b2fe, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
     - whole sign-off: SIGNOFF PASS, 29 checks passed (lock compared, 17 figures written to runs/signoff.csv and
       equal to those committed), gate-level 20 of 20, mutants 30 of 30 and control 18 of 20, then the hand-off
       views; routed DEF byte-identical to release 1.0
     - 80,701 synthesized
     - +15.5 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - mutants_pass3.rst
   * - chp-806
     - 8065e3f, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
     - whole sign-off: SIGNOFF PASS, 29 checks passed (lock compared, 17 figures written to runs/signoff.csv and
       equal to those committed), gate-level 20 of 20, mutants 30 of 30 and control 18 of 20 (both survivors proved
       equivalent with the open prover), own checks, then the hand-off views; routed DEF byte-identical to
       release 1.0
     - 80,701 synthesized
     - +15.5 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - mutants_pass3.rst
   * - release-806
     - 8065e3f
     - the whole sign-off again with --release on the build of chp-806: SIGNOFF PASS, 30 passed, record 19 of 19
     - as chp-806
     - +15.5 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - mutants_pass3.rst
   * - chp-eco1 development
     - 0c43a4a with a development build of the ECO (same ECO DEF as chp-eco1-49b)
     - whole sign-off of release 1.1: every check passed but record, which had no row for chp-eco1 yet; earlier
       partial runs failed the netlist reader (a net named as a cell), port_buffers (new loads beside port
       buffers) and the clock slew at TT (99 ps on one leaf), each mended in the ECO stage
     - 81,674 synthesized
     - +15.2 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,725
     - release_1_1.rst
   * - chp-49b
     - 49b39df, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
     - whole sign-off of release 1.0 in the first half of ``make signoff``: SIGNOFF PASS, 29 checks passed (lock
       compared, 17 figures written and equal to those committed), gate-level 20 of 20, mutants 30 of 30 and
       control 18 of 20; routed DEF byte-identical to release 1.0 (md5 e33285fb); own checks and the 1.0 hand-off
       views passed
     - 80,701 synthesized
     - +15.5 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - release_1_1.rst
   * - chp-eco1-49b
     - 49b39df, the same ``make signoff``
     - the ECO of release 1.1 and its whole sign-off in the second half of the same ``make signoff``: SIGNOFF PASS,
       31 checks passed (frozen 7 of 7, goals 5 of 5, faults 5 of 5, gate-level 22 of 22, mutants 30 of 30 and
       control 18 of 20, 17 figures written); own checks, the 1.1 hand-off views and their checks passed; the view
       comparison then failed on pin capacitance and passed once it reported such changes (4e86603); ECO DEF md5
       5fec35a6
     - 81,674 synthesized, 233 added by the ECO
     - +15.2 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,725
     - release_1_1.rst
   * - release-49b
     - 4e86603 (49b39df with the recorded rows and the view comparison's change)
     - the whole sign-off of release 1.0 again with --release on the build of chp-49b: SIGNOFF PASS, 30 passed,
       record 19 of 19
     - as chp-49b
     - +15.5 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - release_1_1.rst
   * - release-eco1-49b
     - 4e86603
     - the whole sign-off of release 1.1 again with --release on the same build: SIGNOFF PASS, 32 passed (frozen 7 of
       7, faults 5 of 5), record 19 of 19
     - as chp-eco1-49b
     - +15.2 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,725
     - release_1_1.rst
   * - chp-eco1 1.1.1 development
     - 6a5e5cf's ECO stage on the development build (release DEF e33285fb, ECO DEF 303de095)
     - whole sign-off of release 1.1.1: SIGNOFF PASS, 32 checks passed, goals 20 of 20 (the release 1.0 goals
       included), frozen 7 of 7, faults 5 of 5, record 19 of 19; an earlier run on fe4d0a6's stage was stopped once
       the crossing repair changed the stage
     - 81,674 synthesized, 329 added by the ECO
     - +15.0 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,732
     - release_1_1_1.rst
   * - chp-4d8
     - 4d88725, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
     - whole sign-off of release 1.0 in the first half of ``make signoff``: SIGNOFF PASS, 29 checks passed; routed DEF
       byte-identical to release 1.0 (md5 e33285fb); own checks and the 1.0 hand-off views, with their scan chain
       description, passed; make signoff ended rc=0 after 81 minutes
     - 80,701 synthesized
     - +15.5 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - release_1_1_1.rst
   * - chp-eco1-4d8
     - 4d88725, the same ``make signoff``
     - the ECO of release 1.1.1 and its whole sign-off: SIGNOFF PASS, 31 checks passed (frozen 7 of 7, goals 20 of
       20 with those typed from release 1.0, faults 5 of 5, gate-level 22 of 22); eco-nets (144 nets, at most 1.71
       fF), eco-release-goals, equivalence and the other own checks, eco-slack, the 1.1.1 hand-off views and their
       checks passed; the view comparison passed with the groups it then excused and fails at d85062f on
       register_out and core_reset; ECO DEF md5 303de095
     - 81,674 synthesized, 329 added by the ECO
     - +15.0 at sign-off
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,732
     - release_1_1_1.rst
   * - release-4d8
     - 4d88725
     - the whole sign-off of release 1.0 again with --release on the same build: SIGNOFF PASS, 30 passed, record 19
       of 19, 32 minutes
     - as chp-4d8
     - +15.5 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - release_1_1_1.rst
   * - release-eco1-4d8
     - 4d88725
     - the whole sign-off of release 1.1.1 again with --release on the same build: SIGNOFF PASS, 32 passed (frozen 7
       of 7, goals 20 of 20, faults 5 of 5), record 19 of 19, 33 minutes
     - as chp-eco1-4d8
     - +15.0 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,732
     - release_1_1_1.rst
   * - r12a
     - 9577728 (the flow of release 1.2 as first committed, an earlier pass of the threshold stage)
     - release 1.2 routed, threshold stage and one hold repair; sign-off power run r12-dev1: 160.68 mW (clock buffers
       8.84, registers 26.34, hold buffers 0.01, other logic 25.17)
     - 81,674 at synthesis
     - +13.5 routed (both corners)
     - 0.0
     - +6.9 routed, 802 hold buffers (15 on shift paths)
     - none
     - 0 router
     - 47,390
     - release_1_2.rst
   * - r12-down
     - development build, not committed (downsizing in the threshold stage)
     - 7,566 cells downsized after the threshold rounds; setup -5.5 ps on extracted wires before the final repair;
       sign-off power run r12-dev2: 160.59 mW
     - as r12a
     - +18.4 routed after the final repair
     - 0.0
     - +4.1 routed
     - none
     - 0 router
     - not kept
     - release_1_2.rst
   * - r12-bare-ir
     - e99a999 flow on the development build (route, threshold and hold stages from the tree's database, no local
       straps)
     - the sign-off's power and drop on release 1.2 without local straps: 160.67 mW, VDD 1.568% (11.0 mV at
       clkbuf_memory_23), VSS 1.535% (10.7 mV at the tap store's last memory)
     - as release 1.2
     - +19.8 routed
     - 0.0
     - +7.1 routed
     - none
     - 0 router
     - as release 1.2
     - release_1_2.rst
   * - chp-e99
     - e99a999
     - the whole sign-off of release 1.0 in the release build of release 1.2 (``make signoff --record`` on a clean
       checkout, 147 minutes in all): SIGNOFF PASS, 28 passed, routed DEF md5 e33285fb
     - as chp-4d8
     - +15.5 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,691
     - release_1_2.rst
   * - chp-eco1-e99
     - e99a999
     - the whole sign-off of release 1.1.1 in the same build: SIGNOFF PASS, 30 passed (frozen, goals 20 of 20,
       faults 5 of 5), ECO DEF md5 303de095
     - as chp-eco1-4d8
     - +15.0 at sign-off (func, SS)
     - 0.0
     - +6.4 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,732
     - release_1_2.rst
   * - chp-r12-e99
     - e99a999
     - the whole sign-off of release 1.2 in the same build: SIGNOFF OPEN, 29 passed, the power goal open (160.70 mW
       against 160.0); routed DEF md5 b6a32fa6; drop VDD 1.53%, VSS 1.41%; 9 new hot-spot bins
     - 81,674 at synthesis
     - +20.1 at sign-off (func, SS)
     - 0.0
     - +7.3 at sign-off (FF), 802 hold buffers
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,390
     - release_1_2.rst
   * - release-r12-e99
     - e99a999
     - the whole sign-off of release 1.2 again with --release on the same build: SIGNOFF FAIL on the power goal
       alone (the release bars take no pending item), 30 passed, record 19 of 19, 37 minutes
     - as chp-r12-e99
     - +20.1 at sign-off (func, SS)
     - 0.0
     - +7.3 at sign-off (FF)
     - none
     - 0 router, 0 DRC beyond stock rules
     - 47,390
     - release_1_2.rst
   * - x1
     - development build of 07a18c7 (the gated synthesis through release 1.2's stages, no spares, release 1.0's
       strap rule)
     - release 1.2.1 trial routed; the sign-off's power run x1-power: 158.92 mW
     - 79,768 at synthesis
     - +20.0 routed
     - 0.0
     - +4.0 routed
     - none
     - 0 router
     - not kept
     - release_1_2_1.rst
   * - chp-r12 (dev 1)
     - development build of ec4b0a6 with the threshold stage of 8122dc7 not yet in
     - whole sign-off: SIGNOFF FAIL (27 passed; equiv, constrained, goals failed): 158.39 mW, setup +13.9 ps at a
       gating check fed from s_axis_tvalid, 46 scan inputs after spare flops unconstrained, 46 spare flops undecided
     - 79,768 at synthesis
     - +13.9 at sign-off (func, SS)
     - 0.0
     - +6.7 at sign-off
     - none
     - 0 router
     - not kept
     - release_1_2_1.rst
   * - chp-r12 (dev 2)
     - development build of 646ce4c (spare flops at the chain ends)
     - sign-off stopped after 23 checks: equiv passed, clocks 13 of 16 (scan port registers 125.8 ps from the mean);
       the layout without straps 159.81 mW
     - 79,608 at synthesis
     - not reached
     - not reached
     - not reached
     - none
     - 0 router
     - not kept
     - release_1_2_1.rst
   * - r12-bare-ir (release 1.2.1)
     - development build of 7c8cb3d (route, threshold and hold stages from the tree's database, no local straps)
     - the sign-off's power and drop on release 1.2.1 without local straps: 158.63 mW, VDD 1.509%, VSS 1.545% (10.8 mV at a spare gate's BUFx2 under the notch floor), 18 new hot-spot bins
     - 79,608 at synthesis
     - as chp-r12-9ad
     - 0.0
     - as chp-r12-9ad
     - none
     - 0 router
     - as release 1.2.1
     - release_1_2_1.rst
   * - chp-r12-9ad
     - development build of 9ad8c28 (DEF md5 f3ee3916, the same in CI's clean clone)
     - the whole sign-off of release 1.2.1: SIGNOFF FAIL, 29 passed, the setup goal failed (+9.5 ps against +15.0);
       158.74 mW (goal met), 58.38 mW of logic; drop VDD 1.39%, VSS 1.40%; 5 new hot-spot bins; 37 minutes
     - 79,581 at synthesis
     - +9.5 at sign-off (func, SS)
     - 0.0
     - +5.8 at sign-off (FF), 1,938 hold buffers (29 on scan hops)
     - none
     - 0 router, 0 DRC beyond stock rules
     - as release 1.2
     - release_1_2_1.rst
   * - ci-5d127f5
     - 5d127f5
     - CI failed after 391 s (exit 2) in the model tests: ``python3: No module named pytest``. The distribution's
       python3-pytest had gone to the system's Python, while PATH gave pyenv's Python 3.11.7; .ci/run mended in 384c51d
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none; the excerpt is in this row
   * - ci-384c51d
     - 384c51d, on a clean clone with an empty HOME and pyenv first on PATH
     - .ci/run installed pytest 9.2.0 with pip and ``make test`` passed in 1,096 s; DEF md5 e33285fb (1.0), 303de095
       (1.1.1), f3ee3916 (1.2.1), as before
     - as chp-r12-9ad
     - as chp-r12-9ad
     - as chp-r12-9ad
     - as chp-r12-9ad
     - none
     - 0 router
     - as release 1.2.1
     - none; the figures are in this row
