=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. Each finding below came with a failing case, was checked against the plan and the kit's files, and was fixed
in the plan before the RTL was written. A second reading of the plan (S1 to S6) came later and was settled in the
specification and the reference model. The plan of release 1.1, which adds PREDICTIONS as an ECO on the routed
release database, was reviewed in the same way against the landed specification and the RTL that the change touches
(E1 to E3), the plan of release 1.2, a new implementation for power, against the landed flow and run records
(P1 to P5), and the plan of release 1.2.1, which adds register clock gating, spare cells and straps from measured
power, against the landed flow, bench and records (G1 to G5). The last column names the test or run that covers each finding. Bench runs
are named by their plusargs (``+test=NAME``), model tests by their function in the model's test file, and layout
runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - PREDICT n was paired with ABSORB n+1, so at a 5 ms period the prediction of n+1 left after n+1 had arrived,
       from the wrong eight snapshots, and the last snapshot of a stream was never predicted.
     - blocking
     - Each phase starts on its own dependencies, and PREDICT n starts when SOLVE n ends, with its own base slot.
     - ``+test=config`` (idle gaps: every prediction leaves before the next snapshot starts, and the last one is
       predicted)
   * - R2
     - Raising the users from 4 to 8 after 20 snapshots made ABSORB read words and entries never written, and
       PREDICT n-1 could run with the new count. An AHB reset alone (default 8 users) took the same path.
     - blocking
     - The configuration is latched at the first beat and travels with its snapshot. A user-count change or a
       restart starts a new history. Each snapshot carries its own slot-valid mask.
     - ``+test=config`` (users both ways and after an AHB reset alone), ``+test=vectors`` case users, gate
       simulation from random memory contents
   * - R3
     - A snapshot cut short by a core reset, or with tlast early or late, marked stale words valid or shifted every
       later snapshot.
     - blocking
     - A snapshot is kept only with tlast exactly on beat 64 U - 1; otherwise it is dropped to tlast, the head
       stays and the count rises. A reset in PREDICT ends the egress without tlast.
     - ``+test=stream_errors``, ``+test=resets`` (core reset at a random beat of INGEST and of PREDICT)
   * - R4
     - Synchronous resets never reached flops behind a closed clock gate, so engine state stayed unknown for the
       whole reset and m_axis_tvalid could be unknown after it.
     - blocking
     - The core reset is ORed into every gate enable, the port handshake registers run on the free clock, and the
       minimum reset counts the gate latency.
     - the four-state reset check, gate simulation from random starts
   * - R5
     - A registered s_axis_tready or m_axis_tvalid could be 1 at the first edge of reset, so a beat crossed while
       the logic behind it was reset.
     - blocking
     - Both pass one AND with rst_n, which has a 180 ps input budget; hreadyout is high from the first edge of an
       AHB reset.
     - the bench assertion in every run that no beat is taken or offered with rst_n low, ``+test=resets``,
       ``+test=reset_sweep``
   * - R6
     - A registered m_axis_tready cannot carry the stream handshake, and a fully registered AHB port cannot give
       IDLE transfers their zero-wait OKAY.
     - blocking
     - m_axis_tready enables the output register and the FIFO read through one mux level; the AHB address phase is
       decoded into the hreadyout register.
     - ``+test=traffic`` (random egress backpressure), ``+test=ahb``
   * - R7
     - Exponentially forgotten lag products are not positive definite: a constant channel at lambda = 0.8 gave a
       negative order-5 error, and Rayleigh fading at lambda = 0.9 gave reflection coefficients of magnitude 1 or
       more in 85 of 150 entries.
     - serious
     - Lag k is weighted by lambda^(k/2) in ABSORB.
     - model tests on constant and Rayleigh channels (every abs(k_m) below 1, error bounded, and failing without
       the weight), ``+test=traffic`` on fading data
   * - R8
     - Saturated or degenerate correlations (full scale, static user, zero regularization) gave reflection
       coefficients above 1 and a zero or negative error.
     - serious
     - Whole-entry saturation, clamped reflection coefficients, a stop at an error floor with a count, and a
       non-zero regularization at reset.
     - ``+test=degenerate``, ``+test=vectors`` case full_scale, model tests
   * - R9
     - Two real quotients an order with a three-stage MAC gave about 286 cycles a solve against 290.
     - serious
     - One reciprocal an order and both parts of k on the MAC; the schedule is written cycle by cycle.
     - FIGURE solve_cycles in every run that solves, held to 290 by the sign-off goal
   * - R10
     - Both engines' lanes would fill over 80% of the middle band before the multiplexers and buffers.
     - serious
     - The predictor lanes moved to the full-height strip east of the history bands, with the egress pins beside
       them.
     - the placed design's utilization by region and its congestion map (runs/)
   * - R11
     - The kit's macro Liberty charges 1.345 pJ a clock edge, so adding the specified macro power counted the
       macros twice.
     - serious
     - A power view of each macro is derived at build time without that internal power.
     - the sign-off power report's macro figure against 27 macros at the specified figures: 100.3 mW in the run
       chp against 96 mW specified (the remainder is what the derived views keep and was not broken down)
   * - R12
     - Every macro input misses hold at FF by 9 to 28 ps, about 3,900 pins, and the repair buffers were not in
       the size.
     - serious
     - Each macro clock pin gets its own buffer, fed two to four levels up its branch, whichever brings it
       closest to 30 ps ahead of its feeding registers at FF; the remaining hold buffers are counted. The routed
       tree gives them 14.6 to 35.8 ps of lead at FF (mean 27.4).
     - FF hold in the sign-off timing run, the clock report's lead lines, and the floorplan check's hold-buffer
       count on the routed block (79 on macro inputs, where the first pass, fed two levels up, had about 1,220)
   * - R13
     - The stage budget of 660 ps left out the flop's derated clock to output and clock OCV.
     - minor
     - The stage budget is 590 ps of nominal logic and wire (620 with LVT flops).
     - placed timing at SS within 5% of the period (runs/)
   * - S1
     - A configuration latched when the slot fell free could be a whole period older than the snapshot, so a user
       count written in between dropped a correct snapshot.
     - blocking
     - The configuration is latched at the first accepted beat, and STATUS.CFG_PENDING shows a write not yet in the
       core.
     - ``+test=config`` (a write between the slot falling free and the first beat)
   * - S2
     - A dropped snapshot that carried a restart or a user-count change lost it, so later snapshots used history
       from power-up contents.
     - blocking
     - A restart stays pending until a snapshot is kept, and the user count is compared with that of the last kept
       snapshot.
     - model tests on restarts across drops, ``+test=vectors`` case drops, ``+test=stream_errors``
   * - S3
     - Taps solved on the lambda^(k/2)-weighted correlations were applied to the plain history, so a constant
       channel was predicted at 0.949 of its value.
     - serious
     - Tap k is scaled by mu^-k before it is written (Tap scaling).
     - the model test on a noise-free constant channel against the channel itself, ``+test=vectors`` case
       constant
   * - S4
     - After a core reset alone the core did not hold the configuration that the registers showed, and a snapshot
       in the first cycle after the reset latched reset values.
     - blocking
     - The register port sends the whole configuration after every core reset, and s_axis_tready stays low until
       the core holds it.
     - ``+test=resets``
   * - S5
     - A dropped snapshot closed up the time axis of the history, so later lag products paired the wrong snapshots.
     - serious
     - The next kept snapshot after a drop is fresh, and the head moves only when a snapshot is kept.
     - the model test on an alternating channel with a drop, ``+test=vectors`` case drops
   * - S6
     - An AHB reset could change the configuration bus while the core was sampling it, so the core could store a
       mixture of old and default bits.
     - serious
     - The data registers of both handshakes have no reset and load only while the handshake is idle on both
       sides.
     - ``+test=reset_sweep`` (resets in each cycle of a transfer between the clocks)
   * - E1
     - Widening the address decode to sixteen words would leave the release netlist's write strobes and read
       multiplexer decoding three index bits, so a write of 0 to 0x020 would clear CTRL.ENABLE and reads of 0x024
       to 0x03C would alias USERS to SOLVE_CYCLES, unless every register's next-state cone were rebuilt, which
       removes release cells.
     - serious
     - The eight-word decode stays, and one hclk select register for exactly 0x020 ORs PREDICTIONS into
       hrdata[15:0] in the ECO.
     - ``+test=ahb`` (reads and writes of 0x000 to 0x03C and six higher addresses, with every other register
       unchanged), the gate-level runs of the ECO netlist (chp-eco1 gatesim), and its equivalence proof against
       the patched RTL
   * - E2
     - New registers clocked from the nearest leaf could land on a gated engine clock, which stops while a last
       beat waits on m_axis_tready after PREDICT ends, so the count is lost, or on a memory clock, which runs up to
       80 ps early at SS and breaks the port skew limit of the counter.
     - serious
     - Each new register takes the leaf of a register of the same function (the egress output registers, the
       status word, the register port's status copy), never a clock-gate output or a memory clock; the ECO stage
       stops if a chosen leaf is either.
     - ``+test=predictions`` (last beats held past the end of PREDICT), the clocks check of chp-eco1
   * - E3
     - Listing removed fillers under the frozen table's except fails the check, since fillers are not compared and
       an except that matches no change is an error.
     - minor
     - Only the added registers are listed.
     - the frozen check of chp-eco1, and ``make eco-goal-check``, which holds the list to the registers of the
       patch
   * - P1
     - The flow already orders each chain by leaf after the tree is built, so ordering alone changes nothing. The 984
       hold buffers on scan hops sit on hops whose two leaves meet high in the tree: at FF a hop is buffered once
       skew and derate pass about 31 ps, which a hop across a clock gate (about 180 ps unshared, 18 ps of derate)
       reaches at 13 ps of skew.
     - serious
     - Chains are formed from whole clock subtrees, gated domains together, lengths balanced at branch boundaries,
       and judged on hold buffers and scan wire together.
     - the hold buffers of release 1.1.1 and 1.2 by the tree level where a hop's two clocks meet
       (``make power-breakdown``, runs/release_1_2.rst); ``make check-routed-r12`` (at most 400 on scan hops)
   * - P2
     - The first estimate of 8 mW for hold buffers came from a pass that also changed thresholds, the memory clocks
       and 1,141 memory-input buffers. From the kit a hold buffer draws at most 0.64 uW at the virus data, so all
       3,710 take at most 2.4 mW, and most of the estimated saving had no source.
     - serious
     - The breakdown is measured first from the sign-off's per-instance figures, the clock network is the main
       lever, and the goal is 160.0 mW.
     - the breakdown of release 1.1.1 and 1.2 by class (``make power-breakdown``, runs/release_1_2.rst); the power
       goal of chp-r12
   * - P3
     - Leaves grown towards the 60 ps slew limit reach about 91 ps at SS, which adds about 13 ps of clock to output
       at SS, so internal paths at +23 ps fall under the +15.0 ps floor, and downsizing or slower thresholds only add
       delay. The floor itself is the ingress register clocked 63 ps early.
     - serious
     - Leaves stay near 35 ps of slew at TT, the threshold stage keeps a 20 ps floor at func SS, and the ingress
       capture clock is brought near the mean.
     - the setup goal of chp-r12 at func SS; the slew and port-group lines of ``make clock-report-r12`` at SS, TT
       and FF
   * - P4
     - Hold is repaired before a sizing stage slows the short paths that carry hold buffers, so buffers stay that no
       longer serve. Downsizing a cell also speeds the other pins of the net that drives it by about 1.4 ps for
       0.3 fF, which the routed repair's 1 ps margin does not cover.
     - medium
     - The threshold stage runs before the only hold repair, and cells that drive a pin with under 10 ps of hold at
       FF keep their threshold.
     - hold at FF and TT in both modes in chp-r12; the hold buffer count of ``make check-routed-r12``
   * - P5
     - Release 1.0's hot-spot rule sets its threshold from the map itself, so it always lists the top of the map and
       cannot fail, and larger leaves draw more current per clock buffer than the 5.4 um spacing was set for.
     - medium
     - Bins are judged against release 1.1.1's fixed thresholds (8.79 mV VDD, 8.91 mV VSS), the drop is recorded
       without and with the local straps, and the buffer spacing scales with each buffer's estimated power.
     - ``make r12-hotspots`` on chp-r12; ``make r12-bare-drop`` against chp-r12; the clock buffer spacing line of
       ``make check-routed-r12``
   * - G1
     - Nothing connected an inferred gate's test enable: synthesis has no option for it and the scan stage set
       scan_en only on the flops it swaps. In shift, a register behind a gate (an egress FIFO word) takes no edge
       and its chain loses every bit behind it, which neither equivalence (scan_en at 0) nor shift timing sees.
     - blocking
     - The scan stage connects the test enable of every clock gate to scan_en by query, and the floorplan check
       fails on a gate whose test enable is on another net.
     - scan shift of all 16 chains on release 1.2.1's routed netlist (``make scan-shift-r12``); ``make
       check-routed-r12`` (seen to fail with one gate's test enable moved to rst_n, runs/release_1_2_1.rst)
   * - G2
     - ICGx1 is the only gate that the flow and the bench's models take, and at SS its gated clock passes 54 ps of
       slew at about 3.4 fF, about five register clock pins. The gain estimate left out a buffer behind larger
       gates, the gate's own energy and the spare groups' gates.
     - serious
     - A gate drives at most five registers directly and a BUFx4 stands behind a larger group; the gain table
       charges the gate and that buffer, and the spare gates' power is measured.
     - the gain table per enable group (``make gate-activity``, runs/release_1_2_1.rst); the gated line and the
       54 ps bound of ``make clock-report-r12``; the bound of five registers in ``make check-routed-r12``
   * - G3
     - An enable path ends at ENA, clocked ahead of its registers by the gate's delay and any leaf, so enables near
       the critical paths miss the +15.0 ps goal; the solver's gate is shut for the whole virus window, and its
       enables sit beside the divider loop. Keeping a multiplexer acts only in synthesis.
     - serious
     - Synthesis takes a clock-gating setup of 80 ps in its own settings, and the solver's registers are excepted.
     - the setup goal of chp-r12 at func SS with the clock-gating checks counted
   * - G4
     - The synthesis script is shared by release 1.0 and the patched copy, so gating it would stop both frozen DEFs
       rebuilding; chp-r12 read the ECO's netlist; the equivalence job refuses clock gates and unread spare flops by
       default; the kit has no MUX2.
     - serious
     - Release 1.2.1 has a synthesis of its own under build/r12/synth that chp-r12 reads; equivalence takes the
       gates as enables and leaves the spare cells out; AO22 stands for MUX2 in the spare groups.
     - both frozen DEFs (e33285fb, 303de095) in CI's clean clone; chp-r12's rtl and gate-level checks on the gated
       netlist; ``make equivalence-r12``
   * - G5
     - Measured power per instance comes from a sign-off power run, which needs a routed netlist and a gate-level
       virus run, so none exists when the strap stage runs; the routed netlist also differs from the strap-time
       placement by repair and hold buffers.
     - medium
     - The table comes from the power run on the layout without local straps (``make r12-bare-drop``), mapped by
       instance name, missing cells charged at their kind's mean; it is committed with its generator and the strap
       stage refuses it unless its digest matches the placement.
     - the drop without and with the new straps and ``make r12-hotspots`` (runs/release_1_2_1.rst)
