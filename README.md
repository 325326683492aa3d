# chp, the sounding channel predictor

`chp` predicts each user's sounded channel one sounding period ahead for a massive-MIMO baseband chip. It serves
8 users, 16 antennas and 16 subbands (2,048 complex coefficients of 16-bit I and Q a snapshot), keeps lag 0 to 8
correlations with exponential forgetting, solves an order-8 Wiener predictor by a Levinson-Durbin recursion and
applies the taps to the eight newest snapshots. Snapshots arrive and predictions leave on 128-bit AXI4-Stream
ports; a 32-bit AHB-Lite port carries the configuration and status. The block is one flat ASAP7 macro at
1.2288 GHz with 27 SRAM macros, at L = 5 lanes.

![routed layout](doc/chp_routed.png)

## Targets

Releases 1.0 and 1.1.1 were built by one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
e99a999 with an empty build/: release 1.0 from the frozen RTL and flow (whole sign-off run `chp-e99`) and release
1.1.1 by the ECO on that routed database (run `chp-eco1-e99`, signoff/chp_eco1.toml). They rebuilt byte for byte and
gave the figures of their earlier build of 4d88725 (runs chp-4d8 and chp-eco1-4d8, whose names the first two columns
keep); their DEFs still rebuild byte for byte in CI's clean clone of 9ad8c28. Release 1.2.1, which replaces release
1.2, is the whole sign-off `chp-r12-9ad` (signoff/chp_r12.toml) on the development build of commit 9ad8c28; release
1.2's figures are in runs/release_1_2.rst and release 1.1's in runs/release_1_1.rst. A figure comes from those runs
and builds unless its cell names another. Figures that rest on the SRAMs' typical-only timing views or on their
specified power are estimates.

| target | limit | release 1.0 | release 1.1.1 | release 1.2.1 |
|---|---|---|---| --- |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (chp-4d8); routed DEF byte-identical to release 1.0 (md5 e33285fb) | SIGNOFF PASS, 32 checks passed with the frozen table, 20 goals and 5 planted faults (chp-eco1-4d8); ECO DEF md5 303de095, the same in two runs | SIGNOFF FAIL, 29 checks passed, the setup goal failed at +9.5 ps against +15.0 (chp-r12-9ad, development build of 9ad8c28); routed DEF md5 f3ee3916, the same in CI's clean clone |
| sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, record 19 of 19 (release-4d8, `--release` on the build of chp-4d8, 32 min) | SIGNOFF PASS, 32 checks passed (frozen, 20 goals and 5 faults included), record 19 of 19 (release-eco1-4d8, `--release` on the same build, 33 min) | not run |
| snapshot period (virus run) | at most 48,000 cycles | 28,512 | 28,512 | 28,512 |
| longest solve | at most 290 cycles | 190 | 190 | 190 |
| bench runs on the RTL and the netlists | all pass | bench 14 of 14 items (ten runs), gate-level 20 of 20 | bench 15 of 15 items (eleven runs, PREDICTIONS judged in each), gate-level 22 of 22 | bench 15 of 15 items, gate-level 22 of 22 (the gated netlist) |
| line and branch coverage | at least 90% | 99.47%, 98.92% | 99.47%, 98.93% | 99.47%, 98.93% |
| mutants caught | at least 85%, control 70% | 30 of 30, control 18 of 20 (survivors 98 and 107, proved equivalent with the open prover, runs/mutants_pass3.rst) | 30 of 30, control 18 of 20 (the same survivors); 5 of 5 planted faults of the new logic caught | 30 of 30, control 18 of 20 (the same survivors) |
| cells at synthesis | about 80,000 (size check ceiling 160,000) | 80,701 | 81,674 | 79,581 (release 1.2.1's own synthesis with 108 clock gates) |
| outline | at most 83,877 um2 (bounding box) | 83,876 um2, 366.336 x 228.96 um with the notch | the same, unchanged (frozen outline, pins, pin order, ports) | the same (frozen table of chp-r12; memories in place, `make r12-footprint`) |
| cells added and moved by the ECO | added at most 1,946 (twice the synthesized difference of 973), moved 0 | | 329 added (226 of the patch, 46 scan buffers, 53 buffers feeding new cells from release nets, 4 of the repair), 0 moved, removed or resized, 523 nets routed again (frozen) | |
| release nets that gained a pin | at most 2 fF more each, at SS on extracted wires | | 144 nets, at most 1.71 fF (a clock leaf with two new sinks); release 1.1: 36 nets over, up to 19.7 fF (`make eco-nets`) | |
| new registers beside their leaf and scan neighbours | | | at most 2.8 um from a release register of their leaf and 3.1 um from their scan neighbours; release 1.1: 117 and 118 um (`make eco-registers`) | |
| setup, both modes, SS/TT/FF, extracted | not negative; release 1.1.1's worst release path within 2 ps of release 1.0 | +15.5 ps (func SS), +122.6 (TT), +142.4 (FF); shift +546.2 (SS), +630.9 (TT), +676.6 (FF) | +15.0 ps (func SS), +121.9 (TT), +141.8 (FF); shift +544.7 (SS), +629.8 (TT), +675.7 (FF); each within 1.5 ps of release 1.0 (goals, `make eco-slack`) | +9.5 ps (func SS, goal +15.0: a miss, signoff/pending), +120.8 (TT), +140.9 (FF); shift +488.9 (SS), +590.8 (TT), +647.4 (FF); clock-gating checks counted |
| hold, both modes, SS/TT/FF, extracted | not negative; within 2 ps of release 1.0 | +6.4 ps at FF, +10.1 at TT, +18.7 at SS | +6.4 ps at FF, +10.1 at TT, +18.7 at SS | +5.8 ps at FF, +10.2 at TT, +16.8 at SS |
| paths through new cells | at least a tenth of the period (81.4 ps) at func SS | | +138.6 ps (m_axis_tready to u_egress.last_taken); release 1.1: +60.6 ps (`make eco-slack`) | |
| new status bits' crossing in shift mode | no tighter than the release bits' | +551.6 ps (release bits) | +562.3 ps (new bits), +551.6 (release bits); release 1.1: +419.0 (`make eco-slack`) | |
| m_axis_tdata[22] output setup at func SS | within 5 ps of release 1.0 | +260.3 ps | +257.2 ps; release 1.1: +99.7 (`make eco-slack`) | |
| port groups of the timing models | within 2 ps of release 1.0, except groups whose paths pass new logic | | within 2 ps but two misses: register_out -8.7 ps at SS and core_reset hold +2.2 ps at TT, each a release path that drives one new buffer input (pending in signoff/pending, which `make compare-views` reads); egress_ready -2.2 ps and register_reset -19.9 ps pass new logic (the integration notes) | not compared (hand-off views of release 1.2.1 not built) |
| clock skew and slew | port registers within 40.7 ps of the mean, slew at most 60 ps; release 1.1.1 within 2 ps and 5 ps of release 1.0 | 13.1 ps, 27.7 ps | 12.8 ps, 27.7 ps (goals); release 1.1: 18.7 ps, 55.8 ps | 31.0 ps, 40.2 ps (register clock slew at SS 59.5 ps at most against the 54 ps the plan keeps: a miss, signoff/pending; at TT 24.5 mean, 41.2 max) |
| insertion delay and skew over all registers | reported; release 1.1.1's skew within 2 ps of release 1.0 | clk 393.5 ps mean, 29.1 ps skew at SS (217.3 and 20.8 at FF); hclk 109.2 and 3.3 at SS; sign-off's clock skew 31.5 ps | clk 393.7 ps mean, 28.5 ps skew at SS (217.4 and 20.5 at FF); hclk 110.3 and 4.0 at SS (`make clock-report-eco1`); sign-off's clock skew 30.8 ps (goal) | clk 393.5 ps mean at SS, 145.3 ps spread with the spare flops behind their gates and buffers; sign-off clock skew 144.0 ps (`make clock-report-r12`) |
| memory clock lead over feeding registers | about 30 ps (the plan); release 1.1.1 unchanged | 8.4 to 43.2 ps at FF, mean 29.7 (22.6 to 80.2 at SS) | 8.4 to 43.2 ps at FF, mean 29.6 (22.3 to 80.0 at SS) | not measured in this release |
| static IR drop at virus power (estimate) | at most 2.4% a rail | VDD 1.39% (9.74 mV), VSS 1.43% (10.03 mV), at 163.4 mW | VDD 1.39% (9.74 mV), VSS 1.43% (10.03 mV), at 163.5 mW | VDD 1.39% (9.75 mV), VSS 1.40% (9.83 mV), at 158.7 mW; without local straps 1.51% and 1.54% (run r12-bare-ir) |
| static IR drop at 1.25 times virus power (estimate) | at most 3% a rail | VDD 1.74%, VSS 1.79% | VDD 1.74%, VSS 1.79% | VDD 1.74%, VSS 1.75% |
| hot spots of the virus run (estimate) | cleared by local straps, vias and spread clock buffers; release 1.1.1 measured with the same thresholds | 11 of 12 below their threshold (9ebb2bf, runs ir-base and ir-pd3, runs/hotspots.rst); 14 by the rule of that record (10 VDD, 4 VSS) | the same 14 boxes, each peak within 0.03 mV; release 1.1 had a 15th at the egress leaves (`make hotspots`, runs/release_1_1_1.rst) | 6 VDD and 4 VSS bins above release 1.1.1's thresholds, 5 of them new: a miss (`make r12-hotspots`, signoff/pending; release 1.2: 9 new) |
| DRC and LVS on the GDS | no marker beyond the stock rules, no open or short | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| router violations and overflow | 0 | 0 violations, no global overflow | 0 violations after both ECO routing passes | 0 violations |
| utilization of the notched outline | from 63% (placed) to 72% | 63.4% placed, 64.1% routed | 64.2% routed (`make check-routed-eco1`) | 63.7% routed (`make check-routed-r12`) |
| SLVT share | at most 25% of cells | 5.1% placed, 6.6% routed | 6.6% routed | 3.9% routed |
| hold buffers on macro inputs | up to 3,900 | 107 (3,707 in all, 983 on shift paths) | 107 (3,710 in all, 984 on shift paths) | 319 (1,938 in all, at most 2,400; 29 on shift paths, at most 400) |
| clock buffers apart | at most 1% of pairs closer than 5.4 um in x and 1.08 um in y | 1 pair of 776 buffers | 1 pair of 776 buffers | no pair of 1,104 buffers closer than their own spacing |
| scan shift through all 16 chains of the routed netlist | every bit out as shifted in | pass, 14,940 flops | pass, 14,990 flops (`make scan-shift-eco1`) | pass, 14,990 flops and 112 spare flops (`make scan-shift-r12`) |
| scan chain description in the hand-off | checked against the release's netlist | 16 chains, 14,940 registers | 16 chains, 14,990 registers; changes from 1.0 and 1.1 in the integration notes (`make chain-changes`) | 16 chains in tree order with the spare flops (hand-off not built) |
| routed netlist equal to the RTL | proved | equivalent (scan_en held at 0) | equivalent to the patched RTL (`make equivalence-eco1`) | equivalent to the patched RTL, clock gates taken as enables, spare cells left out (`make equivalence-r12`) |
| PREDICTIONS wraps at 16 bits | proved, as no bench run reaches it | | proved on the patched egress, a wrong value refuted (`make wrap-proof`) | the same RTL as release 1.1.1 |
| four-state reset check | no control output unknown after reset | pass | pass on the patched bench (`make reset-check-eco1`) | pass (the patched bench, `make reset-check-eco1`) |
| hand-off views | built and consistent | built into build/handoff-1.0, checks pass | built into build/handoff, checks pass; compared with 1.0 by `make compare-views` | not built in this release |
| timing models against the routed block | within 2 ps in every port group | within 2 ps in all 120 compared groups (the hresetn crossing listed, not compared) | within 2 ps in all 120 compared groups | not built |
| power at the virus run (a goal of chp-r12) | release 1.2.1 at most 160.0 mW | 163.4 mW | 163.5 mW | 158.74 mW, goal met (chp-r12-9ad; 160.70 for release 1.2) |
| logic power (power less the memories' charge) | release 1.2.1 at least 5% below release 1.1.1 | 63.1 mW | 63.2 mW | 58.38 mW, 7.6% below release 1.1.1 (target at most 60.04) |

## Release 1.0

This is release 1.0 of the block, at commit 625b54f. `make signoff` on a clean checkout of that commit rebuilt it
to GDS in 43 minutes on eight cores, the project's own checks passed, the whole sign-off `chp` gave SIGNOFF PASS
and the hand-off views were built and checked; the sign-off with the release bars on the same build gave SIGNOFF PASS
too, with 30 checks passed and all 19 recorded figures within the release bars of runs/signoff.csv.
Later commits change records and documents and move repeated code into shared procedures; the flow rebuilt after
them gives the same routed DEF. The record is runs/release_1_0.rst. Chip integration starts from doc/integration.rst and the views that
`make handoff` writes into build/handoff.

After release 1.0 the testbench gained checks of two properties that the plan states (no macro enabled during a
core reset; each engine's gated clock runs only for its phase), and the sign-off simulates the bench's clock-gate
models. `make signoff` on a clean checkout of a0a94f1 rebuilt the same routed DEF and gave SIGNOFF PASS (run
chp-a0a, 39 minutes, 30 checks passed with the locked limits compared), and the hand-off views were built and
checked again.

The testbench now also checks every cycle surely inside a phase window for a gated edge, judging each window as it
passes, and both mutants that the sign-off counts as survivors were proved equivalent with the open prover. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 8065e3f rebuilt the same routed DEF in 44 minutes and gave SIGNOFF
PASS (run chp-806, 29 checks passed, the 17 figures written equal to those committed), the project's own checks and
the hand-off view checks passed, and the sign-off with the release bars on the same build gave SIGNOFF PASS with 30
checks passed and 19 of 19 recorded figures within their bars (run release-806, 34 minutes).

Closed in this release: the hot spots of the virus run (runs/hotspots.rst), drop maps that read alone with their
scale in mV, the limit and the worst point marked, the phase latencies and the status read-back lag specified and
checked, the hand-off views with derated timing models, integration constraints per mode and corner and a manifest,
and the integration notes. What is open is listed below.

The RTL is frozen at commit d5459c0. A later RTL change needs a reason from a sign-off report, a design review
finding or a failing test. The RTL of releases 1.1 and 1.1.1 is the frozen RTL with the patch in eco/.

## Release 1.1.1

Release 1.1.1 replaces release 1.1. It has the same function (PREDICTIONS at 0x020, the count of predictions whose
last beat was handed over; the plan, Release 1.1; the interface, Registers), the same patch eco/predictions.patch,
and the same frozen RTL, constraints and flow, which still rebuild release 1.0's routed DEF byte for byte (md5
e33285fb). Only the ECO stage flow/eco_predictions.tcl is new (the plan, Release 1.1.1). In release 1.1 the new
registers stood up to 118 um from their clock leaves and scan neighbours, so release nets carried the long wires: a
clock leaf reached 55.8 ps of slew, m_axis_tdata[22] lost 160 ps of its output budget and five port groups of the
timing models moved by 10 to 37 ps. The new stage puts each register into a free site beside a release register of
its leaf, stitches it between its two nearest scan neighbours behind a buffer, feeds new cells from release nets
through one buffer each, and repairs the paths through new cells to a tenth of the period, and a new status bit to
the release bits' slack. It fails where a release net gains more than 2 fF (`make eco-nets`), which release 1.1's
database does on 36 nets. The record is runs/release_1_1_1.rst; release 1.1's is runs/release_1_1.rst. The
integration notes give what changes for the chip: no port, pin or outline, the timing at the edge (within 2 ps of
release 1.0 but in four port groups, two of them misses), and the scan chain order, which each hand-off now
describes in chp_scan_chains.txt.

Release 1.1.1 is commit 4d88725: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout with an empty build/ rebuilt
release 1.0's routed DEF (md5 e33285fb) and gave SIGNOFF PASS for release 1.0 (run chp-4d8, 29 checks passed) and
release 1.1.1 (run chp-eco1-4d8, 31 passed with --record, goals 20 of 20 with those that hold it to release 1.0), the
project's own checks passed on both databases (the ECO's release nets, register distances, equivalence, scan shift,
wrap proof), `make eco-slack` passed, and the hand-off views of both releases were built and checked. The view comparison passed with the groups it
then excused; at d85062f, which excuses only the groups whose paths pass new logic, it fails on register_out and
core_reset, the two misses under Open points. The sign-off with the release bars on the same build gave SIGNOFF PASS
for both (release-4d8: 30 checks passed; release-eco1-4d8: 32 passed), each with 19 of 19 recorded figures within
their bars, and the views' manifests name 4d88725 unmodified.
Its routed ECO database is drawn by `make picture-routed-eco1` (ECO DEF md5 303de095).

## Release 1.2

Release 1.2 is a new implementation of release 1.1.1's function for power: the synthesis of the frozen RTL with
eco/predictions.patch, on release 1.0's outline, pins and their order, memory places, bumps and power grid, with a new
placement, clock tree, scan chains, local straps and routing (the plan, Release 1.2). Its stages run in build/r12
(flow/r12.mk, flow/r12/) and its sign-off is signoff/chp_r12.toml (chp-r12); the frozen flow and the ECO stage are
unchanged and still rebuild both earlier releases byte for byte. The work started from a breakdown of release
1.1.1's virus power from the sign-off's own per-instance figures (`make power-breakdown`): of 63.2 mW of logic the
registers drew 26.6, the clock buffers 10.8 (7.7 of it in 458 BUFx12f leaves), the other logic 25.5 and the 3,710
hold buffers 0.3. Release 1.2 takes BUFx8 leaves of up to 30 registers, spaces clock buffers by their own power, forms
the scan chains depth first from the clock tree so that neighbours share a leaf or meet low in it, moves cells with
setup to spare to slower thresholds, and repairs hold once, on the routed and sized block, with the kit's delay
cells. The record is runs/release_1_2.rst.

Release 1.2 was built with releases 1.0 and 1.1.1 by `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit e99a999 with an empty build/. Both earlier releases rebuilt byte for byte and gave SIGNOFF PASS (chp-e99, 28
checks passed; chp-eco1-e99, 30 passed). Release 1.2's own checks passed (route check, floorplan and hold-buffer
bounds, memories' places, scan shift of the 16 new chains, the four-state reset check, equivalence with the patched
RTL, clock report), its hand-off views were built and checked in build/handoff, and its sign-off (chp-r12-e99) passed
29 checks and left one goal open, so it is SIGNOFF OPEN: the virus power is 160.70 mW against the goal of 160.0
(163.51 for release 1.1.1), 60.38 mW of logic against 63.21, 4.5% less where 5% was the target. The clock network
gave 2.0 mW, the hold buffers (802 against 3,710, 15 on scan hops against 985) 0.3 mW, and the other logic and the registers together 0.5 mW.
Setup at func SS is +20.1 ps (+15.0 before) and every mode and corner meets setup and hold. The drop stays within
its limit (at most 1.92% a rail at 1.25 times the virus power), but nine 5 um bins lie above release 1.1.1's hot-spot
thresholds where it had none, so `make r12-hotspots`, the last step of `make signoff`, fails. The sign-off with the release bars on the same build (release-r12-e99, 37 min) gave SIGNOFF FAIL on that goal alone, since the bars take no pending item: 30 checks passed and 19 of 19 recorded figures were within their bars. Its
routed block was the layout picture until release 1.2.1.

## Release 1.2.1

Release 1.2.1 replaces release 1.2 (the plan, Release 1.2.1) with the same function, footprint, bumps and grid, the
configuration chp-r12 and the build folder build/r12. Its synthesis is a variant of its own (build/r12/synth) that
turns register enables of 4 to 32 bits into ICGx1 gates below the engine gates, the solver's registers and the
ingress slot and user registers excepted; the gain was measured per enable group before the netlist changed
(`make gate-activity`: an estimated 3.82 mW at the virus load, 2.10 mW on an ordinary bench run). The scan stage
moves every gate's test enable to scan_en, the tree stage moves each gate to the middle of its registers and puts a
leaf behind a gate of more than five, 56 spare-cell groups (0.98% of the cells, every cell within 30 um of a group)
go in before the tree, the local straps are placed from the sign-off's measured power on the layout without them
(flow/r12/strap_tiles.tsv), and the threshold stage's check was mended (it now reads every path end that falls under
its floor, and stops on any wiring fault). The record is runs/release_1_2_1.rst; release 1.2's is
runs/release_1_2.rst.

Release 1.2.1 was built in the development build at commit 9ad8c28 (routed DEF md5 f3ee3916, the same in CI's
clean clone). Its own checks passed but the clock report: route check (0 violations, setup +18.6 ps and hold +6.1
ps on the router's extraction), floorplan, Vt, hold-buffer and gate-net bounds (1,938 hold buffers, 29 on scan
hops; at most four register clock pins on a gate's own net), the spare cells, the memories' places, scan shift of
all 16 chains with the spare flops, the four-state reset check and equivalence with the patched RTL. The whole
sign-off (chp-r12-9ad, 37 min) passed 29 checks and failed the setup goal: the virus power is 158.74 mW against the
goal of 160.0 (160.70 for release 1.2, 163.51 for release 1.1.1), 58.38 mW of logic, 7.6% below release 1.1.1, but
the worst setup at func SS is +9.5 ps against +15.0, from s_axis_tvalid to an ingress register whose enable kept its
multiplexer when its clock gate missed the goal. The drop is 1.39% and 1.40% at the virus load, and five 5 um bins
lie above release 1.1.1's hot-spot thresholds where it had none (nine in release 1.2). The register clock slew at SS
reaches 59.5 ps on one leaf that carries spare gates, over the 54 ps that the plan keeps. These three misses stand
in signoff/pending. The sign-off with the release bars, the clean `make signoff` and the hand-off views of release
1.2.1 were not run. The layout picture above is release 1.2.1's routed block (`make picture-routed-r12`).

## Use

The test command, which CI runs, is `make test`: the model's tests, the sign-off's lock, design, bench, mutant and
coverage checks, synthesis and the layout at full size through placement, the early sign-off on the placed DEF, the
floorplan check, then the clock tree, the local straps, routing and the ECO stage, the route check (router violations, setup, hold and
electrical limits on extracted wires), the sign-off's placement, macro, grid and routing checks on the routed
database, the scan shift of the routed netlist and its equivalence with the RTL. For release 1.1.1 it then applies
the patch in eco/ to a copy of the tree, runs the copy's model tests and the lock, design and bench checks of
chp-eco1, proves the wrap of PREDICTIONS, synthesizes the copy, runs the ECO on the routed database, and checks the
ECO database: the release nets that gained a pin (`make eco-nets`), the router's figures, the floorplan and routed
checks, the scan shift, the equivalence with the patched RTL, and the typed bound and except list of chp-eco1. Beside
all that, two jobs at a time, it builds release 1.2.1 through detailed routing and checks it: the route check, the
floorplan check with its hold-buffer and gate-net bounds, the spare-cell check, the scan shift of its 16 chains and its
equivalence with the patched RTL.
On a clean clone with an empty HOME this took 18 minutes (commit 9ad8c28).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the project's own checks (scan shift, the
four-state reset check, the floorplan, Vt and scan checks on the placed and routed block, the clock report), runs
the whole sign-off of release 1.0 (chp), then builds the ECO of release 1.1, runs the same own checks on it with
its equivalence proof and the wrap proof, and runs the whole sign-off of release 1.1 (chp-eco1). It then builds
release 1.2.1, runs its own checks (scan shift, the four-state reset check of the patched bench, the floorplan, Vt,
scan and hold-buffer checks, the route check, the memories' places, the clock report at SS, TT and FF, equivalence)
and its whole sign-off (chp-r12). It writes the hand-off views of the three releases, each with the drop map of its
own sign-off run, into build/handoff-1.0, build/handoff-1.1.1 and build/handoff (release 1.2.1), compares them, lists
release 1.2.1's hot spots against release 1.1.1's fixed thresholds (`make r12-hotspots`) and the power of both later
releases by class (`make power-breakdown`). `make signoff SIGNOFF_FLAGS=--record` rewrites runs/signoff.csv for the
three runs. It is not part of CI. `make handoff` alone builds the views of release 1.2.1 with a power and drop run of
its own, and `make handoff RELEASE=1.1.1` or `RELEASE=1.0` those of the earlier releases. `make r12-bare-drop`
builds release 1.2.1 without its local straps and runs the sign-off's power and drop on it. `make hotspots
IR_RUN=build/signoff/chp-eco1` lists the drop hot spots of a sign-off run by the rule of runs/hotspots.rst, on the DEF
that the run solved, into build/hotspots-chp-eco1.txt with a CSV and a table beside it (HOTSPOTS names another file).
build/ is a plain folder in a clone; it may be a link to a larger disk.

Needed on the machine: the ASAP7 kit and OpenROAD flow scripts ($FLOW_HOME), OpenROAD, Verilator, Python 3 with
pytest (for `make test`), numpy, matplotlib and klayout, KLayout's Python module (for the drop maps and the GDS), and
the sign-off command `signoff`, which is the project's sign-off. `make signoff` first checks that python3 imports
numpy, matplotlib and klayout, and stops at once, naming the missing package, where one does not. The tool-specific
parts (synthesis script, make include, router hooks, simulation and equivalence runners, tool versions and which tool
runs each step) are in tools/. CI (.ci/run) installs pytest and numpy for the python3 that PATH gives, from the
distribution's packages or else from PyPI, and stops where that python3 still cannot import them.

## Open points

Release 1.2.1:

- The setup goal of chp-r12 is missed: +9.5 ps at func SS against +15.0, from s_axis_tvalid to the ingress slot
  register u_ingress.wr_slot[0], while the router's own timing of the same block reads +18.6 ps. The register's clock
  gate had missed the goal at +13.9 ps and was excepted in synthesis, as the plan prescribes; a repair on the
  sign-off's parasitics as a scripted ECO stage was not tried (signoff/pending).
- `make r12-hotspots` fails on five new 5 um bins (release 1.2: nine), in dense logic between the history memories,
  beside the tap-store memories and at a spare gate's clock buffer under the notch floor, whose tiles draw near the
  mean; straps from estimated and from measured power have been tried (signoff/pending).
- `make clock-report-r12` fails: the register clock slew at SS reaches 59.5 ps on a leaf that carries two spare gates
  and three spare clock buffers, over the 54 ps that the plan keeps (signoff/pending). The clock reports count the
  spare flops among the clk registers, so their spread over all registers (145.3 ps at SS) is set by the spare flops.
- Not run for release 1.2.1: the sign-off with the release bars, the clean `make signoff`, the hand-off views and
  their comparison with release 1.1.1. `make handoff` stops on the clock report's 54 ps bound, and in the
  development build its drop rule re-ran power and drop into chp-r12-9ad's folder by file dates (the hazard listed
  under release 1.1.1), which emptied that run's reports; its figures are in runs/signoff.csv and the record. Releases 1.0 and 1.1.1 were not signed off again; their DEFs rebuild byte for
  byte in CI.
- Equivalence takes the clock gates as enables and leaves the spare cells out, with scan_en held at 0.

Release 1.2 (replaced by release 1.2.1; its record is runs/release_1_2.rst):

- Its power goal, logic target and hot-spot target were missed (160.70 mW, 4.5% below release 1.1.1, nine new
  bins), and its threshold stage's check had missed a downsizing loss, whose cause release 1.2.1 found and mended.

Release 1.1.1:

- Two port groups of the timing models moved by more than 2 ps on release paths that pass no new logic; they stand
  in signoff/pending, which `make compare-views` reads, so it reports them as pending and passes: register_out (the hreadyout register to hreadyout) lost 8.7 ps at SS (4.9 at TT, 3.7
  at FF), because the read select of the OR terms reads that register through a buffer whose 0.5 fF loads the
  register's 1.2 fF output, and core_reset's hold at TT (rst_n to m_axis_tvalid) grew by 2.2 ps, because the gate
  ahead of m_axis_tvalid's output buffer also drives the handover's buffer. The select could do without the
  hreadyout term, since data_predictions is set only with the wait state, but equivalence with the patched RTL was
  then left undecided (the equivalence check gave no answer after 513 s), so the patch keeps it.
- The bench judges PREDICTIONS within the status lag window, which is about 26 clk cycles wide, so a count one edge
  early or late inside that window is not caught (the count at the handover edge itself passes). A handover register
  that a core reset does not clear cannot be told apart, since its input already holds rst_n. No bench run reaches
  65,536 predictions; the wrap rests on the proof on the egress and the model's tests.
- Of the sign-off's drawn mutants one lands in the new logic (status_ahb[90], caught). The counter, the select and
  the OR are covered by the five faults that chp-eco1 plants, each caught by a bench run.
- A release net may gain 2 fF; the largest gain is 1.71 fF, on a clock leaf with two new sinks. The stage budgets
  a leaf by an estimate (0.48 fF a clock pin, 0.1 fF a um), and a leaf's whole wire is routed again, so the measured
  gain can stray from the estimate by a few tenths of a fF.
- The goals that hold chp-eco1 to release 1.0 are typed from release 1.0's run; `make eco-release-goals` fails when
  they no longer match that run, so a change of release 1.0's figures needs them typed again.
- The drop run behind a hand-off is remade by file dates: in a build whose sources are newer than its sign-off runs
  (a checkout made after the build), `make handoff` runs power and drop again into the sign-off run's folder, which
  empties the rest of that run. A clean `make signoff` builds in order and does not meet this.
- The listed port groups of `make compare-views` are excused by their reason and worst path; a group that moves for
  another cause while its worst path still matches would pass.

Release 1.0 and both:


- Two survivors of the sign-off's mutants check are proved equivalent only with the open prover, whose proofs the
  sign-off's own analysis does not take up, so the sign-off still counts them (runs/mutants_pass3.rst): the
  slot-valid mask loaded a cycle late, and issue_valid stuck at 1, whose effect the group tags mask. The second is
  proved at the predictor under the property that PREDICT never starts while a word issues, and that property is
  proved on the whole block by induction together with 45 further clauses. The equivalence tool gave no answer for
  either whole mutant within 3,600 s. The testbench checks the plan's reset and clock-gating properties, each gated
  engine clock edge against its phase window and each cycle surely inside a window for an edge, which caught the
  other three former survivors.
- The sign-off simulates the bench's own clock-gate models in place of the kit's cell (same latch and AND), so
  that the bench can count each gate's edges on the RTL and on every netlist.
- One memory clock leads its feeding registers by 8.4 ps at FF; the leads are chosen on global-route parasitics,
  and the remaining hold misses on memory inputs are met by 107 repair buffers.
- Setup at SS has 15.5 ps to spare, on an ingress input whose capturing register is clocked 63 ps before the mean
  arrival that the port budget counts from (the second pass had 23.3 ps).
- After the hot-spot work the highest drop is set by the distance to the bumps: VDD in dense logic 31 to 41 um from
  a VDD bump, VSS beside the notch floor, where the bumps belong to the precoder. One former hot spot keeps 9 pins
  above its old threshold (runs/hotspots.rst).
- The timing models carry no path exception that ends at a clock, so at the top the hresetn path into the core
  synchronizer reads up to 346 ps better than in the block, which holds its bound at sign-off. The integration
  constraints count the clock latency from an ideal edge at the clock ports (the integration notes, Integration
  constraints).
- The testbench leaves some cases unexercised (runs/mutants_pass3.rst): a phase window that a core reset cuts short
  or that is still open at the end of a run is not judged for edges, no run meets a window with inexact bounds or
  judges one in two parts, and scan_en is never asserted, so the exclusion of scan-shift cycles is not exercised. A
  PREDICT that starts up to 3 cycles late changes no port, and a status handshake one hclk period faster than
  specified was not caught in three runs. SOLVE lengths of stopped recursions are bounded, not exact.
- A core reset that lies wholly inside a stop of hclk is not tested; the integration notes ask the chip to keep hclk
  running through a core reset.
- The scan-shift simulation has zero delays, so it shows connectivity, not shift timing (which the shift mode's
  sign-off covers). DRC runs on 171 of the die's 851 windows of 10 um.

## Layout of the repository

| folder | holds |
|---|---|
| doc/ | the plan (specification), the interface, the integration notes, the design review, layout pictures |
| rtl/ | the RTL, one module per file |
| model/ | the bit-exact reference model and its tests |
| tb/ | the testbench, its reference model, the scan-shift testbench, and simulation models of the macros and the clock-gate cell |
| tests/cases/ | vectors generated by the model, with their generator |
| constraints/ | one SDC a mode (func, shift) |
| flow/ | the layout stages (floorplan, power grid, scan, placement, clock tree, local straps, routing, the hold ECO), the functional ECO of release 1.1.1, release 1.2's own stages and settings (flow/r12: tree and chains, routing, threshold stage, hold repair), the procedures shared by the tree, routing and repair stages of both releases (flow/stage_procs.tcl), the GDS merge and the hand-off views |
| scripts/ | the floorplan and scan check, the clock report, the view, GDS and manifest checks, the port timing of the models, the macro power views, the drop maps, the hot-spot list, the ECO patch writer, the patched copy's design description, the ECO's release-net figures, register distances, slack figures against release 1.0 and typed goals, the scan chain descriptions and their changes, the package check of make signoff, the release view comparison, the memories' places against another release, the power breakdown by class and the hold buffers by path class of a sign-off run, the power estimate of development runs, the wrap proof of PREDICTIONS, and the mutant proofs with the block clauses they prove |
| eco/ | the patch of releases 1.1 and 1.1.1 (RTL, model, testbench and interface) that make applies to a copy of the tree, and the faults of its new logic that the sign-off of chp-eco1 plants |
| signoff/ | the sign-off configurations of the three releases, the bump feed points (generated by flow/pdn.tcl), the locked limits and the pending list |
| runs/ | the runs table, their records and runs/signoff.csv |
| tools/ | everything that names the team's tools |
