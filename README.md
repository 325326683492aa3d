# chp, the sounding channel predictor

`chp` predicts each user's sounded channel one sounding period ahead for a massive-MIMO baseband chip. It serves
8 users, 16 antennas and 16 subbands (2,048 complex coefficients of 16-bit I and Q a snapshot), keeps lag 0 to 8
correlations with exponential forgetting, solves an order-8 Wiener predictor by a Levinson-Durbin recursion and
applies the taps to the eight newest snapshots. Snapshots arrive and predictions leave on 128-bit AXI4-Stream
ports; a 32-bit AHB-Lite port carries the configuration and status. The block is one flat ASAP7 macro at
1.2288 GHz with 27 SRAM macros, at L = 5 lanes.

![routed layout](doc/chp_routed.png)

## Targets

Every figure below comes from commit 8065e3f, built by `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
with an empty build/, and from the whole sign-off run `chp-806` that it ran (`signoff run signoff/chp.toml --record`,
runs/signoff.csv), unless the row names another run. Figures that rest on the SRAMs' typical-only timing views or on
their specified power are estimates.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (lock compared, 17 figures written to runs/signoff.csv and equal to those committed), none pending; same routed DEF as release 1.0 | 8065e3f | chp-806 |
| sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (lock compared), record 19 of 19 equal to runs/signoff.csv | 8065e3f | release-806 (`--release`, same build as chp-806) |
| snapshot period (virus run) | at most 48,000 cycles | 28,512 | 8065e3f | chp-806 (goals) |
| longest solve | at most 290 cycles | 190 | 8065e3f | chp-806 (goals) |
| bench runs on the RTL and the netlist | all pass | bench 14 of 14 items (the ten runs make 450 latency checks, check macro enables in reset, and check every gated engine clock edge against its phase window and every cycle surely inside a window for an edge, as each window passes), gate-level 20 of 20 items | 8065e3f | chp-806 (bench, gatesim) |
| line and branch coverage | at least 90% | 99.47% of lines, 98.92% of branches | 8065e3f | chp-806 (coverage) |
| mutants caught | at least 85%, control 70% | 100%, control 90% (30 of 30, 18 of 20); the 2 survivors proved equivalent with the open prover, 107 on the whole block and 98 at the predictor under a property that is proved on the whole block (runs/mutants_pass3.rst) | 8065e3f | chp-806 (mutants) |
| cells at synthesis | about 80,000 (size check ceiling 160,000) | 80,701 | 8065e3f | chp-806 (size) |
| outline | at most 83,877 um2 (bounding box) | 83,876 um2, 366.336 x 228.96 um with the notch | 8065e3f | chp-806 (goals) |
| setup, both modes, SS/TT/FF, extracted | not negative | +15.5 ps (func SS), +122.6 (func TT), +142.4 (func FF), +546.2 (shift SS), +676.6 (shift FF) | 8065e3f | chp-806 (slack) |
| hold, both modes, SS/TT/FF, extracted | not negative | +6.4 ps at FF, +10.1 at TT, +18.7 at SS (both modes) | 8065e3f | chp-806 (slack) |
| clock skew and slew | port registers within 40.7 ps of the mean, slew at most 60 ps | 13.1 ps, 27.7 ps | 8065e3f | chp-806 (clocks) |
| insertion delay and skew over all registers | reported | clk 393.5 ps mean, 29.1 ps skew at SS (217.3 and 20.8 at FF); hclk 109.2 and 3.3 at SS | 8065e3f | `make clock-report` on the build of chp-806 |
| memory clock lead over feeding registers | about 30 ps (the plan) | 8.4 to 43.2 ps at FF, mean 29.7 (22.6 to 80.2 at SS) | 8065e3f | `make clock-report` on the build of chp-806 |
| static IR drop at virus power (estimate) | at most 2.4% a rail | VDD 1.39% (9.74 mV), VSS 1.43% (10.03 mV), at 163.4 mW | 8065e3f | chp-806 (power, ir) |
| static IR drop at 1.25 times virus power (estimate) | at most 3% a rail | VDD 1.74%, VSS 1.79% | 8065e3f | chp-806 (ir), drop times 1.25 |
| hot spots of the virus run (estimate) | cleared by local straps, vias and spread clock buffers | 11 of 12 below their threshold; worst VSS 12.18 to 10.03 mV, VDD 10.72 to 9.74 mV | 9ebb2bf | ir-base, ir-pd3 (runs/hotspots.rst) |
| DRC and LVS on the GDS | no marker beyond the stock rules, no open or short | 0 violations, LVS clean | 8065e3f | chp-806 (drc, lvs) |
| router violations and overflow | 0 | 0 violations, no global overflow | 8065e3f | chp-806 (routing), `make route-check` |
| utilization of the notched outline | from 63% (placed) to 72% | 63.4% placed, 64.1% routed | 8065e3f | `make check-floorplan`, `make check-routed` in `make signoff` (chp-806) |
| SLVT share | at most 25% of cells | 5.1% placed, 6.6% routed | 8065e3f | `make check-floorplan`, `make check-routed` in `make signoff` (chp-806) |
| hold buffers on macro inputs | up to 3,900 | 107 (3,707 in all, 983 on shift paths) | 8065e3f | `make check-routed` in `make signoff` (chp-806) |
| clock buffers apart | at most 1% of pairs closer than 5.4 um in x and 1.08 um in y | 1 pair of 776 buffers | 8065e3f | `make check-routed` in `make signoff` (chp-806) |
| scan shift through all 16 chains of the routed netlist | every bit out as shifted in | pass, 14,940 flops | 8065e3f | `make scan-shift` in `make signoff` (chp-806) |
| routed netlist equal to the RTL | proved | equivalent (scan_en held at 0) | 8065e3f | `make equivalence` in CI on a clean clone |
| four-state reset check | no control output unknown after reset | pass | 8065e3f | `make reset-check` in `make signoff` (chp-806) |
| hand-off views | built and consistent | GDS, LEF, netlists, SPEF, derated SS/TT/FF models and integration SDC of both modes, drop map and table, bumps, manifest; view, GDS and manifest checks pass | 8065e3f | `make handoff` in `make signoff` (chp-806) |
| timing models against the routed block | within 2 ps in every port group | within 2 ps in all 120 compared groups (the hresetn crossing listed, not compared) | 8065e3f | `make handoff` in `make signoff` (chp-806) |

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
finding or a failing test.

## Use

The test command, which CI runs, is `make test`: the model's tests, the sign-off's lock, design, bench, mutant and
coverage checks, synthesis and the layout at full size through placement, the early sign-off on the placed DEF, the
floorplan check, then the clock tree, the local straps, routing and the ECO stage, the route check (router violations, setup, hold and
electrical limits on extracted wires), the sign-off's placement, macro, grid and routing checks on the routed
database, the scan shift of the routed netlist and its equivalence with the RTL.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the project's own checks (scan shift, the
four-state reset check, the floorplan, Vt and scan checks on the placed and routed block, the clock report), runs
the whole sign-off, and then writes the hand-off views into build/handoff, taking the drop map from the sign-off's
own drop run (`make signoff SIGNOFF_FLAGS=--record` rewrites runs/signoff.csv). It took 43 minutes on eight cores
for release 1.0 and is not part of CI. `make handoff` alone builds the views with a power and drop run of its own
(about 19 minutes from an empty build/handoff). build/ is a plain folder in a clone; it may be a link to a larger
disk.

Needed on the machine: the ASAP7 kit and OpenROAD flow scripts ($FLOW_HOME), OpenROAD, KLayout's Python module,
Verilator, Python 3 with pytest, numpy and matplotlib (for the drop maps), and the sign-off command `signoff`, which
is the project's sign-off. The tool-specific parts (synthesis script, make include, router hooks, simulation and
equivalence runners, tool versions and which tool runs each step) are in tools/.

## Open points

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
- `--record` rewrites runs/signoff.csv before the hand-off views are written, so a build whose figures differ from
  the committed ones gets a manifest that marks its commit as modified (release 1.0). At 8065e3f the figures were
  equal and the manifest names the clean commit.

## Layout of the repository

| folder | holds |
|---|---|
| doc/ | the plan (specification), the interface, the integration notes, the design review, layout pictures |
| rtl/ | the RTL, one module per file |
| model/ | the bit-exact reference model and its tests |
| tb/ | the testbench, its reference model, the scan-shift testbench, and simulation models of the macros and the clock-gate cell |
| tests/cases/ | vectors generated by the model, with their generator |
| constraints/ | one SDC a mode (func, shift) |
| flow/ | the layout stages (floorplan, power grid, scan, placement, clock tree, local straps, routing, ECO), the GDS merge and the hand-off views |
| scripts/ | the floorplan and scan check, the clock report, the view, GDS and manifest checks, the port timing of the models, the macro power views, the drop maps, the hot-spot list, and the mutant proofs with the block clauses they prove |
| signoff/ | the sign-off configuration, the bump feed points (generated by flow/pdn.tcl), the locked limits and the pending list |
| runs/ | the runs table, their records and runs/signoff.csv |
| tools/ | everything that names the team's tools |
