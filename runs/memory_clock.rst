Memory clocks ahead of their feeders
====================================

The plan takes each memory's clock pin about 30 ps ahead of the registers around it, since every memory input
misses hold at FF by 9 to 28 ps otherwise (the design review, R12). The flow of the first signed-off pass fed each
memory clock from the net two levels above its leaf, and the routed tree gave it only -9.9 to 22.6 ps of lead at
SS (mean 3) and -1.5 to 14.1 ps at FF over the registers that feed it; hold repair put about 1,220 buffers on
memory inputs instead.

All trials below started from the same placed block (the placement of a8a63fb, unchanged) and went through the
tree, routing and the ECO stage, each in about two and a half minutes on eight threads. Leads are read by
scripts/clock_report.tcl on the routed, extracted block, one corner a session, as the mean clock arrival at the
registers that feed a memory's inputs minus the arrival at its clock pin. Hold buffers are the repair's hold*
instances, split by what the chain of them drives; the split was counted by a throwaway script on the routed DEF
for these trials, and scripts/check_floorplan.tcl counts it since.

.. list-table::
   :header-rows: 1

   * - trial
     - memory clock
     - lead at FF, routed (ps)
     - register skew FF / SS (ps)
     - hold buffers (memory inputs)
     - routed setup WNS (ps)
     - SLVT share
   * - first pass (a8a63fb)
     - two levels above the leaf, BUFx4 at the pin
     - -1.5 to 14.1
     - 22.6 / 24.5
     - 5,716 (1,220)
     - +28.4
     - 23.1%
   * - t1
     - levels 2 to 4 and three sizes, at the pin, chosen on placement parasitics
     - 14.3 to 51.4
     - 46.3 / 42.0
     - not counted
     - +16.2
     - not counted
   * - t2
     - as t1, but above level 2 the buffer sits beside the tap's driver
     - 10.3 to 62.1
     - 23.8 / 25.7
     - 3,590
     - +14.7
     - 8.6%
   * - t3
     - as t2, with 25 ps added to each estimate beside a driver
     - 15.1 to 58.4
     - 26.2 / 27.8
     - 5,037
     - +14.6
     - 15.3%
   * - t4
     - as t2, chosen on global-route parasitics
     - 15.1 to 36.2
     - 25.4 / 30.5
     - 6,306
     - +3.1
     - not counted
   * - t5 (d7207b2)
     - as t4, and the tree stage repairs on global-route parasitics too
     - 14.6 to 35.8 (mean 27.4)
     - 25.3 / 31.8
     - 4,053 (79)
     - +13.5
     - 7.6%

What each trial showed:

- t1: a buffer at the memory pin on a tap three or four levels up hangs a long wire on an upper net of the tree.
  The registers below clkbuf_4_0_0_clk came out 30 ps late at FF (that net drove 8 loads where the tree had built
  it for 2), and register skew doubled.
- t2: beside the tap's driver the buffer drives the long wire itself, and skew went back to that of the tree.
  But the placement estimate read those long wires 9 to 38 ps slower than the routed block: the chosen leads
  (9 to 39 ps estimated) came out 10 to 62 ps.
- t3: a fixed correction did not fit, as the error grows with the wire (15 to 54 ps against the raw estimate).
  It was dropped.
- t4: on global-route parasitics every estimate came within about 10 ps of the routed lead. The tree stage's
  repair still ran on placement parasitics, on which the memories looked late, so it put 4,501 hold buffers in
  and setup fell to +3.1 ps.
- t5: with the tree stage's repair on global-route parasitics as well, 79 hold buffers remain on memory inputs,
  1,212 on shift paths and 2,762 on other paths. SLVT fell from 23.1% to 7.6% of the routed cells. Setup at the
  routed stage is +13.5 ps, where the first pass had +28.4 with three times the SLVT cells; the worst path is the
  correlation update's lambda_high_part[27] at SS, launched from a register 64 ps later than its capture on the
  tree (before reconvergence credit).

At SS the leads are 27.8 to 81.9 ps (mean 59.5). The paths into the memories had 179 ps of setup slack at SS and
the read paths 216 ps in the first pass, so the larger lead there costs no path its margin. t5 is the flow of
d7207b2; the whole sign-off of it is in signoff_pass2.rst.
