Release 1.1.1
=============

Release 1.1.1 is release 1.1 with its ECO stage redone (the plan, Release 1.1.1). The function, eco/predictions.patch,
the frozen RTL and flow, and release 1.0's routed database (DEF md5 e33285fb) are those of release 1.1; only
flow/eco_predictions.tcl changed, and the checks around it.

Cause
-----

Release 1.1 passed every check, but its ECO was not local. The stage placed each new register where its fan-in gates
pulled it, and only then gave it the clock leaf of the nearest register of its function and a place in that
register's chain. The counter registers stood between the egress and the status crossing, up to 117 um from their
leaf and 118 um from their scan neighbours, so the long wires fell on release nets:

- Each leaf that took counter registers gained 12 to 16 fF of wire; the counter's leaf reached 55.8 ps of clock slew
  at TT (27.7 in release 1.0), the clk skew at SS rose from 29.1 to 35.9 ps and the port skew from 13.1 to 18.7 ps.
- u_egress.predictions[9] took its scan input from out_data[22]'s QN, whose net went from 1.5 to 16.9 fF and from
  40.6 to 270.7 ps of slew at SS; m_axis_tdata[22] lost 160.6 ps of its output budget.
- The scan enable nets, the core reset register's output and the ports' buffers fed the new cells directly, up to
  19.7 fF more on one net.

The release nets that gained a pin, measured by scripts/net_figures.tcl and scripts/eco_nets.py (``make eco-nets``)
on release 1.1's database (commit 49b39df's stage, the build of runs chp-49b and chp-eco1-49b) against release 1.0's,
at SS on extracted wires::

    release nets that gained a pin: 90 (capacitance and slew at SS on extracted wires)
     gain fF          cap fF         slew ps lost  net: pins gained
      19.743  17.214> 36.957     7.1>   46.5    0  net12587: u_egress.last_taken$_SDFF_PP0_/SE u_egress.predictions[0]$_SDFFE_PP0P_/SE ...  OVER
      16.740  17.342> 34.082   104.7>  194.9    0  _014821_: eco1_cell108/B eco1_cell111/A1 ...  OVER
      16.470  15.804> 32.274    27.4>   67.4    0  clknet_leaf_211_clk: u_egress.predictions[9]$_SDFFE_PP0P_/CLK  OVER
      15.420   1.486> 16.906    40.6>  270.7    1  _000361_: u_egress.predictions[9]$_SDFFE_PP0P_/SI  OVER
    ...
    eco_nets: FAIL, 36 release nets gained more than 2.0 fF, 0 removed

By kind (release 1.1 against release 1.1.1):

.. list-table::
   :header-rows: 1

   * - release nets that gained a pin
     - release 1.1: nets, largest gain, over 2 fF
     - release 1.1.1: nets, largest gain, over 2 fF
   * - clock leaves
     - 15, 16.47 fF, 13
     - 32, 1.71 fF, 0
   * - scan sources
     - 21 (a new register's scan input), 15.42 fF, 8
     - 44 (a buffer beside the source), 1.19 fF, 0
   * - scan enables
     - 13, 19.74 fF, 10
     - (through the buffers below)
   * - other nets feeding new cells
     - 25, 16.74 fF, 5
     - 52 (one buffer each beside the net's nearest pin), 1.17 fF, 0
   * - hrdata drivers (the OR ahead of each hrdata register)
     - 16, -0.01 fF, 0
     - 16, -0.11 fF, 0

Fix
---

The stage now works from the clock tree outwards (flow/eco_predictions.tcl):

- Each new register goes into the free site nearest a release register of the leaf that it joins. Free sites come
  from the rows and the placed cells, so legalization moves no register (0 of 50). The leaf clocks registers of the
  same function and lies nearest the release registers that the new one joins; each hclk status bit stands beside
  its clk copy. A leaf takes at most two new sinks, within an estimated gain of 1.6 fF.
- Each new register enters a chain of its clock between the two registers nearest to it, behind a buffer beside the
  release register before it.
- Each release net that feeds new cells does so through one buffer beside its pin nearest those cells; the OR ahead
  of each hrdata register stands beside the release gate that drove the register.
- After the first routing pass, the paths through new cells are repaired to a tenth of the period at SS (90 ps in
  the stage) and, for a new bit of a release bus, to the release bits' worst slack: cells take a faster Vt, and
  gates with an output slew over 60 ps grow a size first. In the build below it took two rounds.

Distances from ``make eco-registers`` (scripts/eco_registers.tcl): the distance of each new register from the
nearest release register on its clock leaf, and from the registers before and after it in its chain, in um.

.. list-table::
   :header-rows: 1

   * - new registers
     - release 1.1: leaf (max, mean), previous, next
     - release 1.1.1: leaf (max, mean), previous, next
   * - u_egress.predictions (16)
     - 117.2, 88.7; 117.6; 117.5
     - 1.1, 0.7; 1.5; 1.5
   * - u_egress.last_taken
     - 51.0; 55.6; 31.3
     - 0.6; 0.6; 0.8
   * - u_control.u_status_xfer.word (16)
     - 62.6, 37.9; 58.9; 52.2
     - 2.8, 1.4; 3.1; 2.6
   * - u_control.u_status_xfer.status_ahb (16)
     - 9.8, 4.6; 10.3; 10.3
     - 2.5, 1.5; 2.5; 3.1
   * - u_control.u_ahb_regs.data_predictions
     - 6.8; 7.3; 8.3
     - 0.6; 0.7; 0.6

Development runs
----------------

Each stage run below took 20 to 35 seconds on the release database of the development build (DEF md5 e33285fb),
and each decided a change; the figures are the stage's own on extracted wires at SS, and eco_nets' on the result.

- With each register at the nearest register of its leaf but legalized with the gates, the counter path into
  predictions[15] kept 4.2 ps at SS (72 ps of skew between the leaves of predictions[0] and [15]), and a new scan
  input fed straight from a release register missed hold by 11.4 ps, which the repair could not mend on a held
  release net. The counter now takes the egress output registers' leaves, a buffer stands between every release
  source and a new scan input, and paths through new cells short of 90 ps take a faster Vt.
- Inserting a new register where it lengthened its chain least put some 50 to 85 um ahead of their successor, since
  a chain's long hop costs nothing extra; it now goes between the two registers nearest to it (3.1 um at most).
- With the OR ahead of hrdata[3] beside that register, the release net from its driver gained 1.99 fF; beside the
  driver, every such net got shorter (-0.11 fF at most).
- Legalized with the gates, registers landed 5 to 9 um from their leaf in the crowded control area, and two leaves
  gained 2.10 and 2.31 fF. A leaf chosen again from where the register landed, with no budget, took registers 28 to
  42 um away (up to 6.2 fF). Registers now go into free sites that the stage finds itself, within the leaf's budget.
- The new status bits' crossing kept 494.8 to 524.2 ps against the release bits' 547.7 ps. Sizing up every gate on
  those paths made an INVx13 that loaded the new register's output (286 ps of slew); only gates with a slow output
  now grow, and the new registers may take a faster Vt. The crossing then met its aim in two rounds.

The stage gave the same DEF (md5 303de095) in two runs at eight threads, in make and by hand.

Sign-off of the development build
---------------------------------

On the development build (release DEF e33285fb, ECO DEF 303de095 from the stage of commit 6a5e5cf), run chp-eco1 with its goals
gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        20 of 20 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS chp-eco1: 32 passed; not applicable: antenna, levels

The release build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 4d88725 with an empty build/ (runs chp-4d8 and
chp-eco1-4d8) rebuilt release 1.0's routed DEF byte for byte (md5 e33285fb) and the ECO's (md5 303de095, as in the
development build)::

    SIGNOFF PASS chp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    eco_nets: PASS, no release net gained more than 2.0 fF
    eco_registers: 50 registers, at most 2.8 um from a release register of their leaf, 3.1 um from the previous and 3.1 um from the next in their chain
    eco-release-goals: PASS, 15 goals follow release 1.0
    PASS  frozen       7 of 7 items passed
    PASS  goals        20 of 20 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS chp-eco1: 31 passed; not applicable: antenna, levels, record

The equivalence of the ECO's netlist with the patched RTL (``make equivalence-eco1``), the scan shift of its 16
chains and the four-state reset check passed in the same run.

With the release bars on the same build (``--release``), chp gave SIGNOFF PASS with 30 checks passed (release-4d8,
32 minutes) and chp-eco1 with 32 (release-eco1-4d8, 33 minutes), each with 19 of 19 recorded figures within their
bars::

    PASS  frozen       7 of 7 items passed
    PASS  goals        20 of 20 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS chp-eco1: 32 passed; not applicable: antenna, levels

The ECO added 329 cells: 226 of the patch, 46 buffers ahead of new scan inputs, 53 buffers through which release
nets feed new cells, and 4 of the repair (3 of them hold buffers); it moved, removed and resized none, and 523 nets
were routed again. The repair shifted 16 release cells to seat its buffers; the stage put each back before
legalizing the new cells, and the frozen check found no release cell moved.

Setup and hold, worst path of each mode and corner, extracted, 5% OCV (runs chp-49b and chp-eco1-49b for release
1.1, chp-4d8 and chp-eco1-4d8 for 1.0 and 1.1.1). Release 1.1's losses were on release paths (rst_n to m_axis_tvalid
at TT and FF, hresetn into its synchronizer in shift) and on the new status crossing (+419.0 ps in shift SS).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0 (ps)
     - setup 1.1
     - setup 1.1.1
     - hold 1.0 (ps)
     - hold 1.1
     - hold 1.1.1
   * - func SS
     - +15.5
     - +15.2
     - +15.0
     - +18.7
     - +18.7
     - +18.7
   * - func TT
     - +122.6
     - +115.2
     - +121.9
     - +10.1
     - +10.1
     - +10.1
   * - func FF
     - +142.4
     - +136.8
     - +141.8
     - +6.4
     - +6.4
     - +6.4
   * - shift SS
     - +546.2
     - +419.0
     - +544.7
     - +18.7
     - +18.7
     - +18.7
   * - shift TT
     - +630.9
     - +558.5
     - +629.8
     - +10.1
     - +10.1
     - +10.1
   * - shift FF
     - +676.6
     - +634.7
     - +675.7
     - +6.4
     - +6.4
     - +6.4

``make eco-slack`` reads the endpoint tables of both runs. Every mode and corner's worst release path of 1.1.1 lies
within 1.5 ps of release 1.0's (shift SS: hresetn into the AHB reset synchronizer, -1.5 ps). The paths that start or
end at a new cell, or end where new cells feed, keep at least 138.6 ps at func SS (160 endpoints; m_axis_tready to
u_egress.last_taken), against 81.4 ps asked and 60.6 ps in release 1.1. The new status bits' crossing keeps 562.3 ps
in shift SS, the release bits 551.6 ps (release 1.1: 419.0). m_axis_tdata[22] keeps 257.2 ps at func SS (release 1.0:
260.3, release 1.1: 99.7). On release 1.1's runs the same script fails on 8 figures.

Clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - clock slew at TT (sign-off)
     - 27.7 ps
     - 55.8 ps
     - 27.7 ps
   * - clock skew (sign-off)
     - 31.5 ps
     - 36.2 ps
     - 30.8 ps
   * - port skew (sign-off)
     - 13.1 ps
     - 18.7 ps
     - 12.8 ps
   * - clk skew over all registers at SS (own report)
     - 29.1 ps
     - 35.9 ps
     - 28.5 ps
   * - hclk mean arrival and skew at SS (own report)
     - 109.2, 3.3 ps
     - 110.9, 5.1 ps
     - 110.3, 4.0 ps
   * - memory clock lead at SS, min to max (own report)
     - 22.6 to 80.2 ps
     - 22.5 to 80.2 ps
     - 22.3 to 80.0 ps
   * - memory clock lead at FF, min to max (own report)
     - 8.4 to 43.2 ps
     - 8.4 to 43.2 ps
     - 8.4 to 43.2 ps

Port groups of the timing models (``make compare-views``, release 1.1.1 against 1.0 from the same build): 126 port
checks, 18 moved by more than 2 ps. Ten of them are in groups whose paths pass the ECO's logic: egress_ready
(m_axis_tready into the handover register; its worst setup path, to u_egress.count[1], lost 2.2 ps at SS, and its
worst hold path at FF is now the new one, 35.2 ps against 45.0) and register_reset (hresetn to hrdata through an OR
term, -19.9 ps at SS). Eight are misses, the same check in func and shift mode:

- register_out, the hreadyout register to hreadyout: -8.7 ps at SS, -4.9 at TT, -3.7 at FF. The read select of the
  OR terms reads that register; the buffer that feeds it adds 0.5 fF to the register's 1.2 fF output (5.7 ps at SS),
  and the register's leaf took one new sink (1.1 ps). The select's term could come from data_predictions alone, since
  that register is set only with the wait state, but the equivalence of such an ECO with the patched RTL was left
  undecided after 513 s (the equivalence check found no relation between the registers and gave no answer), so the
  patch keeps the term.
- core_reset hold at TT, rst_n to m_axis_tvalid: +2.2 ps (later, so better for hold). The gate that feeds
  m_axis_tvalid's output buffer also drives the buffer of the new handover register.

On release 1.1's views, the same check fails on register_in (hwdata to mu[2], -5.3 ps at SS) besides the groups it
excuses; release 1.1's egress_out lost 10.4 ps, register_out 30.1 ps, egress_ready 21.1 ps and register_reset
36.6 ps.

Hot spots of the virus run (``make hotspots``, the rule of runs/hotspots.rst: 5 um bins above the rail's mean plus
0.8 of the way to its worst; thresholds 8.79 mV on VDD and 8.91 mV on VSS in all three). Every figure is an estimate,
since it rests on the memories' specified power and typical-only views.

.. list-table::
   :header-rows: 1

   * - release
     - hot spots
     - VDD worst, mean
     - VSS worst, mean
   * - 1.0 (chp-49b)
     - 10 VDD, 4 VSS
     - 9.74 mV (1.39%), 4.99 mV
     - 10.03 mV (1.43%), 4.45 mV
   * - 1.1 (chp-eco1-49b)
     - 11 VDD, 4 VSS: a new one at 265 to 275 um by 170 to 185 um, the egress output registers' four leaf buffers,
       each 8 to 10 uW more since they drove the counter's long leaf wires (9.01 mV)
     - 9.74 mV (1.39%), 5.00 mV
     - 10.03 mV (1.43%), 4.46 mV
   * - 1.1.1 (chp-eco1-4d8)
     - 10 VDD, 4 VSS, the boxes of release 1.0, each peak within 0.03 mV
     - 9.74 mV (1.39%), 4.99 mV
     - 10.03 mV (1.43%), 4.45 mV

New checks seen to fail
-----------------------

- ``make eco-nets`` on release 1.1's database: 36 release nets over 2 fF (above).
- ``make eco-slack`` on release 1.1's runs: 8 figures (above).
- ``make eco-release-goals`` with one bound changed in a copy of the configuration, and with a missing report of
  release 1.0.
- ``make compare-views`` on release 1.1's views (49b39df's build), with the groups it then excused: ``18 views
  compared, 1 failed`` on register_in (hwdata[15] to mu[2], -5.25 ps at SS).
- The chain description check (scripts/scan_chains.py) on a copy with registers 750 and 751 of chain 11 swapped::

      FAIL chain 11: register 750 is u_egress.last_taken$_SDFF_PP0_ in the description and u_egress.entry_data[0][12]$_DFFE_PP_ in the netlist
      scan chains fail: 1 faults

- ``make signoff`` from a fresh clone with a Python environment without matplotlib first on PATH and an empty HOME
  stopped after 0.27 s::

      python packages: matplotlib does not import: No module named 'matplotlib'
      python packages: FAIL, .../venv/bin/python3 lacks matplotlib; install with .../venv/bin/python3 -m pip install matplotlib

- ``make hotspots`` on a copy of a run with one unreadable VSS value, on a missing run folder and on a missing table:
  each stopped and left no list.

What failed or went unchecked
-----------------------------

- The port-group check of ``make compare-views`` fails on release 1.1.1 on register_out and core_reset (above).
- The repair aims use the stage's own timing on its extraction; the sign-off's figures were read after, not aimed at.
- The bench's limits of release 1.1 stand: a count one edge off inside the ~26-cycle lag window is not caught, a
  handover register not cleared by a core reset cannot be told apart, and no run reaches 65,536 predictions.
- The chain order of the hand-off is checked against the netlist; the chip's test patterns were not generated.
