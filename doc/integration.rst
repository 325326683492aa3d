=================================================
chp sounding channel predictor, integration notes
=================================================

The block ``chp`` predicts the sounded channel of each user one sounding period ahead for one 16-antenna group of
a 64T64R radio, and the chip carries four instances of it. Snapshots arrive from the SRS channel estimator on a
128-bit AXI4-Stream at the west edge, predictions leave for the precoder on a second 128-bit AXI4-Stream at the
notch, and a 32-bit AHB-Lite port on the south edge carries the configuration and status. The block is one flat
ASAP7 macro with 27 SRAM macros. The core clock clk runs at 1.2288 GHz (813.8 ps) and the register port clock
hclk at 400 MHz, asynchronous to it. The function, the registers and the reset outcomes are specified in the plan
and the interface.

Every instance is the same hardened block, handed over as the views listed under Hand-off views. Figures from a run
stand in tables that name the run, so that a later sign-off can replace them row by row. Run chp is the whole
sign-off of release 1.0, made by ``make signoff`` on a clean checkout of commit 625b54f (record "Release 1.0"), and
the hand-off figures come from the views that the same ``make signoff`` wrote from that run. Figures that rest on the SRAMs' typical-only timing views or on their specified power are estimates
and are marked so.

Release 1.2.1
=============

Release 1.2.1 replaces release 1.2 in build/handoff (``make handoff``, RELEASE 1.2.1 by default). It has release
1.1.1's function, registers and ports and release 1.2's footprint: the outline, pins, pin shapes and their order,
the memories' places and the power grid with its bump feed points are unchanged (the frozen table of chp-r12 and
``make r12-footprint``). Its synthesis gates register clocks below the engine gates, and its layout adds spare cells
and straps placed from measured power (the plan, Release 1.2.1), so the chip takes new timing models, SPEF,
integration constraints, drop map and chain description, and a list of spare cells.

For the chip:

- Power and drop: the block draws 158.74 mW at the virus load (release 1.2: 160.70; release 1.1.1: 163.51), of which
  the memories are charged 100.36 mW at their specified power, so 58.38 mW is logic. The worst static drop is
  1.39% on VDD and 1.40% on VSS (1.74% and 1.75% at 1.25 times it; release 1.2: 1.53% and 1.41%) at that load. The chip's grid should be judged with release 1.2.1's drop map (ir_map.png, ir_drop.csv).
  Estimates, since they rest on the memories' specified power.
- Clock gates: 108 ICGx1 gates of synthesis stand below the four engine gates, named clockgate$_N, none with an
  engine gate's instance name. Every gate's test enable is on scan_en, so all gates are open in shift. The clk
  registers' mean insertion delay at SS is 393.5 ps and their spread 145.3 (the spare flops, behind their gate and a buffer, set it; the port registers stay within 31.0 ps of the mean) ps.
- Scan chains: the 16 chains hold the 14,990 design registers and 112 spare flops, in the order of the clock tree.
  The chip's test patterns must be generated again from release 1.2.1's chp_scan_chains.txt. A spare flop loads 0
  while the core reset is held, so its scan bits read 0 after a reset.
- Spare cells: 56 groups of INVx1, INVx2, two BUFx2, NAND2x1, NAND2x2, NOR2x1, NOR2x2, AOI21x1, OAI21x1, XOR2x1,
  AO22x1, two SDFHx1 and an ICGx1, with inputs on tie cells and outputs open, listed with their places in
  chp_spare_cells.tsv for a metal-only ECO. The logic spares and their ties are marked dont_touch in the database,
  so an ECO must clear that mark on the cells it uses.
- Timing at the edge: every port register stays within 31.0 ps of the clock's mean at SS, under the 40.7 ps that the
  port budgets allow. The timing models of release 1.2.1 were not compared with release 1.1.1's in this release
  (``make compare-views`` writes that comparison into build/compare_views_1.2.1.txt).

Release 1.2
===========

Release 1.2 replaces release 1.1.1 in build/handoff; release 1.1.1's views are built into build/handoff-1.1.1
(``make handoff RELEASE=1.1.1``). It has release 1.1.1's function, registers and ports, and the same footprint: the
outline, pins, pin shapes and their order, the memories' places and the power grid with its bump feed points are
release 1.0's (the frozen table of chp-r12 and ``make r12-footprint``; ``make compare-views`` finds chp.lef and the
ports of chp.v equal). The placement, clock tree, scan chains, local straps and routing are new (the plan, Release
1.2), so the chip takes new timing models, SPEF, integration constraints, drop map and chain description.

For the chip:

- Every scan chain is new in membership and order: each holds the registers of whole clock subtrees in the order of
  the tree. The ports, the shift clocks (chain 15 on hclk) and the count of 14,990 registers stay; the clk chains
  hold 950 to 1,010 registers (release 1.1.1: 980 to 994) and chain 15 holds 242. The chip's test patterns must be
  generated again for all 16 chains from release 1.2's chp_scan_chains.txt, and the longest chain, 1,010 flops,
  loads in about 10.1 us at 100 MHz. ``make chain-changes`` writes the change from release 1.1.1 into
  build/chain_changes_1.2.txt.
- The clock arrives later and with more spread at the registers: the clk mean insertion delay is 375.9 ps at SS,
  267.1 at TT and 205.6 at FF (release 1.1.1: 393.7 at SS), the spread over all registers 39.2 ps at SS (28.5), and
  the register clock slew 30.5 ps mean and 41.2 ps at most at TT. The port registers stay within 18.9 ps of the mean,
  under the 40.7 ps that the port budgets allow. The memory clocks lead their feeding registers by 6.3 to 43.1 ps at
  FF (mean 31.3).
- Power and drop: the block draws 160.70 mW at the virus load (release 1.1.1: 163.51), of which the memories are
  charged 100.32 mW at their specified power, so 60.38 mW is logic (63.21). The worst static drop is 1.53% on VDD
  and 1.41% on VSS at that load (release 1.1.1: 1.39% and 1.43%), 1.92% and 1.76% at 1.25 times it; the hot spots
  move (nine 5 um bins above release 1.1.1's thresholds that release 1.1.1 did not have, 19 of its 21 below), so
  the chip's grid should be judged with release 1.2's drop map (ir_map.png, ir_drop.csv). Estimates, since they rest
  on the memories' specified power.
- Timing at the edge: the timing models change in every port group (``make compare-views``, build/compare_views_1.2.txt,
  117 of 126 port checks moved by more than 2 ps). Every slack stays positive. The groups that lost most at func SS
  are egress_ready (setup 22.7 ps, was 57.0; m_axis_tready to the egress read select), ingress_ready (26.3, was 44.7;
  rst_n to s_axis_tready), scan_out (30.4, was 130.5; the chains now end where their subtrees end, far from their
  ports) and the hresetn crossing into the core synchronizer (838.3, was 925.2). The chip's port budgets are
  unchanged, since the port registers stay within 18.9 ps of the clock's mean at SS.

Release 1.1.1
=============

Release 1.1.1 replaces release 1.1. It has the same function, registers and ports as release 1.1, and is made by the
same ECO on release 1.0's routed database with the new registers placed beside their clock leaves (the plan, Release
1.1.1). For the chip, it differs from release 1.1 in two ways:

- The timing at the block's edge is nearly back to release 1.0's: the clock and port skew are within 2 ps of
  release 1.0, and so are the port groups of the timing models, except two groups whose paths pass the ECO's logic
  and two that miss by a few ps, register_out and core_reset (all four under Release 1.1.1 views).
- The new registers stand elsewhere in the scan chains, so the chip's test patterns for chains 8 to 11 and 15 follow
  release 1.1.1's chain description, not release 1.1's.

Each hand-off now holds chp_scan_chains.txt: for each chain its scan_in, scan_out, shift clock and length, then its
registers in shift order from scan_in. ``make handoff`` checks it against the release's netlist by following SI and
QN from each scan_in to its scan_out, and the manifest lists it. ``make chain-changes`` writes the differences between
two descriptions into build/chain_changes.txt, with each added or removed run's shift positions and neighbours.

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - 8
     - 984
     - 996
     - 984
   * - 9
     - 981
     - 985
     - 994
   * - 10
     - 980
     - 980
     - 988
   * - 11
     - 981
     - 998
     - 993
   * - 15 (hclk)
     - 225
     - 242
     - 242

The other chains keep release 1.0's lengths (980 or 981). From release 1.0, release 1.1.1 adds the 50 registers in
44 runs of one to four on chains 9, 10, 11 and 15; every release register keeps its order. Each new register stands
between the two registers of its clock nearest to it, 3.1 um away at most. From release 1.1, the 16 clk status bits
left chain 8 (which is release 1.0's again) for chains 9 (13) and 10 (3), 5 of the counter's 16 registers moved from
chain 11 to chain 10 and the other 11 and the handover register stand elsewhere in chain 11, and the 17 hclk registers
stand elsewhere in chain 15 (228 positions differ there). The longest
chain, 994 flops, loads in about 9.9 us at 100 MHz.

Release 1.1.1 views
-------------------

``make compare-views`` compared the views of release 1.1.1 with those of release 1.0 from one ``make signoff``
(runs chp-4d8 and chp-eco1-4d8 of commit 4d88725, build/handoff-1.0 against build/handoff; the port groups
judged as at d85062f). The abstract (387 pins, their shapes, the obstructions and SIZE) and the netlist's 25 ports are
equal. In every timing model the pins and their directions are equal and the 748 arcs are the same arcs; 26 input
and output capacitances moved by at most 0.008 fF. The drop table moved by 0.01 mV at most, and the clock reports by
1.2 ps at most in a mean arrival (the egress port registers at SS; hclk, which gained 17 sinks, by 1.1 ps).

The port groups of the models are judged within 2 ps of release 1.0, except the groups whose paths now pass the
ECO's logic. At func SS:

.. list-table::
   :header-rows: 1

   * - port group
     - release 1.0 slack (ps)
     - release 1.1.1 slack (ps)
     - worst path of release 1.1.1, and what the ECO changed on it
   * - egress_ready setup (passes new logic)
     - 59.2
     - 57.0
     - m_axis_tready to u_egress.count[1], a release path; the net behind m_axis_tready's input buffer also feeds
       the buffer of the new handover register. At FF the group's worst hold path is the new one, m_axis_tready to
       u_egress.last_taken, 35.2 ps (45.0 before, on a release path).
   * - register_reset setup (passes new logic)
     - 863.5
     - 843.6
     - hresetn to hrdata[11], through the OR term ahead of that register.
   * - register_out setup (a miss)
     - 994.3
     - 985.6
     - the hreadyout register to hreadyout, a release path. The read select of the OR terms reads that register
       through a new buffer, whose 0.5 fF on the register's 1.2 fF output costs 5.7 ps at SS; the register's leaf
       took one new sink (1.1 ps). 4.9 ps at TT, 3.7 ps at FF.
   * - core_reset hold at TT (a miss)
     - 50.5
     - 52.7
     - rst_n to m_axis_tvalid, a release path, 2.2 ps later: the gate that feeds m_axis_tvalid's output buffer also
       drives the buffer of the new handover register.

The other groups moved by 2 ps or less. The setup arcs of the address-phase inputs (haddr, hsel, htrans[1], hwrite,
hready), which now also reach the new select register through the decode of 0x020, grew at the slow end of their
tables (up to 172 ps at the largest slew and load for hwrite) while their groups' slack at the budgeted slew and
load moved by less than 2 ps. The models match the routed block within 2 ps in every compared group for both
releases.

Release 1.1
===========

This section describes release 1.1 as it was released; release 1.1.1 replaces it.

Release 1.1 adds one read-only register, PREDICTIONS at 0x020, which counts the predictions whose last beat was
handed over to the precoder (the interface, Registers). It is made as an ECO on the routed database of release 1.0,
so nothing changes at the block's edge: the ports, the pins and their shapes, the pin order, the outline and the
abstract are those of release 1.0, and every release cell keeps its place. The chip's software can read the count to
see a stalled or reset egress, and the reset and status-lag rules of the other counters apply to it.

For the chip, the changes are these:

- The register map has one more register. Reads of the other unlisted addresses still return 0, and writes to 0x020
  are ignored.
- The scan chains on clk and hclk are longer by the 50 added flops, as the table below gives. The scan ports and the
  shift timing budgets stay as they are.
- The timing models, the integration constraints and the drop map are rebuilt from the ECO database. Their
  differences from release 1.0 are listed under Release 1.1 views.

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
   * - 8
     - 984
     - 996
   * - 9
     - 981
     - 985
   * - 11
     - 981
     - 998
   * - 15 (hclk)
     - 225
     - 242

The other chains keep their lengths (980 or 981). The longest chain loads in about 10.0 us at 100 MHz.

Each new register is stitched in right ahead of a release register on its clock leaf, so the release registers keep
their order and the new ones stand in short runs between them. ``make chain-changes`` lists these runs chain by
chain, with their positions in shift order and the registers on either side, from the chp_scan_chains.txt of both
hand-offs into build/chain_changes.txt. The chip's test patterns must be generated again for chains 8, 9, 11 and
15.

``make signoff`` builds the views of release 1.1.1, which replaced release 1.1, into build/handoff-1.1.1 (build/handoff
until release 1.2), and those of release 1.0 into build/handoff-1.0 (``make handoff RELEASE=1.1.1`` and ``make
handoff RELEASE=1.0`` build them alone).

Release 1.1 views
-----------------

``make compare-views`` compared the views of both releases from one ``make signoff`` of commit 49b39df (runs chp-49b
and chp-eco1-49b, build/handoff-1.0 against build/handoff). The abstract (387 pins, their shapes, the obstructions and
SIZE) and the netlist's 25 ports are equal. In every timing model the pins and their directions are equal, 16 input
capacitances moved by at most 0.014 fF, and the 748 arcs are the same arcs. Their values moved as below, at SS
(the models at TT and FF move less). The integration constraints moved by the registers' mean clock arrival, 0.31 ps
at most, and the drop table by 0.01 mV at most.

.. list-table::
   :header-rows: 1

   * - port group, func SS
     - release 1.0 slack (ps)
     - release 1.1 slack (ps)
     - worst path of release 1.1, and what the ECO changed on it
   * - egress_out setup
     - 23.9
     - 12.2
     - rst_n to m_axis_tvalid (core_reset alike). The AND that sets the new handover register u_egress.last_taken
       reads m_axis_tvalid, and loads its gate with 8.5 fF instead of 1.8 fF.
   * - egress_ready setup
     - 54.1
     - 32.3
     - m_axis_tready to u_egress.count[1]. The same AND reads m_axis_tready behind its input buffer, whose load
       grew from 0.6 fF to 8.1 fF.
   * - register_reset setup
     - 857.4
     - 820.8
     - hresetn to hrdata[8], through the OR ahead of that register (42 ps). The input buffer of hresetn drives
       seven loads instead of four.
   * - register_out setup
     - 998.6
     - 968.6
     - hreadyout's register to hreadyout. The read select of the OR term reads that register, whose output slew
       grew from 37 ps to 62 ps.
   * - register_in setup
     - 877.1
     - 871.8
     - hwdata[15] to mu[2], the same path with no new cell or load on it. The path is referred to the mean clock
       arrival of hclk, which the new registers on its leaves moved by 1.6 ps, and its input buffer gained 0.5 fF
       of wire.
   * - scan_out setup
     - 149.2
     - 138.8
     - u_history.capture[833] to scan_out[1], the same path. The constraints take the register nearest the mean
       clock arrival of clk as the reference, and the register chosen changed, which cut the clock reconvergence
       credit from 23.5 ps to 14.4 ps. The model, which takes no such credit, moved by 0.7 ps.

Each group still meets its budget, and the models match the routed block within 2 ps in all 120 compared groups for
both releases.

Outline
=======

The outline is a 1.6:1 rectangle with its north-east corner removed. The notch, a quarter of the width by a third
of the height, is kept for the precoder's weight memory, which then sits next to the egress pins. Coordinates are in
micrometres from the lower-left corner of the block in R0.

.. list-table::
   :header-rows: 1

   * - vertex
     - x (um)
     - y (um)
   * - south-west
     - 0
     - 0
   * - south-east
     - 366.336
     - 0
   * - notch floor, east
     - 366.336
     - 153.36
   * - notch corner
     - 274.752
     - 153.36
   * - notch wall, north
     - 274.752
     - 228.96
   * - north-west
     - 0
     - 228.96

The height of 228.96 um is set in the floorplan settings, and the width and the notch follow from it as the
floorplan script rounds them (the width to 0.432 um, the notch height to 2.16 um). The bounding box is
366.336 x 228.96 um (83,876.3 um2), the notch 91.584 x 75.6 um, and the notched outline 76,952.5 um2.

The abstract gives SIZE as the bounding box, because the kit's technology LEF has no OVERLAP layer to carry a
notched outline. Its obstructions are cut to the outline, so M1 to M9 are blocked over the whole outline and free
over the notch. A chip placer that checks overlap against SIZE can report the precoder's memory in the notch as an
overlap, so that check must be made against the obstructions or the die area shape of the GDS instead.

Halo and keep-out
-----------------

The core stands 2.16 um inside the outline on every edge, the notch walls included, so no cell of the block lies
closer than that to its outline. No cell is placed in the notch, which the floorplan check holds the placed and the
routed block to, and the router treats the notch as an obstruction. Inside the block each SRAM has a halo of
1.08 um. The specification gives no halo around the block, so none is required beyond the chip's own spacing rules.
The estimator abuts the west edge, as the ingress budget assumes. The block's DRC covered its GDS alone, so the
spacing across its edges to the estimator, to the precoder's memory in the notch and to the other neighbours is
checked on the chip.

Orientation
-----------

The block is signed off in R0 only, and the views and coordinates in these notes are for R0. Any other orientation
is not checked and must be treated as a new sign-off. A mirror (MX, MY or R180) keeps each layer in its routing
direction, but it moves the notch, the pin edges and the bumps. It also puts the pins 0.024 um off the M4 and M5
tracks, because the outline is a whole number of 0.048 um pitches and the tracks are offset by 0.012 um. A quarter
turn (R90, R270 and their mirrors) cannot be used at all. The kit gives each metal layer one
routing direction, alternating from M1 (vertical) to M9 (vertical), so a turned block would lay its standard-cell
rows, its M4 and M5 pins and its M8 and M9 supply straps across the directions of their layers.

Pins
====

Signal pins are 0.192 um long and 0.024 um wide, on the kit's M4 and M5 tracks. The 385 signal pins below are the
same in the abstract, the netlist, the GDS labels and all timing models, which the view checks compare. VDD and VSS
are pins on M9 only.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - pitch (um)
     - pin centres (um)
   * - west
     - M4
     - s_axis_tdata[0] to [127], s_axis_tvalid, s_axis_tlast, s_axis_tready (131), from south to north
     - 0.192
     - y = 102.012 to 126.972, about the middle of the height
   * - notch wall (x = 274.752)
     - M4
     - m_axis_tdata[0] to [127], m_axis_tvalid, m_axis_tlast, m_axis_tready (131), from south to north
     - 0.192
     - y = 178.668 to 203.628, about the middle of the wall, with the pins from x = 274.464 to 274.656
   * - south
     - M5
     - rst_n, scan_in[0] to [15], scan_en, scan_out[0] to [15], clk, hclk, hresetn, hsel, haddr[0] to [11],
       htrans[0] and [1], hwrite, hsize[0] to [2], hready, hwdata[0] to [31], hreadyout, hresp, hrdata[0] to [31]
       (123), from west to east
     - 0.288
     - x = 226.812 to 261.948, below the predictor strip between the history bands and the notch wall

The ingress and south pins reach the outline. The egress pins stop 0.096 um short of the notch wall, because the
router takes the notch for an obstruction and a pin that reached the wall would break the M4 end-of-line spacing to
it. The precoder's wires therefore cross the last 0.096 um of the block's outline on M4 to reach them.

Supply
======

Bumps
-----

The supply enters from a bump array at 50 um pitch over the block, with VDD and VSS alternating in a checkerboard.
Bump centres lie at (25 + 50 i, 25 + 50 j) um, and a bump is VDD when i + j is even. Of the 35 bump sites over the
bounding box, the four over the notch belong to the precoder. The block takes its supply from the other 31, 16 on VDD
and 15 on VSS.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x (um)
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS, precoder
     - VDD, precoder
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD, precoder
     - VSS, precoder
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The column at x = 275 um lies 0.248 um east of the notch wall. Its two precoder bumps are therefore centred over the
notch, but about half of each 16 um pad lies over the block's M9 straps, which alternate VDD and VSS there. Those
pads must not be joined to the block's M9.

The M8 and M9 straps are 1.6 um wide and alternate VDD and VSS every 3.125 um, the first VDD strap on M9 lying 4.7 um
west of the first bump column. Each 16 um pad therefore covers two whole M9 straps of its net. The drop analysis
feeds each of these straps at five points 3 um apart under the pad, and drops the points that lie above the core in
the top row. This gives 148 feed points on VDD and 142 on VSS, which the power grid script writes and which are
handed over as bumps.toml.

Power and static drop
---------------------

The virus load is the testbench's power-virus run (``+test=virus``, seed 9), a steady PREDICT beside ABSORB with
all history slots full of random data, all lanes busy and each SRAM at its full functional access rate. Power is
taken over the window of that run that the bench reports, at TT (0.7 V, 25 C) in the functional mode. The SRAMs are
charged at the specified 4 mW (256x128), 3.5 mW (64x256) and 2 mW (128x64) at full rate, so the figures below are
estimates. The drop is quoted from the block's bumps, whose feed points are the sources of the analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power at the virus load
     - 163.4 mW (estimate)
     - run chp, 625b54f, sign-off power check
   * - of which the SRAMs
     - 100.3 mW (estimate)
     - run chp, 625b54f, sign-off power report
   * - of which the logic
     - 63.1 mW (estimate)
     - difference of the two rows above
   * - supply current at 0.7 V
     - 233.5 mA (estimate)
     - power over 0.7 V
   * - power and current at 1.25 times the virus load
     - 204.3 mW, 291.8 mA (estimate)
     - 1.25 times the rows above
   * - window of the virus run
     - 209,351 to 212,679 ns
     - run chp, 625b54f, bench figures virus_from_ns and virus_to_ns

The 27 SRAMs at their specified figures come to 96 mW. The sign-off's SRAM figure is 4.3 mW higher, since the
derived power views keep some power beside the specified figures, which was not broken down.

Static drop is linear in current, so the drop at 1.25 times the virus load is 1.25 times the measured drop. The
specification allows 3% a rail at 1.25 times virus power, 21.0 mV of 0.7 V, and the block's sign-off holds its drop
at virus power to 2.4% (16.8 mV), which is the same limit.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - source
   * - worst drop at the virus load, from the block's bumps
     - 1.39% (9.74 mV, estimate) at (167.3, 123.9) um
     - 1.43% (10.03 mV, estimate) at (355.7, 140.0) um, the supply pin of tap store memory 4
     - run chp, 625b54f, sign-off drop check, and ir_drop.csv
   * - mean drop over the rail's cell supply pins
     - 4.99 mV (estimate)
     - 4.45 mV (estimate)
     - ir_drop.csv of run chp, 625b54f
   * - worst drop at 1.25 times the virus load
     - 1.74% (12.17 mV, estimate)
     - 1.79% (12.53 mV, estimate)
     - 1.25 times the first row
   * - left for the chip of 3% at 1.25 times the virus load
     - 1.26% (8.8 mV)
     - 1.21% (8.5 mV)
     - 3% less the row above

The drop of the package, the bumps and anything of the chip between the bumps and the block adds to that of the
block. The chip's budget must therefore keep its part under the last row, on each rail and for each of the four
instances. The room left for the chip is set by the measured figure, and it shrinks if a later sign-off raises it.

The drop map (ir_map.png) shows both rails side by side on one colour scale from 0 to 20 mV, with the 16.8 mV limit
marked on the scale, the outline, the feed points and each rail's worst pin. Its title names the commit and the run
that it was drawn from. The drop table (ir_drop.csv) has one row per rail:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - rail
     - VDD or VSS
   * - worst_mv, worst_pct
     - worst static drop at a cell supply pin, in mV and in percent of 0.7 V
   * - mean_mv
     - mean drop over the rail's pins
   * - worst_x_um, worst_y_um
     - place of the worst pin
   * - worst_mv_at_125, worst_pct_at_125
     - the worst drop at 1.25 times virus power
   * - pins
     - supply pins on the rail

``make handoff`` takes both from a power and drop run of the sign-off on the routed block, and the whole sign-off
build takes them from its full run instead.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - uncertainty, setup and hold
   * - core
     - clk
     - 813.8 ps
     - func
     - 24 ps and 8 ps
   * - register port
     - hclk
     - 2.5 ns, asynchronous to clk
     - func
     - 24 ps and 8 ps
   * - scan shift
     - clk and hclk
     - 10 ns each
     - shift
     - 24 ps and 8 ps

Insertion delay
---------------

The figures below are clock arrivals at the registers, taken midway between the early and late arrival, on the
routed and extracted block with one corner a session. Clock gates are not counted, and the SRAMs are counted apart,
since their clocks are taken from the tree early on purpose. The hand-off gives the same report for SS and FF as
clock_ss.txt and clock_ff.txt.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - least (ps)
     - mean (ps)
     - most (ps)
     - skew (ps)
     - source
   * - clk
     - SS
     - 14,715
     - 378.1
     - 393.5
     - 407.2
     - 29.1
     - clock report of run chp, 625b54f
   * - clk
     - FF
     - 14,715
     - 206.7
     - 217.3
     - 227.5
     - 20.8
     - clock report of run chp, 625b54f
   * - hclk
     - SS
     - 225
     - 107.5
     - 109.2
     - 110.8
     - 3.3
     - clock report of run chp, 625b54f
   * - hclk
     - FF
     - 225
     - 54.8
     - 55.8
     - 56.9
     - 2.1
     - clock report of run chp, 625b54f

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - source
   * - SRAM clock pins ahead of the registers that feed them, FF
     - 8.4 to 43.2 ps, mean 29.7 (estimate)
     - about 30 ps, planned
     - clock report of run chp, 625b54f
   * - SRAM clock pins ahead of the registers that feed them, SS
     - 22.6 to 80.2 ps, mean 59.6 (estimate)
     -
     - clock report of run chp, 625b54f
   * - port registers from the mean arrival of clk, worst corner (SS)
     - 13.1 ps
     - 40.7 ps (5% of the period)
     - run chp, 625b54f, sign-off clock check
   * - clock slew, worst (TT)
     - 27.7 ps
     - 60 ps
     - run chp, 625b54f, sign-off clock check

Clock at the block's pins
-------------------------

A port budget counts from the mean arrival of the port's clock at the block's registers, not from the clock pin.
The 325 ps of the ingress, for example, is what the estimator may spend outside the block from that same edge as the
block's registers see it. The chip's tree must therefore bring clk to the block's pin earlier than to the
estimator's and precoder's registers by the block's mean insertion delay, and hclk earlier than to the AHB fabric's
registers by the mean insertion delay of hclk, both as given in the table above. Any error in that balance comes
off the port budgets. The port registers lie close to the mean (the port register row above), so the budgets hold
for each of them to that accuracy.

Crossings
---------

The only paths between clk and hclk are the two four-phase handshakes (configuration from hclk to clk, status from
clk to hclk) and the two reset synchronizers. Each request, acknowledge and reset passes a two-stage synchronizer,
and each data word is held from before its request rises until its acknowledge has fallen. The constraints bound
the crossings as below, with clock latency ignored, and do not time hold between the clocks. The chip must treat clk
and hclk as asynchronous.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what crosses
     - bound
   * - clk
     - hclk
     - status request and word, configuration acknowledge, core reset
     - 813.8 ps
   * - hclk
     - clk
     - configuration request and word, status acknowledge
     - 813.8 ps
   * - hresetn pin
     - clk
     - the AHB reset into its core synchronizer
     - 2,063.8 ps in func (1,250 ps outside and one core period), 3,813.8 ps in shift

The bound from hresetn ends at a clock, and the timing models leave out such exceptions, so the model shows that
path better than the block does (see Model against the routed block). The bound is held inside the block at
sign-off, and at the top hresetn needs only its budget against hclk.

Resets
======

rst_n resets the core and hresetn the register port. Both are active low and synchronous to their clocks, so
each clock must run while its reset is low. The minimum lengths are derived in the plan (Reset timing).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - input budget
   * - rst_n
     - clk
     - 18 clk cycles (14.6 ns)
     - 180 ps
   * - hresetn
     - hclk
     - 5 hclk cycles (12.5 ns)
     - 1,250 ps

rst_n has a budget of 180 ps rather than the 325 ps of the stream ports, because it reaches s_axis_tready and
m_axis_tvalid through one AND each, over about 590 um of wire from its pin on the south edge.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - rst_n low alone
     - s_axis_tready and m_axis_tvalid are 0 from the first cycle. The core clears, an INGEST in progress ends
       without keeping its snapshot, and a PREDICT in progress ends without tlast. The registers keep their values,
       and STATUS.CORE_RESET and CFG_PENDING rise. After the reset the register port sends the configuration again,
       and s_axis_tready rises once the core holds it.
   * - hresetn low alone
     - hreadyout is 1 from the first edge and no transfer is taken. The registers return to their reset values,
       a restart is requested, and CFG_PENDING rises. The core goes on with the configuration it holds until the
       defaults arrive, and takes them from the next snapshot.
   * - both together
     - as both of the above. The first snapshot after the resets is fresh and uses the register defaults.
   * - an access in the first cycle after a reset
     - is served normally, a beat when s_axis_tready is 1 or an AHB transfer once hresetn is high

Power-up
--------

The specification sets no order between the two resets at power-up. Both must be held low with both clocks
running, each for at least its minimum length. The register defaults enable the block for 8 users (CTRL 0x1,
USERS 8, FORGET 0xF2DD, REGULARIZE 0x000100), so the block takes its first snapshot once the default configuration
has reached the core, without a register write. The SRAMs are never cleared, and no result depends on their
power-up contents.

Every testbench run starts with both resets low from time 0 and releases rst_n after 16 clk cycles and hresetn after
5 hclk cycles, so hresetn rises about 0.15 ns before rst_n. The testbench's core resets are 16 clk cycles long
(40 and 64 in two cases of ``+test=resets``) in zero-delay simulation, where the crossings take no time and 16
cycles meet the plan's bound (4 Th + 3 Tc, 12.44 ns); the 18-cycle minimum covers the crossing delays that the
constraints allow in the layout. Its AHB resets are 5 hclk cycles, the minimum. The four-state reset check runs
the start from unknown registers and memories. Each reset alone, in mid-traffic, is tested in ``+test=resets`` and
``+test=reset_sweep``. A power-up with the two releases far apart, in either order, was not simulated.

Core reset while hclk is stopped
--------------------------------

The chip must keep hclk running through every core reset. The core clears on clk alone, and after the reset it
holds no configuration, so s_axis_tready stays 0 until the register port has sent the configuration again. The
register port learns of the core reset only through its synchronizer on hclk.

If hclk is stopped for the whole core reset, the register port never sees it. STATUS.CORE_RESET does not rise, and
the configuration is sent again only after a write to CTRL, USERS, FORGET or REGULARIZE, or after an AHB reset.
Until then s_axis_tready stays 0 and the block takes no snapshot. This case is not tested, and the interface does
not cover a stopped hclk.

If hclk stops only after the register port has seen the reset, the configuration is sent as soon as hclk runs
again. ``+test=resets`` covers this case, with hclk stopped 30 cycles into a 40-cycle core reset. No snapshot
opens while it is stopped, and traffic resumes after it starts again.

Scan
====

All flops are scan flops (SDFHx1), stitched into 16 chains. No chain changes clock, so none holds a lockup latch.
The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - order
   * - 0 to 14
     - clk
     - scan_in[0] to [14], scan_out[0] to [14]
     - 15 stripes of equal count from west to east. Each chain runs north and back south, and its inner flops are
       put in order by clock leaf once the tree is built.
   * - 15
     - hclk
     - scan_in[15], scan_out[15]
     - the register port and the hclk side of the crossings

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - flops on chains 0 to 14
     - 14,715, about 981 a chain
     - clock report of run chp, 625b54f (registers on clk)
   * - flops on chain 15
     - 225
     - clock report of run chp, 625b54f (registers on hclk)
   * - load of the longest chain at 100 MHz
     - about 9.8 us
     - from the chain length above

A synchronizer's stages stay together in one chain, so the chains on clk differ by a few flops. The exact length of
each chain is written by the build and is not recorded in a run.

The hand-off gives each chain in chp_scan_chains.txt, in the order in which the test patterns shift. Each chain
starts with a header line, ``chain N SCAN_IN SCAN_OUT CLOCK LENGTH`` (for example ``chain 8 scan_in[8] scan_out[8]
clk 984``), followed by its registers, one a line and indented by two spaces. The first register takes its scan
input from SCAN_IN, and the last one drives SCAN_OUT. Register names are those of chp.v without the escape. Each
register shifts out through QN, and the buffers and inverters between registers stand in chp.v only, so the
polarity along a chain is taken from the netlist.

The description is written from the chain file of the stage that stitched the chains last: the clock tree stage of
release 1.0, or the ECO stage of release 1.1.1, which stitches its new registers into the release chains. The view
checks then follow the netlist chp.v of the same release from each scan_in port to its scan_out port, through SI
and QN and through buffers and inverters, and fail when the order, the length, a port or the clock of any chain
differs from the description, or when a scan register is on no chain. The clock is traced from each register's
clock pin through the tree and its clock gates to a port.

scan_en is held at 1 while shifting and at 0 in functional operation. It is the scan enable of all flops and the
test enable of all clock gates, so the gates are open while shifting. Both clocks shift at 100 MHz, and the tester
has 3 ns of each 10 ns cycle outside the block at scan_in and at scan_out. Only shifting is timed as a mode. Capture
with scan_en at 0 is timed as the functional mode, but the change of scan_en between shift and capture is not timed
by the block's constraints.

The shift mode is signed off at SS and FF on extracted wires, and a shift simulation of the routed netlist passes
each bit through each chain. That simulation has zero delays, so it shows connectivity, not shift timing.

Chains on the chip
------------------

The connection below is a recommendation, not a tested configuration, since no chip-level arrangement of the chains
has been simulated or timed with the block. The four instances give 60 chains on clk and 4 on hclk. Each chain is
best taken to a separate tester channel, with scan_en and both shift clocks shared by the four instances. Where
channels are few, chains of one clock can be joined in series, at the cost of a longer load. A join between
chain 15 and a chain on clk crosses from hclk to clk, so it needs a lockup latch at the join.

Hand-off views
==============

``make handoff`` builds the views from the routed database into build/handoff, checks them against each other, against
the routed block's die and against the routed block's timing, and writes the manifest last.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - corners and modes
   * - chp.gds
     - the signed-off layout, merged with the kit's cell layouts, copied from the routed build
     -
   * - chp.lef
     - abstract with SIZE as the bounding box, the 385 signal pins on M4 and M5, VDD and VSS on M9, M1 to M9
       blocked over the notched outline and nothing in the notch
     -
   * - chp.v
     - netlist for simulation and timing, without the cells that have supply pins only (taps, fill, decap) and
       without supply connections
     -
   * - chp_lvs.v
     - netlist for LVS, with every placed cell and VDD and VSS joined
     -
   * - chp_CORNER.spef
     - extracted parasitics
     - SS, TT, FF
   * - chp_CORNER.lib, chp_shift_CORNER.lib
     - timing models of the functional and the shift mode
     - SS, TT, FF, func and shift
   * - chp_MODE_CORNER.sdc
     - integration constraints
     - func and shift, SS, TT, FF
   * - clock_CORNER.txt
     - clock arrival and skew of each clock's registers, SRAM clock pins and their lead, and port registers
     - SS, FF
   * - chp_scan_chains.txt
     - scan chains in shift order with their ports, clock and length (Scan)
     -
   * - model_timing.txt
     - the timing models against the routed block, port group by port group
     - func and shift, SS, TT, FF
   * - ir_map.png, ir_drop.csv
     - static drop at virus power, map and table per rail (estimates)
     - TT
   * - bumps.toml
     - the supplies' feed points under the bumps, as the sign-off uses them
     -
   * - MANIFEST.tsv
     - every view with its corner, mode, size, sha256 and commit
     -

Beside the views the folder holds the session logs and the four check logs (check.log, check_gds.log,
check_scan.log and check_manifest.log), and a work folder with the port timing of each view and each constraint
file as the timer read it back. None of these is a view.

View checks
-----------

.. list-table::
   :header-rows: 1

   * - check
     - what must hold
   * - abstract against the die
     - SIZE equals the bounding box of the routed DEF's die polygon, VDD and VSS lie on M9 only, every obstruction
       lies inside the outline, M1 to M9 are blocked over the whole outline, and no pin shape or obstruction lies in
       the notch
   * - GDS against the die and the abstract
     - one top cell named as the abstract's macro, a die area shape equal to the DEF's die polygon, an extent equal
       to SIZE from the origin, no shape on any metal or via layer in the notch, and pin labels naming the
       abstract's pins on the same layers
   * - pins
     - the netlist and each timing model have the abstract's signal pins
   * - timing models across corners
     - each clock-to-output arc is faster at FF than at TT and at TT than at SS, in both modes
   * - integration constraints
     - each file reads alone as described under Integration constraints
   * - model against the routed block
     - within 2 ps in every port group, as described under Model against the routed block
   * - scan chains
     - chp_scan_chains.txt gives each chain of chp.v with its ports, clock, length and register order, as described
       under Scan
   * - drop table, map and feed points
     - one readable row per rail, a PNG picture, and feed points for both rails
   * - manifest
     - each file of the folder is listed with its size and sha256, and each listed file is present

The notch used by both layout checks is derived from the routed DEF's die polygon, as what the outline leaves of
the bounding box, so the checks follow the outline if it changes.

Manifest
--------

MANIFEST.tsv has one row per view with the columns file, view, corner, mode, bytes, sha256 and commit. The commit is
that of the checkout that built the views, with ``-dirty`` added when the checkout had uncommitted changes. The
manifest is written after the view checks pass and is then checked against the folder, so a changed, added or
missing file is reported. Logs, the release comparison and the work folder are left out.

Release comparison
------------------

``make compare-views`` compares the views of release 1.1.1 in build/handoff-1.1.1 with those of release 1.0 in
build/handoff-1.0 and writes its report to build/compare_views.txt. The target fails when a view that release
1.1.1 must keep differs, when a port group's slack moves beyond its limit, or when a file is missing or cannot be
read. A port group held in signoff/pending (a row named compare-views- and the group) is reported as pending with
its reason, and a pending row that matches no failing group fails. The same target then compares release 1.2 in
build/handoff with release 1.1.1 and writes build/compare_views_1.2.txt. Release 1.2 is a new implementation, so
there every port group that moved is listed and none fails, while the footprint, the ports and the pins of the
timing models must still be equal.

.. list-table::
   :header-rows: 1

   * - view
     - compared
     - on a difference
   * - chp.lef
     - SIZE, CLASS, ORIGIN and FOREIGN, each pin's direction, use and port shapes, and the obstructions
     - fails
   * - chp.v
     - the ports of the top module with their directions, ranges and order
     - fails
   * - chp_CORNER.lib, chp_shift_CORNER.lib
     - the pins with their directions and capacitance
     - fails
   * - chp_CORNER.lib, chp_shift_CORNER.lib
     - each timing group, matched by pin, related pin, timing type, timing sense and sdf_cond, and the largest
       change of any of its table entries in ps
     - lists added and removed groups, and those that changed by more than 0.5 ps
   * - model_timing.txt
     - the model's worst setup and hold slack of each port group, in both modes and at each corner
     - fails on a move of more than 2 ps, unless the group and its worst path are listed, and gives the worst path
       of the routed block beside each move
   * - chp_MODE_CORNER.sdc
     - every line but comments and blank lines
     - lists the changed lines
   * - ir_drop.csv
     - worst drop of each rail, at virus power and at 1.25 times it
     - lists both figures
   * - clock_CORNER.txt
     - mean and largest insertion delay and skew of each clock, SRAM, lead and port line
     - lists both figures

A port group may be listed only for logic of the ECO that its worst paths pass or load. Each listed group carries
its reason and the worst paths that the reason covers (as start -> end patterns) in scripts/compare_views.py, and a
move is excused only while the group's worst path in the routed block matches one of them. The report prints the
reason beside the group's moves, so a listed loss stays in view. The groups listed for release 1.1.1 are those whose paths in release 1.1 pass or load the
handover register's AND (egress_ready, egress_out, core_reset) or the OR term ahead of the hrdata registers with its
read select (register_reset, register_out), as traced under Release 1.1 views. register_in is not listed, since its
worst paths pass no new cell and no new load, and on the views of release 1.1 it fails by up to 5.3 ps (setup at SS).
Only the model's slack is judged. The sign-off's slack of a port group also follows the register that the
constraints take as the clock's mean arrival, and the clock reconvergence credit shared with it, so it can move with
no change on the path (scan_out setup).

The sdf_cond is part of the match because each model holds an early and a late group for one arc that differ only
in it. Tables are compared entry by entry, and a table whose breakpoints moved is marked beside its change, since
its entries then stand at other slews or loads. Times are scaled to ps from each library's time_unit.

Timing models
=============

Each model is written for one corner and one mode in a session of its own, from the routed block with that corner's
SPEF and the mode's constraints without their port drivers. The clocks are propagated through the block's tree from
clock pins without a driver, so the models give the insertion delay in their clock tree arcs, counted from an ideal
edge at the pin. The sign-off drove all inputs, clk and hclk included, from a BUFx2_ASAP7_75t_R. The models carry no
port driver, and the chip adds its drivers.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - clocks
     - models
   * - func
     - 0
     - clk 813.8 ps, hclk 2.5 ns
     - chp_ss.lib, chp_tt.lib, chp_ff.lib
   * - shift
     - 1
     - clk and hclk 10 ns
     - chp_shift_ss.lib, chp_shift_tt.lib, chp_shift_ff.lib

.. list-table::
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - SRAMs
   * - SS
     - 0.63 V
     - 100 C
     - typical view with the SRAM derate
   * - TT
     - 0.7 V
     - 25 C
     - typical view with the SRAM derate
   * - FF
     - 0.77 V
     - 0 C
     - typical view with the SRAM derate

Derates
-------

The models carry the derates that the sign-off applies. The model writer applies them to the setup and hold checks
at the inputs only, so the views step then scales the arcs from a clock to an output, the arcs through the block
and the clock tree arcs as a whole, the late tables by 1.05 and the early ones by 0.95. This is exact because all
cells and wires on those paths take the same 5%. The SRAM derates do not reach the models, because no port path
passes an SRAM (the SRAM inputs are driven from registers and their outputs are registered, as the plan gives under
Timing budgets).

.. list-table::
   :header-rows: 1

   * - derate
     - applies to
     - early
     - late
     - in the models
   * - on-chip variation
     - all cell and net delays
     - 0.95
     - 1.05
     - yes
   * - typical-only view
     - SRAM cell delays
     - 0.90
     - 1.10
     - not on a port path
   * - typical-only view
     - SRAM setup and hold checks
     - 1.10
     - 1.10
     - not on a port path

The chip's timer must therefore not derate the chp instances a second time. Where the top sets a design-wide cell
derate, the instances are set back to 1.0 (here the top's instances are matched by ``u_chp*``):

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells u_chp*]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_chp*]

The clock tree arcs take effect on a propagated clock only. The top must therefore propagate the clocks that reach
clk and hclk (``set_propagated_clock``), because with an ideal clock the block's latency is lost and the inputs read
worse by the figure given under Model against the routed block.

Port budgets
------------

Each figure is the time outside the block, counted from the mean clock arrival at its registers. The minimum
delays are 0. The sign-off loaded the stream outputs and scan_out with 5 fF and the AHB outputs with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func (ps)
     - shift (ps)
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast (in), s_axis_tready (out)
     - clk
     - 325
     - 3,000
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (out), m_axis_tready (in)
     - clk
     - 365
     - 3,000
   * - rst_n
     - clk
     - 180
     - 3,000
   * - AHB inputs and outputs, hresetn
     - hclk
     - 1,250
     - 3,000
   * - scan_in[0] to [14], scan_out[0] to [14]
     - clk
     - 300
     - 3,000
   * - scan_in[15], scan_out[15]
     - hclk
     - 300
     - 3,000

Signed-off slack
----------------

Worst slack on extracted wires with the derates above. Paths that touch the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - source
   * - func
     - SS
     - +15.5
     - +18.7
     - run chp, 625b54f, sign-off timing check
   * - func
     - TT
     - +122.6
     - +10.1
     - run chp, 625b54f, sign-off timing check
   * - func
     - FF
     - +142.4
     - +6.4
     - run chp, 625b54f, sign-off timing check
   * - shift
     - SS
     - +546.2
     - +18.7
     - run chp, 625b54f, sign-off timing check
   * - shift
     - TT
     - +630.9
     - +10.1
     - run chp, 625b54f, sign-off timing check
   * - shift
     - FF
     - +676.6
     - +6.4
     - run chp, 625b54f, sign-off timing check

The worst setup path at SS runs from the ingress input s_axis_tvalid to a register of the ingress.

Integration constraints
=======================

There is one constraint file per mode and corner (chp_func_ss.sdc to chp_shift_ff.sdc), because the port budgets
count from the block's mean clock arrival, which differs by corner. Each file is read alone with the timing model of
its mode and corner. It holds the clocks, the uncertainty, the case analysis of scan_en, the loads of the port
budgets, each port delay as a plain number in ps and the crossing exceptions with their reasons, and it ends by
propagating all clocks. It sources nothing and sets no driver and no derate, since the models carry the derates and
the top adds its drivers.

The block's constraints give each port delay against a reference register, the one whose clock arrival lies
nearest the mean arrival of its clock. The files are written from the routed block with that corner's library and
SPEF and no driver on the clock ports, so the arrivals are those of the block's tree from an ideal edge at the pin,
as in the models. The early and late rising arrivals at the reference register are folded into each delay as
follows, the same way the timer treats a delay against a reference pin.

.. list-table::
   :header-rows: 1

   * - delay
     - written value
   * - input, late (-max)
     - budget plus the late arrival
   * - input, early (-min)
     - budget plus the early arrival
   * - output, late (-max)
     - budget less the early arrival
   * - output, early (-min)
     - budget less the late arrival

Because the early budgets are 0, the early output delays are negative. Each file lists the early and late arrival
of each clock with its reference register at the top, and gives the budget and the arrival beside every delay.

A top whose clock reaches the pins with a real transition finds the block's latency grown by what the models'
clock tree arcs give for that transition, and must add the same growth to the delays against that clock. This
follows from the models and has not been measured.

Every file is read alone by the open timer with its model under a shell that has the netlist's ports. The check
fails on any warning or error while reading, on a command that reads or runs anything outside the file, and on a
port without a clock, a constant, or early and late delays.

Model against the routed block
==============================

For every mode and corner, ``make handoff`` times ten port groups (the ingress data and ready, the egress data and
ready, rst_n, hresetn, the AHB inputs and outputs, scan_in and scan_out) three ways.

.. list-table::
   :header-rows: 1

   * - view
     - timed as
   * - model
     - the timing model under its integration constraints, with the sign-off's driver on the data inputs only and
       the clock pins left ideal
   * - block
     - the routed netlist with its SPEF and the mode's full constraints, the clocks propagated from undriven clock
       pins and no credit for clock reconvergence
   * - sign-off
     - the routed netlist under the mode's constraints as signed off, drivers included, for reference

The block view is the routed block as the integration sees it. Its clocks start from an ideal edge at the pin, as
the models and the integration constraints count them, and at the top the register across a port shares none of the
block's tree, so no reconvergence credit applies. The comparison fails when the worst setup or hold slack of a
group differs between model and block by more than 2 ps, or when the model has a path that the block lacks. The
2 ps cover the model's table lookup between its slew and load points. A missing 5% derate on the shortest arc
through the block would show as 6 ps. Paths that cross between the clocks, such as hresetn into the core
synchronizer, are listed without being compared.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - largest difference, model against block, SS
     - 0.53 ps (scan_out setup), func and shift
     - run chp, 625b54f, model_timing.txt
   * - largest difference, model against block, TT and FF
     - 0.23 ps and 0.33 ps, func and shift
     - run chp, 625b54f, model_timing.txt
   * - model against the sign-off figures
     - inputs up to 6.2 ps better, outputs up to 19.0 ps worse (scan_out setup at SS)
     - run chp, 625b54f, model_timing.txt
   * - hresetn into the core synchronizer, model against block
     - 345.9 ps better at SS, 190.3 ps better at FF
     - run chp, 625b54f, model_timing.txt
   * - inputs at the top with an ideal instead of a propagated clock, SS
     - about 260 ps worse
     - hand-off work at 942f9a8 on the second pass's layout

Against the sign-off figures the model reads the inputs better, because the sign-off's driver on the clock pin adds
more late delay at the reference register than early delay at the capturing one. It reads the outputs worse,
because the sign-off credits the clock path that the launching register shares with the reference register.

Parasitics
==========

A SPEF is written for each corner (chp_ss.spef, chp_tt.spef, chp_ff.spef) in that corner's functional session, and
the shift session of the same corner times with it. The kit has one set of extraction rules, which serves all
corners, so the three files hold the same wire parasitics and the corners differ only in the cells' libraries. No
maximum or minimum RC corner was extracted or signed off.

What the hand-off rests on
==========================

.. list-table::
   :header-rows: 1

   * - check
     - result
     - source
   * - DRC, on the sign-off's sample of 171 of the die's 851 windows of 10 um
     - 0 violations, and 199,342 markers in 13 rules that stock blocks break too
     - run chp, 625b54f
   * - LVS, whole block
     - clean
     - run chp, 625b54f
   * - equivalence of the routed netlist with the RTL, scan_en at 0
     - proved
     - run chp, 625b54f (equiv), and CI on a clean clone of 625b54f

- The SRAMs have typical-only timing views, which all corners use with the derate above. The paths through an
  SRAM, and the SRAM clock leads, are estimates.
- The SRAM power is the specified 4, 3.5 and 2 mW a macro at full rate, since the macros carry no power data. The
  power and drop figures and the drop map are estimates.
- The SPEF corners share one set of extraction rules.
- The integration constraints were read with the timing models only, not with the netlist and its SPEF.
- The figures are for one instance alone. No top level with the four instances, its package or its clock tree was
  timed or analysed with the block.
