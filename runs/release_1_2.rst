Release 1.2
===========

Release 1.2 is a new implementation of release 1.1.1's function for power (the plan, Release 1.2): the synthesis of
the frozen RTL with eco/predictions.patch, on release 1.0's outline, pins, memories, bumps and grid, with a new
placement, clock tree, scan chains, local straps and routing. Its stages run in build/r12 (flow/r12.mk), its
sign-off is signoff/chp_r12.toml (chp-r12), and the frozen flow and ECO stage are unchanged.

Breakdown of release 1.1.1
--------------------------

The virus power of release 1.1.1 by class, from the sign-off's per-instance table of run chp-eco1-4d8
(``make power-breakdown``, scripts/power_breakdown.py). The classes add up to the run's power less the memories'
charge (63.205 mW) to the microwatt. The memories' lines in that table hold 4.3 mW (0.8 switching of their outputs,
3.5 leakage), inside the 100.3 mW that the sign-off charges them at their specified power.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - registers RVT / LVT / SLVT
     - 13,053 / 1,028 / 909
     - 19.64 / 1.61 / 1.86
     - 2.65 / 0.38 / 0.43
     - 0.004 / 0.003 / 0.030
     - 22.29 / 1.99 / 2.32
   * - clock buffers above the leaves, levels 0 to 7
     - 157
     - 0.76
     - 1.43
     - 0
     - 2.19
   * - clock leaves (577 of them at levels 7 and 8)
     - 592
     - 2.98
     - 4.96
     - 0
     - 7.94
   * - clock buffers to memories
     - 27
     - 0.14
     - 0.55
     - 0
     - 0.69
   * - clock gates
     - 4
     - 0.005
     - 0.003
     - 0
     - 0.008
   * - hold buffers: memory inputs / scan hops / short register paths
     - 563 / 985 / 2,162
     - 0.01 / 0.19 / 0.02
     - 0.03 / 0.05 / 0.01
     - 0
     - 0.04 / 0.23 / 0.03
   * - other logic RVT / LVT / SLVT
     - 44,371 / 22,685 / 5,801
     - 4.39 / 3.87 / 0.80
     - 7.80 / 5.26 / 3.25
     - 0.004 / 0.020 / 0.066
     - 12.20 / 9.15 / 4.12
   * - standard cells
     - 92,310
     - 36.28
     - 26.80
     - 0.127
     - 63.21

The 458 BUFx12f leaves drew 7.7 mW, 2.9 mW of it inside the cells. The register clock pins (0.48 fF each, 7.2 pF in
all) draw about 4.3 mW of the leaves' switching wherever the leaves stand, and a register's internal power does not
follow its clock slew (SDFHx1's clock pin takes 0.50 fJ a fall from 5 to 80 ps of slew). Leakage of all standard
cells is 0.13 mW (RVT 0.009, LVT 0.023, SLVT 0.096). The 3,710 hold buffers draw 0.3 mW, so their count, not their
power, is the target.

The hold buffers by path class on release 1.1.1's routed database with the sign-off's FF parasitics
(scripts/hold_buffers.tcl; a chain is followed through plain buffers and inverters to the pin it ends on, so 456
buffers that reach a memory through an inverter count for the memory inputs, where the floorplan check counts them as
other paths):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - paths
     - skew met at FF (ps, min / median / max)
   * - memory inputs
     - 563
     - 398
     - -44.3 / -27.5 / +3.7
   * - scan hops
     - 985
     - 480
     - -15.2 / +1.0 / +15.0
   * - clock-gate enables
     - 0
     - 0
     -
   * - short register paths
     - 2,162
     - 681
     - -10.1 / +1.7 / +12.0

Scan hops by the tree level where their two clocks meet (root buffer level 0): 793 of the 985 buffers (327 of 480
hops) serve hops across a clock gate that meet at level 1, 119 more hops across a clock gate at levels 2 to 4; 64
hops without a gate between them meet at levels 1 to 6 (71 buffers), 13 start at a scan input port (48 buffers), and
none serves two registers of one leaf. The memory inputs meet the memory clock lead (about 30 ps at FF), which their
buffers answer; the short register paths are chains of three on average, on paths with little skew.

Levers
------

- Clock network, chosen: the leaves are most of the tree's power, and a BUFx12f leaf spends more inside the cell than
  its wire costs. BUFx8 leaves of up to 30 registers within 50 um (flow/r12/settings.tcl).
- Scan chains by clock subtree, chosen: 793 scan-hop buffers sit on hops across clock gates, which depth-first
  chains avoid.
- Threshold before the only hold repair, chosen: the hold repair of release 1.0 came before its last sizing, and the
  kit's delay cells take one cell where a buffer chain took three.
- Hold repair by class: the remaining buffers are few (below), so no per-class margin was set; the memory clock lead
  stays, since it serves the memory inputs as before.
- Downsizing, tried and left out (development runs below).

Development runs
----------------

Each layout run below took 4 to 12 minutes at eight threads on the development build; power estimates are
scripts/power_estimate.tcl on the layout, with the per-pin activity of release 1.1.1's sign-off run at the registers
and memories and propagated elsewhere (so they compare layouts of one netlist, not absolute figures). Power
figures named "sign-off" come from ``signoff run signoff/chp_r12.toml --only power`` on that layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - decided
   * - cts-x12
     - release 1.0's tree stage with leaves clustered (30 sinks, 60 um), BUFx12f leaves
     - clock buffers 11.32 mW estimated at global route (release 1.0's tree 11.34), 696 buffers
     - clustering alone does not pay
   * - cts-x8s30
     - BUFx8 leaves, 30 sinks
     - clock buffers 9.50 mW, 662 buffers, register clock slew at TT 31.7 ps mean, 44.6 ps max, registers'
       power unchanged (26.65 against 26.68)
     - taken, with 50 um
   * - cts-x6s20
     - BUFx6f leaves, 20 sinks within 40 um
     - clock buffers 10.87 mW, 1,087 buffers
     - left
   * - r12a
     - the whole flow: chains from the tree, threshold stage (floor 20 ps), one hold repair with delay cells
     - routed setup +13.5 ps, hold +6.9 ps, 802 hold buffers (15 on scan hops), SLVT 3.8%; sign-off 160.68 mW
       (run r12-dev1): clock buffers 8.84, registers 26.34, hold buffers 0.01, other logic 25.17 mW
     - base of the release; the final repair aims setup at 20 ps
   * - router's power recovery
     - repair_timing -recover_power with setup margins of 0, 5 and 20 ps on the routed block
     - no cell changed in any of the three
     - own threshold stage
   * - r12-down
     - the threshold stage also downsizes cells with 40 and 20 ps of headroom (7,566 cells)
     - setup fell to -5.5 ps on extracted wires, slew misses on 815 pins, repaired back by the final stage;
       sign-off 160.59 mW (r12-dev2)
     - left out: 0.1 mW for a stage whose check missed the setup loss
   * - place-routability
     - placement without routability mode
     - the same placement (DEF byte-identical): the mode never engaged
     - left
   * - place-no-setup
     - placement without its setup repair
     - 6,386 repair buffers instead of 6,148 (they come from the timing-driven placement's own repair), and the
       strap stage failed its grid connectivity check on that placement
     - left
   * - merge
     - two leaves under one parent merged where all their paths keep 30 ps at SS, up to 40 sinks
     - 404 leaves qualify, 4 pairs fit under 40 sinks
     - left
   * - floor16
     - threshold floor 16 ps, final setup aim 17 ps
     - no change in the estimate (130.38 against 130.39 mW), routed setup +15.2 ps
     - left: margin lost for nothing measurable

Implementation
--------------

Clock network. The tree builder now clusters the registers into leaves of at most 30 within 50 um and drives each
with a BUFx8 (flow/r12/cts.tcl, flow/r12/settings.tcl). At the tree stage, with global-route parasitics and the same
activity, the clock buffers fell from 11.3 to 9.5 mW; clustering with BUFx12f leaves alone gave 11.3 and BUFx6f leaves
of 20 gave 10.9, because a smaller buffer needs more leaves for the same slew and the leaf buffers' energy per sink
stays about the same. What pays is a buffer no larger than the load needs. Each clock buffer then takes a spacing of
5.4 um times its estimated power over 16.9 uW (release 1.0's mean leaf), between 2.7 and 10.8 um, so that a large
buffer keeps its neighbours further off and a small one may stand nearer (5_clock_spacing.txt in the build folder,
judged by ``make check-routed-r12``). The ingress capture registers needed no move: on the new tree they arrive from
2 ps before to 16 ps after the registers' mean at SS, where release 1.0's arrived 63 ps early.

Scan chains. The tree stage lists the scan flops depth first through the clock tree, nearest child first, cuts the
clk list into the 15 core chains at the unit boundary within 3% of an equal share whose sides meet highest in the
tree, and stitches them again with each chain's own ports and port buffers; the hclk flops keep chain 15. On the
development build, 9,678 hops share nine nets from the port (one leaf) and 4,862 eight, 163 seven, and 246 hops meet
at three to six nets (most of them the hclk chain, whose tree is shallow). The chain lengths are 950 to 1,010 on clk
and 242 on hclk.

Threshold stage. On the routed block with extracted wires, cells move to a slower threshold in four rounds (60, 35,
20 and 10 ps of headroom above a 20 ps setup floor at SS); after each round the wires are extracted again and any
swapped cell with a pin under the floor goes back. Cells whose outputs have under 10 ps of hold at FF keep their
threshold (46 on the development build, since no hold buffer exists yet). On the development build 16,943 cells
moved (RVT 198,669, LVT 35,683, SLVT 10,470 of all instances after, fill included) and setup stood at +13.6 ps, set by
paths that were under the floor before the stage. The router's own power recovery changed no cell with setup margins
of 0, 5 or 20 ps. Downsizing in the same stage (7,566 cells) gained 0.1 mW in the sign-off's power run but left
-5.5 ps of setup on extracted wires that its check had not seen, and is left out.

Hold repair. The route stage repairs setup and slew only; the one hold repair comes after the threshold stage, on
extracted wires at both corners, to 1 ps of hold, with the kit's delay cells HB1xp67 to HB4xp67 allowed to it alone
(allowed also to the slew repair, they had replaced input buffers and left slew misses). The setup repair after it
aims at 20 ps at SS. No buffer is removed by it, since none stood before.

New checks seen to fail
-----------------------

- ``make check-routed-r12``: with MAX_HOLD_BUFFERS=100 it failed ("hold buffers 772 in all, at most 100") and an
  unreadable line in the spacing table stopped it with exit 1.
- ``make r12-footprint`` (scripts/compare_macros.py): a DEF with one memory row moved by 1 um failed (8 memories
  differ).
- ``make compare-views``: a pending row for a group that does not fail (egress_out) failed the comparison.
- ``make hotspots-fixed``: a raised pin in a bin that was cool failed, as did truncated and missing tables.
- scripts/power_breakdown.py: a truncated table, a renamed column, swapped columns and a sum 1 mW off each failed.
- scripts/hold_buffers.tcl: with release 1.0's chain file on release 1.1.1's database it failed on the hop that
  differs.
- scripts/power_estimate.tcl: an unreadable activity line stopped it with exit 1.
- tools/scan_shift.sh: before it took delay cells as buffers, its chain trace reported 13 faults on release 1.2 where
  the shift simulation passed; the trace is kept strict for every other cell.

The release build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e99a999 with an empty build/ took 147 minutes
and ended with exit 2, on ``make r12-hotspots`` alone (below). It rebuilt release 1.0's routed DEF (md5 e33285fb)
and release 1.1.1's ECO DEF (md5 303de095) byte for byte and gave SIGNOFF PASS for release 1.0 (run chp-e99, 28
passed) and release 1.1.1 (run chp-eco1-e99, 30 passed with the frozen table, 20 goals and 5 faults). Release 1.2's
routed DEF is md5 b6a32fa6, the same in the development build and in CI's clean clone, at eight threads. Its own
checks passed: the route check (0 router violations, setup +20.0 ps and hold +6.9 ps on extracted wires, no limit
violated), the floorplan check (21 of 21, hold buffers 802 with 15 on shift paths, SLVT 3.8%, utilization 63.7%,
no clock buffer pair closer than its own spacing), the memories' places (27 of 27 as release 1.1.1), the scan shift
of all 16 chains, the four-state reset check of the patched bench, and equivalence with the patched RTL (scan_en at
0). The sign-off of release 1.2 (run chp-r12-e99) gave SIGNOFF OPEN: 29 checks passed, the lock compared 30 files,
the frozen table kept ports, pins, pin order and outline, and of its five goals the power goal is open::

    power_mw  fail  160.7 (at most 160)  pending
    setup_slack_func_SS_ns  pass  0.02008 (at least 0.015)
    drop/VDD 1.5321 % (at most 2.4), 10.7 mV at _099685_ (112.131, 143.91)
    drop/VSS 1.4116 % (at most 2.4), 9.88 mV at u_tap_store.g_macro[4].u_ram.u_macro (355.688, 140.016)
    SIGNOFF OPEN chp-r12 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The hand-off views of the three releases were built and checked (release 1.2 into build/handoff, manifest from
e99a999), ``make compare-views`` passed both comparisons (release 1.1.1 against 1.0 with its two pending groups,
release 1.2 against 1.1.1 as a report: the abstract and ports equal), the chain descriptions passed against their
netlists, and ``make power-breakdown`` passed on both releases (each sum within 0.001 mW of its run).

With the release bars on the same build (run release-r12-e99, ``--release``, 37 minutes), chp-r12 gave SIGNOFF
FAIL on the power goal alone, since the bars take no pending item: 30 checks passed, among them the lock and the
record (19 of 19 figures within their bars)::

    SIGNOFF FAIL chp-r12 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Before and after
----------------

Release 1.1.1 from runs chp-eco1-4d8 and its build, release 1.2 from run chp-r12-e99 and the build of e99a999.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - power at the virus load
     - 163.51 mW
     - 160.70 mW
   * - logic (power less the memories' charge)
     - 63.21 mW
     - 60.38 mW (-4.5%)
   * - sign-off groups: clock, sequential, combinational
     - 10.83, 26.60, 25.77 mW
     - 8.84, 26.37, 25.18 mW
   * - setup func SS / TT / FF
     - +15.0 / +121.9 / +141.8 ps
     - +20.1 / +125.9 / +146.3 ps
   * - setup shift SS / TT / FF
     - +544.7 / +629.8 / +675.7 ps
     - +506.1 / +601.1 / +652.7 ps
   * - hold SS / TT / FF (both modes)
     - +18.7 / +10.1 / +6.4 ps
     - +20.4 / +12.8 / +7.3 ps
   * - clock slew (sign-off, TT)
     - 27.7 ps
     - 40.6 ps
   * - register clock slew at TT, mean / max; at SS
     - not reported then
     - 30.5 / 41.2 ps; 44.8 / 59.0 ps
   * - clock skew, port skew (sign-off)
     - 30.8, 12.8 ps
     - 37.1, 14.6 ps
   * - clk insertion delay mean and spread at SS (clock report)
     - 393.7, 28.5 ps
     - 375.9, 39.2 ps
   * - memory clock lead at FF
     - 8.4 to 43.2 ps (mean 29.6)
     - 6.3 to 43.1 ps (mean 31.3)
   * - clock buffers
     - 776
     - 665
   * - hold buffers in all, memory inputs, scan hops, other
     - 3,710: 563, 985, 2,162 (by chain end)
     - 802: 72, 24, 706 (by chain end)
   * - SLVT share of cells
     - 6.6%
     - 3.8%
   * - static drop at the virus load, VDD / VSS
     - 1.39% / 1.43%
     - 1.53% / 1.41%; without local straps 1.57% / 1.53% (run r12-bare-ir)
   * - static drop at 1.25 times the virus load
     - 1.74% / 1.79%
     - 1.92% / 1.76%
   * - hot spots against 8.79 mV VDD and 8.91 mV VSS
     - 21 bins (16 VDD, 5 VSS)
     - 11 bins, 9 of them new (8 VDD, 1 VSS); without straps 31 bins, 23 new
   * - wire, routed
     - 934,758 um
     - 938,480 um
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

Power after, by class (run chp-r12-e99, ``make power-breakdown``; the classes add up to 60.379 mW, the run's power
less the memories' charge):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1.1 (mW)
     - release 1.2 (mW)
   * - registers RVT / LVT / SLVT
     - 22.29 / 1.99 / 2.32
     - 23.09 / 1.57 / 1.70
   * - clock buffers above the leaves
     - 2.19
     - 1.16
   * - clock leaves
     - 7.94 (592 buffers)
     - 6.97 (561 buffers, 546 BUFx8 at level 6)
   * - clock buffers to memories
     - 0.69
     - 0.70
   * - hold buffers
     - 0.30
     - 0.01
   * - other logic RVT / LVT / SLVT
     - 12.20 / 9.15 / 4.12
     - 17.37 / 5.22 / 2.58
   * - standard cells
     - 63.21
     - 60.38

The clock network gave 2.0 mW (leaves 0.97, the levels above 1.03), the hold buffers 0.29 mW and the other logic
0.30 mW; the registers drew 0.23 mW less, with the threshold
mix (fewer LVT and SLVT registers). The register clock pins and the data switching, which the function and the bench's workload fix, make up the
rest, so the goal of 160.0 mW is 0.70 mW away.

Hold buffers after, by class on release 1.2's database with the sign-off's FF parasitics (run chp-r12-e99):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - paths
     - skew met at FF (ps, min / median / max)
   * - memory inputs
     - 72 (563)
     - 68 (398)
     - -35.4 / -23.4 / +2.0
   * - scan hops
     - 24 (985)
     - 16 (480)
     - -6.4 / +1.2 / +9.8
   * - clock-gate enables
     - 0
     - 0
     -
   * - short register paths
     - 706 (2,162)
     - 483 (681)
     - -6.4 / +4.1 / +32.1

Scan hops by the tree level where their clocks meet, release 1.2 (release 1.1.1 in parentheses): from a scan input
port 6 paths and 12 buffers (13, 48); across a clock gate 3 paths and 4 buffers (403, 912); without a gate at
levels 2 to 5, 7 paths and 8 buffers (64, 71). The delay cells carry most of the other classes with one cell a path
(1.06 buffers a memory input path against 1.41, 1.46 a short register path against 3.17).

Drop without and with the local straps, both at the virus load and with the same flow from the tree on (run
r12-bare-ir for the layout without straps, 160.67 mW; run chp-r12-e99 with them, 160.70 mW): the worst VDD pin goes
from 10.97 to 10.72 mV and the worst VSS pin from 10.74 to 9.88 mV, and the bins above release 1.1.1's thresholds
from 31 to 11. The straps take the tiles that release 1.0's rule picks by estimated power; the worst VDD bin of
release 1.2 (x 110 to 115 um, y 140 to 145 um, dense logic between the history memories) and the bins at the memory
clock buffer clkbuf_memory_23 are not among them.

What failed or went unchecked
-----------------------------

- The power goal of chp-r12 is open: 160.70 mW against 160.0. The logic power is 4.5% below release 1.1.1's, not 5%.
  Both stand in signoff/pending with their figures; chp-r12 is SIGNOFF OPEN, not PASS.
- ``make r12-hotspots`` fails: nine 5 um bins lie above release 1.1.1's thresholds where release 1.1.1 had none
  (signoff/pending, r12-hotspots). No layout was tried against them in this release, so the rule of three attempts
  has not been met for this item.
- The plan lets a leaf take more sinks only where its paths keep 30 ps at func SS. Release 1.2 clusters every leaf
  to 30 sinks; merging leaves under that rule was tried and found 404 eligible leaves but only 4 pairs that fit
  under 40 sinks, and was left out. The register clock slew at TT averages 30.5 ps but reaches 41.2 ps, above the
  35 ps the plan keeps near.
- The threshold stage guards cells by their hold slack before any hold buffer exists, so the guard takes 46 cells.
  It moves thresholds only; downsizing was left out after its check missed a setup loss whose cause was not found.
- There is one hold repair, so no hold buffer was removed by a later one; the count fell from 3,710 to 802 because
  the chains, the single repair and the delay cells needed fewer.
- Development power figures other than the sign-off runs are estimates that propagate activity from the registers
  and compare layouts of one netlist only.
- The strap stage of release 1.0 failed its grid connectivity check on one trial placement (placement without its
  setup repair); release 1.2's placement is release 1.0's stage and passed.
