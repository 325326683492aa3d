Third mutant pass: latencies and the five survivors
====================================================

The whole sign-off of the frozen RTL left five mutants alive, and they had only been argued to be equivalent
because no port changed in the bench runs. The interface did not give the phase latencies or the status lag,
so the testbench could only bound them from below. The latencies are now specified in the interface (section
Latencies), computed by the reference model's timing module, and checked by the testbench. Each survivor was then
taken to a port scenario or to the equivalence check.

Latencies specified
-------------------

Every phase starts in the second cycle after the last busy cycle of what it waits for. At L = 5, with f the frame
cycle of a phase's first busy cycle, the lengths are the following.

.. list-table::
   :header-rows: 1

   * - latency
     - value
   * - tlast of a kept snapshot to ABSORB
     - ABSORB busy from K + 3 (tlast in cycle K), when SOLVE n-1 has ended
   * - ABSORB
     - 512 U + 51 + ((1 - f) mod 4) cycles, ending in frame cycle 3; entry e written back in cycle
       82 + ((1 - f) mod 4) + 32 e
   * - ABSORB or PREDICT n-1 to SOLVE, SOLVE to PREDICT
     - 2 cycles after the later last busy cycle
   * - SOLVE
     - 41 + 3,040 U cycles when no recursion stops (190 an entry, 6 for a degenerate one)
   * - PREDICT to its first beat
     - ((2 - f) mod 4) + 21 cycles, with the output register free
   * - last beat offered to the end of PREDICT
     - 2 cycles
   * - s_axis_tready between snapshots
     - 2 cycles after the latest of INGEST, the newest ABSORB and the PREDICT before it
   * - status change in the core to the register port's copy
     - more than Tc + 2 Th, at most 8 Tc + 12 Th (6 Tc + 9 Th with settled synchronizers): 5.8, 36.5 and 27.4 ns
       at the nominal clocks, at most 14.7 hclk cycles for hclk at 3 to 4 clk periods

The testbench follows each kept snapshot's phases from the beats it sees. It requires s_axis_tready to rise in
exactly the cycle given while no configuration word is on its way and never earlier, and each prediction's first
beat in exactly the cycle given, or within the SOLVE bounds where a recursion stopped. Status reads are held to
both ends of the lag: a count must show from 8 Tc + 9 Th after the beat that caused it, and no read may show it
earlier than 3 Tc + 2 Th after it. The single-snapshot runs read STATUS back to back around each change. The ten
runs make 450 exact or bounded latency checks between them (172 in the vectors run, 6 in the ahb run).

Survivors
---------

The mutants check of the last whole sign-off, run again on the commit before this work
(``--only lock,design,bench,mutants``, build/signoff/mut), gave the same five survivors::

    PASS  mutants      2 of 2 items passed, 358 s
        note: survivor 2 (all): rtl/chp_sequencer.sv:153: u_control.u_sequencer.predict_after stuck at 0
        note: survivor 12 (all): rtl/chp_corr_store.sv:54: bit 1 of a constant inverted in 'if (rst) begin', in the logic of u_corr_store.ce (Yosys's $mux, pin B, bit 1 of 4)
        note: survivor 24 (all): rtl/chp_sequencer.sv:222: u_control.rst stuck at 1 in 'rst | solve_run', in the logic of u_control.u_sequencer.gate_solve
        note: survivor 98 (control): rtl/chp_predictor.sv:214: the value after 'if (frame == 2'd1) begin' stuck at 1, in the logic of u_predictor.issue_valid
        note: survivor 107 (control): rtl/chp_predictor.sv:98: u_control.u_sequencer.predict_start inverted as the condition of 'if (predict_start) begin', in the logic of u_predictor.valid

No port scenario was found for any of them, and the reason is below for each. Each was then synthesized from a
mutated copy of the RTL and put to the equivalence check against the frozen RTL, with macros compared at their
pins, from both resets and with the clock gates read as enables, so that a gated register is compared through its
enable and a gate mutant passes only if its extra or missing edges change nothing that a port or macro pin depends
on. The gated clock itself is then not a compare point. The runs and their log lines are kept in the mutant proof
record with the tool notes.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - mutant
     - what it changes
     - why no port shows it
     - equivalence check
   * - 2
     - The predictor's clock gate closes one edge earlier after PREDICT ends, since predict_after no longer holds
       it open.
     - At that edge the predictor is idle: predict_done is already cleared, the credits are all back and no beat
       is in flight. Only the accumulator and lane registers move, and the next PREDICT overwrites them before its
       first beat.
     - no answer after 1,286 s; the synthesized copy has no predict_after register, and no relation between the
       registers was found
   * - 12
     - Macro 1 of the correlation store (the high half of pair 0) has its chip enable set with write enable low
       in every cycle of a core reset and the cycle after, so it is read then.
     - The read changes no memory word. Its data reaches the capture register once, while the correlation engine
       and the solver have their clocks gated off.
     - not equivalent at that macro's ce_in, the only point that differs. It is not the same circuit at the
       macro pins, and no port shows the difference.
   * - 24
     - The solver's clock gate is always open, so the solver is clocked while idle.
     - In IDLE the solver issues no read or write and raises no done or stop. The pipeline registers that still
       move are loaded again at the next solve_start before they are used.
     - no answer after 1,232 s; every solver register loses its enable (1,843 points), and no relation was found
   * - 98
     - issue_valid, and behind it lane_valid and acc_valid, are 1 in every cycle after reset.
     - A beat needs acc_group at the last group, and the group tag is 0 whenever nothing issues: group returns to
       0 after the last group of a word and at reset, and PREDICT never starts while a word issues.
     - no answer after 1,720 s, nor after 2,320 s of a 3,600 s budget; issue_valid is the only point that
       differs with the registers paired
   * - 107
     - The predictor loads the slot-valid mask in every clocked cycle except the one in which PREDICT starts, so
       the mask arrives one cycle late.
     - The mask is first used at the first issue, at least 3 cycles after the start. predict_ctx changes only
       when a SOLVE ends, never during a PREDICT, and every PREDICT loads the mask again before it uses it.
     - no answer after 1,715 s, nor after 2,328 s of a 3,600 s budget; valid[8:0] are the only points that
       differ with the registers paired

Checks made to fail
-------------------

Each new check was run once against a design or a testbench that is wrong by a known amount (scratch copies
outside the repository, rebuilt in the simulator that the sign-off uses).

.. list-table::
   :header-rows: 1

   * - change
     - runs
     - outcome
   * - s_axis_tready between snapshots one cycle late (ingress)
     - config, traffic, stream_errors
     - 19, 11 and 16 failures: ``s_axis_tready is 0 in cycle 738, which the phase latencies give for it to be 1``
   * - status request through four synchronizer stages
     - config, traffic
     - ``STATUS.BUSY.INGEST is 0, 12 hclk cycles after a snapshot opened`` and ``STATUS.SNAPSHOTS reads 9, 12
       hclk cycles after the core counted 10``
   * - testbench first-beat delay one cycle long
     - config, traffic
     - ``prediction 0: first beat offered in cycle 3844, 3674 after its tlast; the latencies give 3845 to 3845``
   * - testbench ABSORB one cycle long
     - config, traffic
     - ``s_axis_tready is 1 in cycle 738, before cycle 739 that the phase latencies give``
   * - testbench least status lag 3 Th long
     - config
     - ``STATUS.SNAPSHOTS reads 2, more than the 1 that the core can have reported by then``, once the dense
       reads started before the snapshot (before that fix the check did not fail)
   * - PREDICT starting one cycle late (sequencer)
     - config, traffic
     - not caught, see below
   * - status request through one synchronizer stage
     - config, traffic, degenerate
     - not caught, see below

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - mutants caught (all, control)
     - lines, branches covered
     - bench check, sum of the ten runs
   * - mut, and bench and coverage on an export of the same commit
     - 6dba856
     - 27 of 30, 18 of 20 (90%, 90%)
     - 99.468%, 98.92%
     - 83 s, 5.5 s
   * - bench (``make bench``)
     - 25a5840
     - 27 of 30, 18 of 20 (90%, 90%)
     - 99.468%, 98.92%
     - 90 s, 5.6 s
   * - bench (``make bench``)
     - c86186f
     - 27 of 30, 18 of 20 (90%, 90%)
     - 99.468%, 98.92%
     - 91 s, 3.6 s

The survivors change no port in any cycle, so the new checks kill none of them, as the unchanged counts show, and
none is proved equivalent either: the sign-off still counts all five as survivors. The bench check's time is
almost all the build. The ten runs took 3.6 to 5.6 s with and without the new checks, a spread that follows the
machine's load (the three runs shared it with equivalence runs), so the added time is under a second. All 40 gate
runs of the synthesized netlist (ten runs from three random starts and from all ones) passed with the new checks.
The model's tests (42) and the four-state reset run in the simulator of the tool notes passed.

Open and unchecked
------------------

- All five survivors stay open. No port scenario was found for four of them (2, 24, 98, 107), and by the
  reasoning above none exists, but the equivalence check gave no answer within 1,800 to 3,600 s. Mutant 12 differs at a macro pin in every
  core reset, which the check compares, so it is not equivalent at the macro pins while no port shows it. The
  sign-off's rule that sets aside reads that no output uses describes it, but its analysis did not reach it.
- A PREDICT that starts up to 3 cycles late, from frame cycle 3, commits its first word in the same cycle, so
  such a fault changes no port (the sequencer fault in the table above). The testbench pins PREDICT's start only
  to its frame, through the first beat, and sees BUSY.PREDICT only through the status lag.
- A status handshake one hclk period faster than specified was not caught in three runs. The least lag binds
  only when a change comes just before the core loads the status word, which the back-to-back reads seldom meet.
- SOLVE lengths of recursions that stop are bounded, not exact, since the schedule of a stopped recursion is not
  specified. The checks on the first beat then take the bounds of 6 and 190 cycles an entry.
- A sequential proof with the open synthesis suite and its prover, on a miter of the two RTL copies with the
  macros cut at their pins, was tried as a stand-in. On the RTL against itself it found no difference in 15
  frames but merged few registers and did not finish within ten minutes, so it was not used on the mutants.
- The gate runs of the routed netlist were not made, since this build folder holds no layout.

Checks of the plan's reset and clock-gating properties
------------------------------------------------------

Two properties of the plan (section Memories, no macro enabled during a core reset; section Scan and clock
gating, an engine's clock runs only for its phase) are now checked by the testbench. The macro models report
ce_in and the clock-gate model counts the rising edges of its gated clock through a probe package of the bench,
so both checks see the same instances on the RTL and on the flat netlist of the mutants check. The sign-off now
simulates the bench's clock-gate model in place of the cell's (same logic), which it otherwise builds from the
library.

.. list-table::
   :header-rows: 1

   * - check
     - asserts
   * - macro enables in reset
     - In every core reset that the bench applies, including the one at power-up, no macro has ce_in high at the
       clk edges E3 to E(N+2), that is in the cycles from E2 until E(N+2). The 27 macros are checked at 16 edges
       of each 16-cycle reset.
   * - engine clocks
     - Outside scan shift and the edges E1 to E(N+2) of a core reset, each rising edge of the ABSORB, SOLVE and
       PREDICT gates falls between the first busy cycle of one of that engine's phases and the cycle after its
       last busy cycle, as the latencies (interface, section Latencies) give them for the kept snapshots since
       the core reset. Where a bound is not known yet, or a recursion stopped, the window runs from the
       earliest start to the latest end: ABSORB 512 U + 51 to 54 cycles, SOLVE between the reference's least and
       most cycles, PREDICT at least 512 U + 16 cycles and open until its last beat is offered.

Each check stops its run with an $error. On the mutated copies of the RTL (built and run in the simulator the
way the sign-off runs the bench) every one of the ten runs failed, at power-up::

   m12_ce_reset:   %Error: fakeram7_64x256.sv:30: Assertion failed in chp_tb.dut.u_corr_store.g_macro[1].u_ram.u_macro:
                   chp_tb.dut.u_corr_store.g_macro[1].u_ram.u_macro: ce_in is high in cycle 2, edge E3 of a core reset
   m24_gate_solve: %Error: chp_tb.sv:843: Assertion failed in chp_tb.judge_gate_edge: clock gate
                   chp_tb.dut.u_gate_solve.u_icg: gated clock rises in cycle 18 with SOLVE idle; no SOLVE since the
                   core reset

The sign-off's flat netlists of mutants 12 and 24 failed the ahb run with the same two lines. A scratch copy whose
solver gate is also open during PREDICT failed all ten runs between phases, for example ``clock gate
chp_tb.dut.u_gate_solve.u_icg: gated clock rises in cycle 7496 with SOLVE idle; the last SOLVE window ended in
cycle 7494, the next starts in cycle 8574 at the earliest`` (traffic run), that is in the first cycle of
PREDICT. On the frozen RTL all ten runs pass; the vectors run judges 56,733 ABSORB, 307,720 SOLVE and 53,904
PREDICT gate edges and checks 112 reset edges.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - mutants caught (all, control)
     - lines, branches covered
     - ten bench runs
   * - mut2 (``--only lock,design,bench,mutants``)
     - 09e90cf
     - 29 of 30, 18 of 20 (96.7%, 90%)
     - 
     - 6.8 s (5.0 s in the run before the checks)
   * - cov2 (``--only lock,design,bench,coverage``)
     - 09e90cf
     - 
     - 99.468% (1,121 of 1,127), 98.92% (458 of 463), unchanged
     - 

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - after
   * - 2 (all), predict_after stuck at 0
     - survived
     - survived
   * - 12 (all), reset value of u_corr_store.ce bit 1 inverted
     - survived
     - caught, test=ahb,seed=4
   * - 24 (all), gate_solve always open
     - survived
     - caught, test=ahb,seed=4
   * - 98 (control), issue_valid stuck at 1
     - survived
     - survived
   * - 107 (control), valid loaded except at predict_start
     - survived
     - survived

Mutant 2 closes the predictor's gate one edge early, and the check asserts only that no edge falls outside a phase,
so it does not see a missing edge. The four-state reset run (tools/reset_check.sh) passed with both checks active
(168 reset edges, 80,527 SOLVE gate edges judged). The gate runs of the synthesized and routed netlists, and the
scan shift script, were not run with the new checks; the gate check needs the instance names to keep u_gate_absorb,
u_gate_solve and u_gate_predict, and fails when it finds none.

That happened in the first whole sign-off after the checks (``make signoff`` on a clean checkout of c13b44b, run
chp-c13): gatesim failed its ten runs on the routed netlist, and power and ir failed with it, since their workload
is the virus run on that netlist. Each stopped with ``no clock-gate model reports for each of ABSORB, SOLVE and
PREDICT: the engine clock check cannot run``. The layout holds the four clock gates as ICGx1_ASAP7_75t_SL, which the
sign-off took from the kit, so no gate reported its edges. The bench now gives the SLVT and LVT flavours the same
model, and the sign-off simulates all three. The synthesized netlist's ten runs had passed. ``make signoff`` on a
clean checkout of a0a94f1 (run chp-a0a) then gave SIGNOFF PASS: gate-level 20 of 20 items on the synthesized and
routed netlists, power and ir passed on the virus run, and mutants 29 of 30 and 18 of 20 with survivors 2, 98 and
107.

Survivors put to the open prover
--------------------------------

The equivalence tool gave no answer for four survivors (2, 24, 98, 107; see the tool notes' mutant proof record),
so the open tools stand in for that step: ``scripts/mutant_proof.py NAME OUT --cut MODULE ...`` reads the frozen
RTL and the mutated copy (``scripts/mutants.py``) in Yosys as the mutants check reads them (read_slang, assertions
removed), flattens both, and starts them from all registers at zero. Every input is free in every step, both
clocks and both resets included, and each clock's edges are found by sampling (clk2fflogic), so a gated clock is
compared as it runs and any order of clk and hclk edges is covered. Undefined values read as 0 in both designs. The
27 macros and every instance of the named modules are cut at their pins: their outputs become inputs shared by both
designs, and their inputs become compared outputs. The miter fails if any port or any cut pin differs in any step.
That claims more than equivalence at the ports, so a cut can make the proof fail where the designs agree, never
pass where they differ. ABC's sequential sweep (lcorr, scorr) and its prover (dprove: induction, interpolation,
then property directed reachability) decide the miter.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - mutant
     - cut at their pins (besides the macros)
     - miter
     - outcome
   * - 107, valid loaded except at predict_start
     - chp_history, chp_corr_engine, chp_divider, chp_solver_mac, chp_pred_lane
     - 19,025 latches, 95,028 AND nodes
     - proved equivalent in 18 s: the sweep left 715 latches, and property directed reachability found an
       inductive invariant of 221 clauses (``Networks are equivalent``)
   * - 12, ce reset value (check of the proof)
     - the same
     - 19,026 latches
     - not equivalent in 5 s, the difference in frame 3 (``Output 0 of miter was asserted in frame 3``), as it
       must be: the mutant enables a correlation macro during reset. The proof is thus seen to fail.
   * - 2, predict_after stuck at 0
     - chp_history, chp_corr_engine, chp_divider, chp_solver_mac (the predictor's lanes are not cut, since their
       clock pin differs by the extra edge)
     - 27,939 latches, 294,730 AND nodes
     - no answer in 960 s: the sweep stopped at its conflict limit, and the prover ran out of time
   * - 98, issue_valid stuck at 1
     - as for 107
     - 19,025 latches
     - no answer: the sweep kept 18,071 latches, since the mutant's valid flags are 1 where the design's are 0, and
       an induction step that allows a group tag other than 0 with nothing issuing disproves the registers
       behind them one after another; the prover then made no progress (11 frames of bounded search in 300 s)
   * - 98, with an invariant of the design
     - chp_history, chp_corr_lane, chp_divider, chp_solver_mac, chp_pred_lane, and also chp_ahb_regs,
       chp_config_xfer, chp_status_xfer and chp_egress
     - 11,178 latches in the design alone
     - no answer. The invariant that the proof needs (a group tag is 0 whenever its valid flag is 0, and the
       predictor's group is 0 whenever it is not issuing) rests on PREDICT never starting while a word issues.
       That was written as 16 clauses over the predictor, the sequencer, the solver's state and the correlation
       engine's done. The prover found no run that breaks it, but did not prove it within 900 s (correlation
       engine's lanes cut) or 1,500 s (the register port and egress cut too), and it is not inductive to a depth
       of 8. With the whole correlation engine cut, a 12-clause version was broken in 3 s by a run that only
       the cut allows: its done then comes during a SOLVE, which starts a second SOLVE request.

Mutant 107 is therefore proved equivalent to the frozen RTL under the stated model; a proof with cuts holds for the
uncut design too. The sign-off's own analysis of it gives no answer within its time, so the sign-off still
counts it as a survivor. Mutants 2 and 98 remain open: no port scenario exists by the reasoning in the table of
survivors above, but neither tool has proved it.

Mutant 98 split at the predictor
--------------------------------

Mutant 98 changes only chp_predictor, so the proof is split there. The two copies of the predictor alone, every
input free and the lanes cut, are compared under one assumption on their inputs and state, that predict_start is
never 1 while issuing is 1. The same property must then hold in the whole golden block, where the sequencer drives
predict_start. Together the two give equivalence at the block's ports: the rest of the block is the same in both
designs, so both predictors see the same inputs in every cycle, and the block never gives them a cycle that breaks
the assumption. Without the assumption the predictors differ in frame 15, since a PREDICT started mid-word leaves
the group tag at 1 with nothing issuing.

The property is not inductive by itself. A step from a state with predict_wait set and a word in issue breaks it,
and property directed reachability gave no answer on it in 2,400 s with either cut set. It is proved together with
45 further clauses of the block, kept in ``scripts/predict_start_invariant.txt`` and given to the script with
``--strengthen``. All of them hold with every register at zero, and every step from a state where they all hold
keeps them, so induction over one step proves the conjunction. Only the property itself constrains the
predictor's proof. The clauses were found from counterexamples to induction on the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - group
     - clauses
     - why they hold
   * - predictor
     - issuing implies running, running implies predict_run, and predict_start and predict_done come only with
       predict_run and running clear
     - running is set only by predict_start, and predict_done follows the cycle in which running falls, while the
       gate is still open
   * - solver
     - solve_done exactly in FINISH, the solver out of IDLE only with solve_run, solve_start only in IDLE
     - the solver leaves IDLE only on solve_start, and its gate is open from solve_start to the cycle after done
   * - phases
     - no SOLVE beside a PREDICT (wait, start or run) or an ABSORB; a waiting SOLVE beside no other SOLVE, ABSORB,
       PREDICT start or snapshot in the ingress; no ABSORB waiting while one runs; solve_after equal to
       predict_wait
     - solve_go checks predict_wait and predict_run, absorb_go checks solve_run, and a new snapshot needs ABSORB
       free and no PREDICT behind, which the slot clauses give
   * - slots
     - head, absorb_ctx.base, solve_ctx.base and predict_ctx.base equal, or one slot apart where a later
       snapshot has been kept, for each combination of phases
     - head moves only when a snapshot is kept, to the slot opened one after it, and each context copies the one
       before it in the cycle after done. So predict_behind holds off the next snapshot while a SOLVE waits for
       the PREDICT before it, which is why absorb_wait and solve_wait are never both set (the sequencer's
       assertion)
   * - ingress
     - ingest_kept comes with ingest_close and ingest_busy, ready and open are clear at ingest_close, index is 0
       outside a snapshot
     - closing clears ready, open and index, and ingest_busy follows ingest_open by a cycle
   * - correlation engine
     - drained (no weight step, wait, read, hold pulse, group in issue or entry closing) outside ABSORB, at
       absorb_start and when done is raised; one weight step at a time, and only while the engine waits; groups
       taken by the update stage, plus a hold pulse and a group in issue, never more than the groups read; at
       most one hold pulse, placed by the frame and the word counter
     - hold pulses leave 16 cycles apart and the update stage takes at most 10 cycles for a group, so none arrives
       mid-group. done needs every group taken, so nothing is left in flight after it and absorb_done comes once
       for each absorb_start

The whole proof is one command, which proves the property and the clauses on the block and then, only if they
hold, the two predictors under the property::

   scripts/mutant_proof.py m98_issue_valid OUT --top chp_predictor --instance u_predictor --cut chp_pred_lane
       --design-cut chp_history chp_corr_lane chp_divider chp_solver_mac chp_ahb_regs chp_status_xfer
       chp_config_xfer chp_egress --invariant '!s0 | !s1' --signal predict_start issuing
       --strengthen scripts/predict_start_invariant.txt

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - outcome
   * - the property and the 45 clauses on the whole golden block (789 latches after the sequential cleanup)
     - proved in 1 s by induction over one step (``Networks are equivalent.  Time =     0.28 sec``)
   * - the two predictors under the property, lanes cut
     - proved equivalent in 40 s (an invariant of 631 clauses, ``Networks are equivalent``), exit 0
   * - the same command with one clause made false (``!u_ingress.open`` for the index clause)
     - the invariant failed in 0 s (``Output 0 of miter ... was asserted in frame 3``), ``NOT PROVED``, exit 1
   * - the same command without the group-count clause, budget 300 s
     - undecided: induction over one step did not close, and property directed reachability gave no answer
       in 300 s (``Property UNDECIDED``), ``NOT PROVED``, exit 1
   * - mutant 107 with the changed script, cuts as before
     - proved equivalent in 21 s, exit 0
   * - mutant 12 with the changed script, cuts as before
     - differs in 10 s, exit 1

Mutant 98 is therefore proved equivalent to the frozen RTL under the script's model: all registers at zero, every
input free in every step, both clocks sampled and the clock gates run as latch and AND. The cut modules' outputs are
free, so the proof holds for any configuration words, register port traffic, egress backpressure and data. The
sign-off's own analysis of mutant 98 was not run again, so the sign-off still counts it as a survivor, as it does
mutant 107. The proof starts from all registers at zero rather than from a core reset, as the mutant proofs before
it do. A core reset in mid-run is covered, since rst_n is free in every step.

Edges missing from a phase window
---------------------------------

The engine clock check rejected only an edge outside a window, so a gate that closes one cycle early passed it and
mutant 2 survived. The testbench now also requires an edge of an engine's gate in every cycle that surely lies in
one of that engine's phase windows, from the latest possible first busy cycle to the earliest possible cycle after
the last busy cycle. Where the bounds are exact, that is the whole window. The edges of each gate are kept as runs
of consecutive cycles since the core reset, and so are the cycles of scan shift and of the edges E1 to E(N+2) of a
core reset, which are not judged. The windows are judged at each core reset and at the end of the run, when the
timeline of the snapshots is complete. A window that has not closed by then is left out, because the reset or the
end of the run cut it short. The probes line gives the window cycles checked for each engine, and a run in which
an engine has none fails as a bench error.

On the frozen RTL, +verbose prints each judged window with the edge runs of its gate::

   gate window ABSORB of snapshot 0: cycles 296 to 1373 surely, 296 to 1373 at most; edges of chp_tb.dut.u_gate_absorb.u_icg: 296-1373
   gate window SOLVE of snapshot 0: cycles 1374 to 7495 surely, 1374 to 7495 at most; edges of chp_tb.dut.u_gate_solve.u_icg: 1374-7495
   gate window PREDICT of snapshot 0: cycles 7496 to 8539 surely, 7496 to 8539 at most; edges of chp_tb.dut.u_gate_predict.u_icg: 7496-8539

The ten runs judge 647 windows. Each had exact bounds when it was judged, and in each the gate rose in one unbroken
run from the first busy cycle to the cycle after the last busy cycle, as the plan (section Scan and clock gating)
states. The vectors run checks 56,733 ABSORB, 307,720 SOLVE and 53,904 PREDICT window cycles.

Mutant 2's copy of the RTL (``scripts/mutants.py m2_predict_after``), built and run in the simulator the way the
sign-off runs the bench, failed all ten runs at the first judged PREDICT window, in the cycle after its done pulse.
The traffic run gave::

   clock gate chp_tb.dut.u_gate_predict.u_icg: no gated edge in cycle 8539, inside the PREDICT window of snapshot 0
   (cycles 7496 to 8539); edges are missing in 1 of its 1044 judged cycles

The resets, reset_sweep and vectors runs report it at the first core reset after that window. In the mutants check
the flat netlist of mutant 2 failed the ahb run with the same line (cycle 5195). ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of bd0b2fe (run chp-bd0) then gave SIGNOFF PASS with the check: bench
14 of 14, gate-level 20 of 20 on the synthesized and routed netlists, and mutants 30 of 30 and control 18 of 20,
mutant 2 caught by the ahb run.

Two repeated parts of the bench's models were merged with this change. The ce_in check of the three macro models
is one function of the probe package, to which each model passes an index that it takes at start. Its message is
unchanged, as mutant 12's copy shows (``chp_tb.dut.u_corr_store.g_macro[1].u_ram.u_macro: ce_in is high in cycle
2, edge E3 of a core reset``). The SLVT and LVT clock-gate models are one file, which the sign-off's list of
simulation models names once.

At c103a02 the virus run took 5.63 G instructions, against 4.29 G before the check. The simulator built scratch
queues at every clk edge for the window queues, and copied each macro's name at every edge when the name was
passed to the ce_in check. The open run of each gate is now kept in plain queues, the window queues are cleared
by constant index, and the macro models pass an index, which brought the virus run to 4.37 G.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - mutants caught (all, control)
     - lines, branches covered
     - ten bench runs
     - gate-level runs
   * - mut-base (``--only design,bench,mutants`` on an export)
     - c9a6cfd
     - 29 of 30, 18 of 20 (96.7%, 90%)
     -
     - 26.65 G instructions, 4.8 s
     -
   * - mut (``--only lock,design,bench,mutants,coverage``)
     - bd0b2fe
     - 30 of 30, 18 of 20 (100%, 90%)
     - 99.468%, 98.92%
     -
     -
   * - gs (``--only lock,design,gatesim``)
     - bd0b2fe
     -
     -
     -
     - 20 of 20 items
   * - gs2, clock-gate flavours in one file
     - c103a02
     -
     -
     -
     - 20 of 20 items
   * - mut-final
     - a998035
     - 30 of 30, 18 of 20 (100%, 90%)
     - 99.468%, 98.92%, unchanged
     - 27.07 G instructions, 4.5 s
     -
   * - gs-final
     - a998035
     -
     -
     -
     - 20 of 20 items

The ten bench runs are those of the bench built at each commit as the sign-off builds it. Their instruction
counts, taken with valgrind's instruction counter, repeat exactly, so the check adds 1.6%. The seconds are the least processor time
of five repetitions on a machine shared with other jobs, and they do not resolve that difference.

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - after
   * - 2 (all), predict_after stuck at 0
     - survived
     - caught, test=ahb,seed=4
   * - 98 (control), issue_valid stuck at 1
     - survived
     - survived
   * - 107 (control), valid loaded except at predict_start
     - survived
     - survived

The four-state reset run (tools/reset_check.sh) passed with 15,088 ABSORB, 79,586 SOLVE and 11,484 PREDICT window
cycles checked, and the scan shift script passed on the routed netlist. The whole sign-off was run on bd0b2fe
alone, before the models were merged.

Not checked: every judged window had exact bounds, so the sure part of a window whose bounds differ (a SOLVE with
a stopped recursion) was never judged. A window that a core reset cuts short is not judged, nor the one still open
at the end of a run (the virus run leaves 159 cycles of its last SOLVE). Until the change below, a missing edge was
reported only when its window was judged, at the next core reset or the end of the run. The bench never asserts
scan_en, so the exclusion of scan shift cycles is not exercised.

Windows judged as they pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each window is now judged at the falling clk edge after the last cycle of its sure span, so a missing edge stops the
run within that cycle. A sure span can only grow as later beats fix the timeline, so each window keeps the part it
has judged, and the judgment at a core reset and at the end of the run covers what was fixed after that. A window
whose sure span is empty, because its bounds are wider than the phase, was skipped without a trace. It is now
counted once its latest end has passed, and the probes line ends with ``windows without a sure cycle: N``. The edges
of each gate and the cycles of core resets and scan shift are kept by the same run function.

On the frozen RTL the ten runs pass and check the same window cycles as before, run by run. Every window was judged
once, with exact bounds, and no run had a window without a sure cycle (``windows without a sure cycle: 0`` in all ten
probes lines). A scratch copy of the testbench that doubles SOLVE's most cycles in the bounds counted 3 to 82 such
windows a run and failed six runs on ``no cycle of a PREDICT window was checked for a gated edge``.

Mutant 2's copy of the RTL fails all ten runs with the same line as before, at the same cycle, but the run now
stops at once:

.. list-table::
   :header-rows: 1

   * - run
     - missing edge in cycle
     - run stopped at, before
     - run stopped at, after
   * - traffic, seed 1
     - 8,539
     - 101,214 ns (end of run)
     - 6,952 ns
   * - traffic, seed 2, 3 users
     - 12,739
     - 146,407 ns (end of run)
     - 10,370 ns
   * - config
     - 4,351
     - 102,132 ns (end of run)
     - 3,543 ns
   * - ahb
     - 5,195
     - 10,514 ns (end of run)
     - 4,230 ns
   * - stream_errors
     - 8,495
     - 67,049 ns (end of run)
     - 6,916 ns
   * - resets
     - 8,511
     - 12,788 ns (next core reset)
     - 6,929 ns
   * - reset_sweep
     - 14,698
     - 18,252 ns (end of run)
     - 11,965 ns
   * - degenerate
     - 1,395
     - 158,762 ns (end of run)
     - 1,136 ns
   * - virus
     - 33,183
     - 212,839 ns (end of run)
     - 27,012 ns
   * - vectors
     - 4,401
     - 44,475 ns (next core reset)
     - 3,583 ns

Judging at every clk edge costs little only if nothing is built there. Local queues in the judging function were
built by the simulator at every clk edge and cost 9% more instructions in the traffic run, and runs kept in
associative arrays cost 5%, so the runs of a window are copied once into two queues of the module. The ten runs,
built as the sign-off builds them, then take 27.34 G instructions against 27.07 G at 2f45fad (1.0% more, the
virus run 1.8%).

.. list-table::
   :header-rows: 1

   * - run at 960b737
     - result
   * - bench-edges (``--only lock,design,bench``)
     - bench 14 of 14 items
   * - mut-edges (``--only mutants``)
     - 30 of 30 and 18 of 20 (100%, 90%), survivors 98 and 107; mutant 2 caught by test=ahb,seed=4, as below
   * - cov-edges (``--only coverage``)
     - 99.468% of lines, 98.92% of branches, unchanged
   * - gs-edges (``--only gatesim``)
     - 20 of 20 items, ``windows without a sure cycle: 0`` in all 80 runs
   * - four-state reset run (tools/reset_check.sh)
     - pass, with the same 15,088 ABSORB, 79,586 SOLVE and 11,484 PREDICT window cycles as before
   * - scan shift script, routed netlist
     - pass, 16 chains

The mutants check's flat netlist of mutant 2 stopped at the same point as the copy of the RTL::

   [4230000] %Error: chp_tb.sv:977: Assertion failed in chp_tb.judge_window.unnamedblk7: clock gate
   chp_tb.dut.u_gate_predict.u_icg: no gated edge in cycle 5195, inside the PREDICT window of snapshot 0 (cycles
   4664 to 5195); edges are missing in 1 of its 532 judged cycles

Not checked: no run judged a window in two parts, so the cycles that a later change of the bounds adds to a sure
span were never judged on their own.

Whole sign-off at 8065e3f
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 8065e3f with an empty build/ (run chp-806) took 43
minutes 34 seconds and ended::

   PASS  bench        14 of 14 items passed, 66 s
   PASS  gatesim      20 of 20 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 1837 s
           note: survivor 98 (control): rtl/chp_predictor.sv:214: the value after 'if (frame == 2'd1) begin' stuck at 1, in the logic of u_predictor.issue_valid
           note: survivor 107 (control): rtl/chp_predictor.sv:98: u_control.u_sequencer.predict_start inverted as the condition of 'if (predict_start) begin', in the logic of u_predictor.valid
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutants check caught 30 of 30 (100%) and 18 of 20 in the control logic (90%). Both survivors are proved
equivalent with the open prover (sections above), which the sign-off's own analysis does not take up. The 17 figures
written were byte-identical to the committed runs/signoff.csv, and the routed DEF is byte-identical to release 1.0
(md5 e33285fb), so every layout figure of release 1.0 stands. The project's own checks in the same run passed
(scan shift through 16 chains, the four-state reset check, the floorplan and routed checks, the clock report),
and so did the hand-off views and their view, GDS and manifest checks, the manifest naming the clean commit.

``signoff run signoff/chp.toml --release -j 8 --out build/signoff/release`` on the same build (run release-806)
took 34 minutes 15 seconds and ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chp: 30 passed; not applicable: frozen, antenna, levels, faults

CI (.ci/run on a clean clone with an empty HOME) passed on 8065e3f in 23 minutes 12 seconds.

