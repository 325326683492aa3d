# chp, the sounding channel predictor

`chp` predicts each user's sounded channel one sounding period ahead for a massive-MIMO baseband chip. It serves
8 users, 16 antennas and 16 subbands (2,048 complex coefficients of 16-bit I and Q a snapshot), keeps lag 0 to 8
correlations with exponential forgetting, solves an order-8 Wiener predictor by a Levinson-Durbin recursion and
applies the taps to the eight newest snapshots. Snapshots arrive and predictions leave on 128-bit AXI4-Stream
ports; a 32-bit AHB-Lite port carries the configuration and status. The block is one flat ASAP7 macro at
1.2288 GHz with 27 SRAM macros, at L = 5 lanes.

![routed layout](doc/chp_routed.png)

The block is **signed off**: the whole sign-off run `chp` (`signoff run signoff/chp.toml`, recorded in
runs/signoff_pass1.rst and runs/signoff.csv) ended with SIGNOFF PASS on the routed GDS, with both modes (func and
shift) timed at SS, TT and FF on extracted parasitics. The run was made on the flow of commit 0ea1c2f with the
synthesis stage output of 69d5262, which leaves the netlist byte for byte unchanged. Every figure that rests on the
SRAMs' typical-only timing views or on their specified power is an estimate.

The RTL is frozen at commit d5459c0. A later RTL change needs a reason from a sign-off report, a design review
finding or a failing test.

## Targets

| target | limit | measured | commit | run |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none pending | 0ea1c2f | chp |
| snapshot period (virus run) | at most 48,000 cycles | 28,512 | 0ea1c2f | chp, bench `+test=virus` |
| longest solve | at most 290 cycles | 190 | 0ea1c2f | chp, FIGURE solve_cycles of every bench run |
| bench runs on the RTL and the netlist | all pass | 10 of 10 on the RTL, 10 of 10 on the netlist from four start states | 0ea1c2f | chp (bench, gatesim) |
| line and branch coverage | at least 90% | 99.47% of lines, 98.92% of branches | 0ea1c2f | chp (coverage) |
| mutants caught | at least 85%, control 70% | 90%, control 90% (5 survivors change no port, runs/signoff_pass1.rst) | 0ea1c2f | chp (mutants) |
| cells at synthesis | about 80,000 | 80,701 counted by sign-off (80,218 logic cells, 14,940 registers) | 0ea1c2f | chp (size) |
| setup, both modes, SS/TT/FF, extracted | not negative | +30.4 ps (func SS), +134.4 (func TT), +151.0 (func FF), +496.5 (shift SS) | 0ea1c2f | chp (slack) |
| hold, both modes, SS/TT/FF, extracted | not negative | +5.9 ps at FF, +14.2 ps at SS | 0ea1c2f | chp (slack) |
| clock skew and slew | port registers within 40.7 ps of the mean, slew at most 60 ps | 11.7 ps, 31.7 ps | 0ea1c2f | chp (clocks) |
| insertion delay and skew over all registers | reported | clk 371.8 ps mean, 24.5 ps skew at SS (208.9 and 22.6 at FF); hclk 109.5 and 3.7 | 65663a2 | `make clock-report` on the build of chp |
| static IR drop at virus power (estimate) | at most 2.4% a rail | VDD 1.83% (12.8 mV), VSS 1.67% (11.7 mV), at 166.4 mW | 0ea1c2f | chp (power, ir); maps in runs/ |
| DRC and LVS on the GDS | no marker beyond the stock rules, no open or short | 0 violations, LVS clean | 0ea1c2f | chp (drc, lvs) |
| router violations and overflow | 0 | 0 violations, no global overflow | 0ea1c2f | chp (routing), `make route-check` |
| utilization of the notched outline | from 63% (placed) to 72% | 63.3% placed, 64.4% routed | 0ea1c2f | `make check-floorplan`, `make check-routed` |
| SLVT share | at most 25% of cells | 5.1% placed, 23.1% routed | 0ea1c2f | `make check-floorplan`, `make check-routed` |
| hold buffers on macro inputs | up to 3,900 | about 1,220 (5,716 in all) | 0ea1c2f | runs/signoff_pass1.rst |
| scan shift through all 16 chains of the routed netlist | every bit out as shifted in | pass, 14,940 flops | 65663a2 | `make scan-shift` |
| routed netlist equal to the RTL | proved | equivalent (scan_en held at 0) | 65663a2 | `make eqcheck` |
| four-state reset check | no control output unknown after reset | pass | 65663a2 | `make reset-check` |
| hand-off views | built and consistent | LEF, netlists, SS/TT/FF Liberty and SPEF, SDC; check passes | 65663a2 | `make handoff` |

## Use

The test command, which CI runs, is `make test`: the model's tests, the sign-off's lock, design, bench, mutant and
coverage checks, synthesis and the layout at full size through placement, the early sign-off on the placed DEF, the
floorplan check, then the clock tree, routing and the ECO stage, the route check (router violations, setup, hold and
electrical limits on extracted wires), the sign-off's placement, macro, grid and routing checks on the routed
database, the scan shift of the routed netlist and its equivalence with the RTL.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the project's own checks (scan shift, the
four-state reset check, the floorplan, Vt and scan checks on the placed and routed block, the clock report), writes
the hand-off views into build/handoff, and then runs the whole sign-off. Its parts took about 40 minutes together on eight cores when run one by one
and is not part of CI. build/ is a plain folder in a clone; it may be a link to a larger disk.

Needed on the machine: the ASAP7 kit and OpenROAD flow scripts ($FLOW_HOME), OpenROAD, KLayout's Python module,
Verilator, Python 3 with pytest and numpy, and the sign-off command `signoff`, which is the project's sign-off.
The tool-specific parts (synthesis script, make include, router hooks, simulation and equivalence runners, tool
versions and which tool runs each step) are in tools/.

## Open points

- The locked size limit plans 160,000 cells, where the specification's requirement is about 80,000; the design
  is sized to the requirement (runs/sizing.rst).
- The memory clock pins lead the registers that feed them by -10 to 23 ps at SS (mean 3), not the planned 30 ps;
  hold into the memories is met by repair buffers instead (the design review, R12).
- SLVT reaches 23.1% of the routed cells against the 25% limit, because the repairs behind the tree choose it.
- The timing models carry no derates and hold functional mode only; the abstract's SIZE is the bounding box, with
  the notch left free of obstructions.
- The scan-shift simulation has zero delays, so it shows connectivity, not shift timing (which the shift mode's
  sign-off covers). DRC runs on 171 of the die's 851 windows of 10 um.

## Layout of the repository

| folder | holds |
|---|---|
| doc/ | the plan (specification), the interface, the design review, layout pictures |
| rtl/ | the RTL, one module per file |
| model/ | the bit-exact reference model and its tests |
| tb/ | the testbench, its reference model, the scan-shift testbench, and simulation models of the macros and the clock-gate cell |
| tests/cases/ | vectors generated by the model, with their generator |
| constraints/ | one SDC a mode (func, shift) |
| flow/ | the layout stages (floorplan, power grid, scan, placement, clock tree, routing, ECO), the GDS merge and the hand-off views |
| scripts/ | the floorplan and scan check, the clock report, the view check, the macro power views, the drop maps |
| signoff/ | the sign-off configuration, the bump feed points (generated by flow/pdn.tcl), the locked limits and the pending list |
| runs/ | the runs table, their records and runs/signoff.csv |
| tools/ | everything that names the team's tools |
