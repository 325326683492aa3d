=========================================
chp sounding channel predictor, the plan
=========================================

The block ``chp`` predicts the sounded channel of every user one sounding period ahead. It serves 8 users, 16
antennas and 16 subbands. A snapshot is 2,048 complex coefficients of 16-bit I and Q, estimated from one sounding
and sent by the SRS channel estimator on a 128-bit AXI4-Stream. For each user and subband (an entry) the block keeps
exponentially forgotten correlations of lags 0 to 8 over the antennas, solves the order-8 Wiener predictor by a
Levinson-Durbin recursion, and applies the eight taps to the eight newest snapshots. The prediction leaves on a
second 128-bit AXI4-Stream to the precoder. A 32-bit AHB-Lite port carries the configuration and status.

The block is one flat ASAP7 macro. The core clock is 1.2288 GHz (813.8 ps), ten times the 122.88 Msps sample rate,
and the register port runs at 400 MHz. The chip carries four blocks, one for each 16-antenna group of a 64T64R radio.

L, the number of complex MAC lanes in the correlation engine and again in the predictor, is ``LANES`` in
``chp_pkg``. It is accepted from 2 to 5 and set to bring the cell count nearest the planned 80,000.
The first synthesis of the whole design gave 68,867 cells at L = 4 and 75,661 at L = 5, so L is 5. The
synthesis of the frozen RTL gives 80,728 cells with 14,940 registers at L = 5, and the planned size stays about
80,000.

The RTL is frozen at commit d5459c0. A later change to rtl/ needs a reason from a sign-off report, a finding of the
design review or a failing test, named in its commit.

Data flow
=========

A snapshot passes four phases. Each phase runs on its own unit, and each starts on its own dependencies.

.. list-table::
   :header-rows: 1

   * - phase
     - unit
     - reads
     - writes
     - cycles
   * - INGEST n
     - ingress
     - ingress stream
     - the ingest slot
     - 64 U beats, one a cycle at most
   * - ABSORB n
     - correlation engine
     - slots n to n-8, correlation store
     - correlation store
     - ceil(9/L) x 64 x 16 U / 4 x 4, that is ceil(9/L) x 256 U
   * - SOLVE n
     - solver
     - correlation store
     - tap store
     - 16 U solves of at most 290, and a preamble
   * - PREDICT n
     - predictor
     - slots n to n-7, tap store
     - egress stream
     - ceil(8/L) x 256 U, or longer under backpressure

U is the number of active users of the snapshot (1 to 8).

.. list-table::
   :header-rows: 1

   * - phase
     - may start when
   * - INGEST n (first beat accepted)
     - the block is enabled, the core holds a configuration, no ABSORB is running or waiting, and no PREDICT of a
       snapshot older than the head is running or waiting
   * - ABSORB n
     - INGEST n has kept the snapshot and SOLVE n-1 has ended
   * - SOLVE n
     - ABSORB n and PREDICT n-1 have ended
   * - PREDICT n
     - SOLVE n has ended

With snapshots back to back, INGEST n+1 runs beside SOLVE n, and ABSORB n+1 runs beside PREDICT n. These pairs share
no written state. The snapshot period is then T_solve + max(T_absorb, T_predict). With every solve at the limit of
290 cycles this is 37,120 + 6,144 = 43,264 cycles at L = 4 and U = 8, and 37,120 + 10,240 = 47,360 at L = 2, so every
accepted L meets the 48,000 cycles of the requirement. The solver's schedule takes 190 cycles for an order-8 solve,
and a phase of 40 + 3,040 U cycles (Solver schedule), so the period at L = 4 and U = 8 is about 24,360 + 6,144 =
30,504 cycles. The prediction of snapshot n+1 therefore leaves about 25 us after snapshot n arrived, long
before n+1 is sounded at the 5 ms period.

Snapshot order
--------------

A snapshot of U users is 64 U beats. Beat b carries user u = b div 64, subband s = (b div 4) mod 16 and antennas
4 (b mod 4) to 4 (b mod 4) + 3. Coefficient c of a beat (c = 0 to 3, antenna 4 (b mod 4) + c) lies in bits
[32 c + 31 : 32 c], with I in the lower half and Q in the upper half, both two's complement. Entry e = 16 u + s.
The egress stream uses the same order and format.

Configuration
-------------

The configuration (enable, restart, active users, forgetting factor, regularization) is written on the register port
and crosses to the core as one word. The core latches the word that it holds when it accepts the first beat of a
snapshot. That configuration then travels with the snapshot through all four phases. A change therefore applies
from the next snapshot whose first beat is accepted after the change has reached the core. STATUS.CFG_PENDING is 1
from a register write until the core holds the written value.

History and the head
--------------------

The history store has nine slots. The head is the slot of the newest kept snapshot. A snapshot is always written
into the ingest slot, (head + 1) mod 9. It is kept only when tlast comes exactly on beat 64 U - 1, with U the latched
user count. Then the head moves to the ingest slot, the snapshot count rises, and ABSORB follows. Otherwise the beats
up to tlast are taken and dropped, the head stays, and the drop count rises. Beats from index 64 U on are taken
but never written, so a long snapshot stays in its slot. The head moves at no other time. Each
phase keeps the base slot of its own snapshot, so a later head never disturbs a running phase.

A kept snapshot is fresh, the first of a new history, when any of these holds: it is the first kept snapshot after a
core reset, a restart is pending, its user count differs from that of the previous kept snapshot, or a snapshot was
dropped since the previous kept one. A restart request travels with the configuration. The first snapshot that opens
after it has reached the core takes it, and it stays pending in the core until a snapshot is kept. Each snapshot carries a nine-bit slot-valid mask. A fresh snapshot's mask holds its own slot alone, and any
other snapshot's mask is the previous kept snapshot's mask with its own slot added. The ABSORB of a fresh snapshot
takes the stored correlations as zero. In every engine, a sample from a slot outside the mask reads as zero.

Memories are never cleared. Words that a snapshot of fewer users did not write are never read as valid history,
and taps are read only after a SOLVE has written them, so no result depends on the power-up contents of a macro.

Number formats
==============

Every operation below is on integers and is exact unless it names a rounding. Both the reference model and the RTL
follow it bit for bit.

Notation
--------

- rnd(x, n) for n >= 1 is (x + 2^(n-1)) >> n with an arithmetic shift, so halves round towards plus infinity.
- sat(x, w) clamps x to the signed range of w bits, [-2^(w-1), 2^(w-1) - 1].
- A complex value is a pair (I, Q) of integers. Operations on it apply to both parts unless a formula is given.
- For a format Qa.b the integer v stands for v x 2^-b.

Samples
-------

A sample x is a 16-bit I and Q pair in Q1.15. Samples from a slot outside the snapshot's mask are zero.

Lag products and sums
---------------------

For entry e, lag k (0 to 8) and antenna a (0 to 15), with x the sample of snapshot n and y that of snapshot n-k:

- p_I = x_I y_I + x_Q y_Q
- p_Q = x_Q y_I - x_I y_Q

These are x times the conjugate of y, in units of 2^-30. S_k is the exact sum of p over the 16 antennas of the
entry (37 bits with sign). The lag sum is s_k = rnd(S_k, 17), which fits 20 bits with sign. Its unit, 2^-13, is
the unit of the correlation store.

Lag weights
-----------

The forgetting factor is programmed as its square root mu, 16 bits unsigned in Q0.16, so that lambda = mu^2.
Values below 0xC000 (0.75) are raised to 0xC000 when written, and values above 0xFF00 are lowered to 0xFF00. A
static channel at a larger factor leaves an order-1 error below the floor, so its taps would all be zero. At the start of every ABSORB phase the weights c_k = mu^k
(Q1.17, 18 bits unsigned) are formed from the snapshot's mu:

- m = 2 mu (Q1.17)
- c_0 = 2^17
- c_(k+1) = rnd(c_k m, 17) for k = 0 to 7

The forgetting factor used in the update is lambda = c_2.

Correlation update
------------------

The correlation store holds r_0 to r_8 of each entry as 24-bit I and Q in units of 2^-13. ABSORB n forms, for each
lag k, with r_k the stored value (zero in a fresh snapshot):

- t_k = rnd(lambda r_k, 17) + rnd(c_k s_k, 17)

If any part of any t_k lies outside the signed 24-bit range, the entry saturates as a whole: every part of every
t_k is shifted right by one (arithmetically), then clamped to 24 bits, and the saturation count rises. The new r_k is
t_k after this step. The weight c_k = lambda^(k/2) makes r_k the autocorrelation of the history windowed by
lambda^(age/2), so the system stays positive semidefinite (the design review, R7). r_0 has Q = 0 and I >= 0 by
construction, and the scaling keeps the lags in proportion.

Solver normalization
--------------------

The regularization delta is 24 bits unsigned in the correlation unit and is added to r_0 on the diagonal.

- P = r_0,I + delta (25 bits, signed in principle, since r_0,I is read as stored).
- If P <= 0 the entry is degenerate. Its taps are all zero and the solver stop count rises. The update never
  stores a negative r_0,I, so only P = 0 occurs in operation.
- Otherwise let h be the position of the leading one of P (0 to 24) and d = 16 - h. The normalization N(v) is v << d
  when d >= 0 and v >> (-d) (arithmetic, towards minus infinity) when d < 0.
- rho_0 = N(P), which lies in [2^16, 2^17), a value in [0.5, 1) in Q1.17.
- rho_k = sat(N(r_k), 18) for each part of k = 1 to 8, in Q1.17.

Recursion
---------

The taps a_1 to a_8 are 18-bit I and Q in Q5.13, all zero at the start. The error E is 18 bits in Q1.17 and starts as
rho_0. The error floor is E_FLOOR = 64 (2^-11). For each order m from 1 to 8:

1. Numerator. num = rho_m x 2^13 - (sum over i = 1 to m-1 of a_i rho_(m-i)), exact, with the complex product
   (a_I rho_I - a_Q rho_Q, a_I rho_Q + a_Q rho_I) in units of 2^-30. Then n = sat(rnd(num, 13), 18), in Q1.17.
2. Reciprocal. z is the number of left shifts that bring E into [2^16, 2^17), and e = E << z. The radix-4 divider
   gives q = floor(2^33 / e), 18 bits unsigned in Q1.16, in [2^16, 2^17].
3. Reflection coefficient. k = sat(rnd(n q, 16 - z), 18) for each part, then each part is clamped to
   [-(2^17 - 1), 2^17 - 1]. z is at most 10 above the floor, so the shift is at least 6.
4. Error. E_new = E - rnd(k_I n_I + k_Q n_Q, 17). If E_new < E_FLOOR the recursion stops: the taps keep their values
   from order m-1, the remaining reflection coefficients are zero, and the solver stop count rises. This also
   catches a coefficient whose magnitude reaches 1.
5. Taps. Otherwise, with the old taps on the right side, a_i = sat(a_i - rnd(k conj(a_(m-i)), 17), 18) for i = 1 to
   m-1, where k conj(a) = (k_I a_I + k_Q a_Q, k_Q a_I - k_I a_Q), and a_m = rnd(k, 4). Then E = E_new.

Tap scaling
-----------

The recursion solves for the windowed history, whose sample of age j is weighted by mu^j. Applied to the plain
history, tap k must carry mu^-k. Without this a constant channel at lambda = 0.9 would be predicted at 0.949 of its
value. At the start of every SOLVE phase the solver forms, from the snapshot's mu:

- g = floor(2^33 / (2 mu)) by the same divider, 1/mu in Q1.16.
- v_0 = 2^14, and v_(k+1) = rnd(v_k g, 16) for k = 0 to 7, in Q4.14 (18 bits unsigned; v_8 is below 10 since mu is
  at least 0.75).

The tap written for lag k is w_k = sat(rnd(a_k v_k, 15), 18), 18-bit I and Q in Q6.12.

Prediction
----------

For each entry and antenna, with y_k the sample of snapshot n+1-k (zero outside the mask):

- P = sum over k = 1 to 8 of w_k y_k, exact, with the complex product (w_I y_I - w_Q y_Q, w_I y_Q + w_Q y_I) in
  units of 2^-27.
- The predicted coefficient is sat(rnd(P, 12), 16) for each part, in Q1.15.

Memories
========

All 27 macros are single-port. Their outputs are registered beside them and their inputs are driven from registers
beside them, so a read requested in cycle t is seen by the engine's lane register in cycle t + 3.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - word
     - layout
   * - history
     - 9 slots x 2 fakeram_256x128
     - 128 bits, four coefficients
     - word b of a slot lies in macro b mod 2 (even on the south band, odd on the north), address b div 2
   * - correlation
     - 4 fakeram7_64x256
     - 512 bits, 432 used
     - entry e lies in pair e mod 2 at address e div 2; lag k at bits [48 k + 47 : 48 k], I below Q
   * - tap
     - 5 fakeram7_128x64
     - 320 bits, 288 used
     - entry e at address e; tap k (1 to 8) at bits [36 (k-1) + 35 : 36 (k-1)], I below Q

The history slot ports are shared in a fixed four-cycle frame. Cycle 0 of the frame reads for ABSORB and cycle 2
for PREDICT. INGEST may write in any cycle, since no running engine reads the ingest slot. Each engine takes one word
of a slot in each frame and spends the frame on its four antennas, one a lane a cycle. A lane multiplexer picks the
slot (base - k) mod 9, constant through a group, into a word register of that lane. The correlation side takes 1,152
bits (nine slots of 128) and the predictor 1,024 of the same buses. These converging buses are the main wiring risk,
and they are registered twice between a macro and a lane.

ABSORB reads each correlation entry once, updates it and writes it back. Consecutive entries lie in different pairs,
so the write of one entry and the read of the next never meet on one macro. SOLVE reads each entry once. The phases
that share a store never overlap (ABSORB with SOLVE, SOLVE with PREDICT), by the start rules.

No macro is enabled during a core reset. Every ce_in comes from a register that the core reset clears, so if rst_n
is low at the clk edges E1 to EN (see Core reset), every ce_in is low from E2 until E(N+2), and the first access
after the reset is enabled at E(N+2) at the earliest. A memory therefore draws no access power while the core is
held in reset, and no address that the reset leaves behind reaches a macro.

Engines
=======

Correlation engine
------------------

The engine takes the entries in order. For each entry it runs ceil(9/L) groups. In group g, lane j forms the lag
k = g L + j (lanes past lag 8 are idle). A group reads the entry's four words in four frames, from the base slot and
from each lane's slot, and each lane accumulates its 16 antenna products. At the end of the entry the update unit
reads the stored entry, applies the update above to the nine lags one after another, and writes the entry back
while the lanes go on with the next entry.

Solver
------

The solver has one pipelined complex MAC and a radix-4 divider that retires two quotient bits a cycle, with the
partial remainder fed back every cycle. For each order it forms the numerator (m - 1 products), divides once to get
the reciprocal of the normalized error, forms both parts of the reflection coefficient and the new error on the MAC,
and updates the taps in pairs. The schedule is given under Solver schedule. The divider's remainder loop is the
hardest timing path of the block.

Predictor
---------

The predictor reads each entry's taps once. For each of the entry's four words it runs ceil(8/L) groups of one frame.
In group g, lane j applies tap k = g L + j + 1 to the word from slot (base - k + 1) mod 9. The lane products are
summed across the lanes and accumulated over the groups for each antenna, and each word gives one egress beat. A
small FIFO of three beats in front of the output register absorbs the pipeline, and the predictor issues a word
only when the FIFO has room for every beat in flight. PREDICT ends when its last beat has left the FIFO for the
output register, so that no returning credit meets a stopped clock.

Solver schedule
===============

The solver runs one entry at a time on its complex MAC and its divider. The MAC has four stages: operand
registers, products, sums with the accumulator, and rounding with write-back. An operation issued in cycle c
writes its result at the end of cycle c + 3, so the next operation that depends on it issues in cycle c + 4. The
divider takes the first quotient digit in its start cycle and one more digit in each of the next eight cycles, so a
quotient started in cycle c can be used by an operation issued in cycle c + 9.

Each step of the recursion is one MAC operation, with the rounding constant added in the sum stage.

.. list-table::
   :header-rows: 1

   * - operation
     - product
     - issued
   * - numerator
     - -2^13 rho_m, then a_i rho_(m-i) for i = 1 to m-1, accumulated
     - m, in consecutive cycles
   * - reflection coefficient
     - n q
     - 1
   * - error
     - the real part of k conj(n)
     - 1
   * - tap update
     - k conj(a_(m-i)), taken from a_i at write-back
     - m-1, in consecutive cycles
   * - tap scaling
     - a_k v_k
     - 8, in consecutive cycles

The numerator is accumulated negated, so that every product adds. The tap updates go in pairs (1, m-1),
(2, m-2) and so on, so that each update reads its partner before either is written. They issue right behind the
error, before the error is known, and their write-back is dropped when the recursion stops at that order. a_m is
written with the new error. The error is normalized in the cycle after it is written, and the divider starts on it
in the cycle after that.

Timing of one entry
-------------------

Cycle 0 is the cycle of the correlation read request. The entry arrives in cycle 3 and is registered. Cycle 4
forms P and its leading zeros, and cycle 5 writes rho_0 into the error and the divisor. The lags are normalized
as the MAC takes them, so the numerator of order 1 issues in cycle 5.

.. list-table::
   :header-rows: 1

   * - order
     - numerator
     - divider start
     - reflection coefficient
     - error
     - tap updates
     - error written
   * - 1
     - 5
     - 6
     - 15
     - 19
     -
     - 22
   * - 2
     - 24 to 25
     - 24
     - 33
     - 37
     - 38
     - 40
   * - 3
     - 43 to 45
     - 42
     - 51
     - 55
     - 56 to 57
     - 58
   * - 4
     - 62 to 65
     - 60
     - 69
     - 73
     - 74 to 76
     - 76
   * - 5
     - 81 to 85
     - 78
     - 89
     - 93
     - 94 to 97
     - 96
   * - 6
     - 102 to 107
     - 98
     - 111
     - 115
     - 116 to 120
     - 118
   * - 7
     - 125 to 131
     - 120
     - 135
     - 139
     - 140 to 145
     - 142
   * - 8
     - 150 to 157
     - 144
     - 161
     - 165
     - 166 to 172
     - 168

The table gives issue cycles, and the end of the cycle for the error. Up to order 4 the reflection coefficient
waits for the quotient, and from order 5 on it waits for the numerator, whose m products follow the m-1 tap
updates of the order before. The tap scaling issues in cycles 177 to 184, and the tap-store write request follows
in cycle 189. A solve of order 8 therefore takes 190 cycles, 100 under the limit of 290.

A recursion that stops at order m skips the later orders and goes on to the scaling. A degenerate entry writes
its zero taps in cycle 5, so it takes 6 cycles.

Phase
-----

At solve_start the divider forms g from 2 mu, and the MAC then forms v_1 to v_8 one after another, four cycles
each. The first correlation read request comes 40 cycles after solve_start. Each entry's read request follows the
write request of the entry before by one cycle, and solve_done follows the last write request by one cycle. A
phase in which no recursion stops takes 40 + 3,040 U cycles from solve_start to solve_done, which is 24,360 at
U = 8.

The bench reports the longest solve it saw as FIGURE solve_cycles, read from the SOLVE_CYCLES register, which must
stay at or under 290.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - domain
   * - core
     - clk
     - 813.8 ps
     - func
     - everything but the register port
   * - AHB fabric
     - hclk
     - 2.5 ns
     - func
     - register port, asynchronous to clk
   * - scan shift
     - clk and hclk
     - 10 ns
     - shift
     - every chain

Setup uncertainty is 24 ps and hold uncertainty 8 ps on every clock in both modes. The modes are func (scan_en held
at 0) and shift (scan_en held at 1). The only crossings are between clk and hclk, through the synchronizer wrapper
and two handshakes whose data is held stable. A crossing is bounded by one core period, and no other timing
exception is planned.

rst_n and hresetn are active low and synchronous to their clocks. The core registers rst_n once and resets every
core register from that copy, so the core reset acts one cycle after rst_n falls. s_axis_tready and m_axis_tvalid
each pass one AND with rst_n itself, so no beat is taken or offered in any cycle of a core reset, the first
included. The core reset is ORed into every clock-gate enable, and the port handshake registers run on the ungated
clock. The register port resets from hresetn directly. hreadyout resets to 1 and is high from the first hclk edge of
an AHB reset, and no transfer is taken while hresetn is low.

Each domain's reset is synchronized into the other domain, where it clears that side of both handshakes. The data
registers of both handshakes have no reset and are loaded only while their handshake is idle on both sides, so a
reset on either side never changes data that the other side may be sampling.

A core reset alone keeps the registers. It clears the core, ends an INGEST in progress without keeping it, and ends
a PREDICT in progress without tlast. When it ends, the register port sends the whole configuration again, and
s_axis_tready stays low until the core holds it. An AHB reset alone returns the registers to their defaults and
requests a restart. The core keeps running on the configuration it holds, and takes the defaults when they arrive,
from the next snapshot.

Minimum reset lengths (derived in Reset timing):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
   * - rst_n
     - 18 clk cycles
   * - hresetn
     - 5 hclk cycles

Reset timing
============

Both resets are synchronous, and each is also passed to the other clock domain through a two-stage synchronizer.
In the derivation below Tc is the core period (813.8 ps) and Th the register port period (2.5 ns). A register's
change reaches the first stage of a synchronizer in the other domain within D, the crossing delay, which the
constraints bound to one core period (813.8 ps) on every path between clk and hclk. A signal that reaches the
first stage at time t reaches the output of the synchronizer at the second or third edge of the receiving clock
after t, that is more than one and at most three receiving periods later. The third edge covers a first stage that
samples the change while it is still settling and resolves to the old value.

Core reset
----------

The core registers rst_n once. If rst_n is low at the clk edges E1 to EN, the registered reset is high from E1 to
E(N+1), and every core register is reset at the edges E2 to E(N+1). The registered reset is ORed into every clock
gate enable. The gate's latch is open while clk is low, so the gated registers receive E2 as well, and the gate
adds no cycle. A single cycle of rst_n therefore clears every pipeline of the core. s_axis_tready and m_axis_tvalid
pass one AND with rst_n and are low from the first cycle.

The length is set by the configuration handshake. The registered core reset reaches the register port's first
stage by E1 + D. The register port sees it at most 3 Th later and withdraws its request at the next hclk edge, at
most 4 Th + D after E1. The withdrawn request reaches the core's first stage at most D later, and the core sees it
fall at most 3 Tc after that. The request must have fallen in the core before the core leaves reset. Otherwise
the core could load the old word again and acknowledge it, and the register port would take that acknowledge for
the word it sends next, which the core would then never load. This requires

   N Tc >= 4 Th + 3 Tc + 2 D = 14.07 ns, that is N >= 17.3.

rst_n must therefore be low for at least 18 clk cycles (14.6 ns).

The status handshake needs less. The core withdraws its status request at E2, and the register port sees it low
at most D + 3 Th later, which must come before the register port leaves its own side of the reset at least Th
after E(N+1). This gives (N - 1) Tc >= 2 Th + D, so N >= 9. An acknowledge that the register port gave just
before it saw the reset reaches the core at most 3 Th + 3 Tc + 2 D after E1, and the core must see it before it
sends a new word at E(N+2). This gives N >= 14.

AHB reset
---------

If hresetn is low at the hclk edges H1 to HM, every hclk register is reset at each of these edges, hreadyout is
high from H1, and no transfer is taken. The first edge that can take a transfer or start a handshake is H(M+1).
hresetn has a bound of its own from its port, 2,063.8 ps after the hclk edge that launches it outside (1,250 ps
outside and one core period inside), so it reaches the core's first stage by H1 - 0.44 ns, and the core sees it at
most 3 Tc later, by H1 + 2.01 ns.

The length is set by the status handshake. The core withdraws its status request at the next clk edge, by
H1 + 2.82 ns, and the withdrawn request reaches the register port's first stage by H1 + 3.63 ns (1.45 Th), before
H3. The first synchronizer stage of the register port samples the fall at H3 at the latest, may resolve to the
old value there, and the request reads low after H5 at the latest. Until then the register port could copy the
status word from a request that the core has already withdrawn, while the core loads a new word. The first edge
with hresetn high must come after H5, so M >= 5.

The configuration handshake needs the same. The core loads no configuration word once it sees hresetn low, by
H1 + 2.01 ns. The acknowledge of a load at that edge reaches the register port's first stage by H1 + 2.82 ns and
reads high there after H5 at the latest (3 Th later is H1 + 10.32 ns), so a first new request at H(M+1) >= H6
sees it and waits for it to fall. This gives M >= 5, with a margin of 2.18 ns.

hresetn must therefore be low for at least 5 hclk cycles.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1

   * - reset
     - bound
     - minimum
   * - rst_n
     - configuration request withdrawn and seen in the core, 4 Th + 3 Tc + 2 D
     - 18 clk cycles
   * - hresetn
     - status request withdrawn and seen at the register port, and the last configuration acknowledge seen there,
       both by H5
     - 5 hclk cycles

When both resets are applied together, each side meets its own bound, so the same minimum lengths hold.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - rst_n
     - the sequencer (phases, head, restart and drop state), the ingress and every engine, the counters and
       SOLVE_CYCLES, the egress stream, the core side of both handshakes, and the configuration held by the core.
       At the register port it raises STATUS.CORE_RESET and CFG_PENDING, withdraws the configuration request,
       and reads 0 from the status registers until the core reports again.
     - the registers of the register port, the handshake data registers, the phase contexts, the memories
   * - hresetn
     - the registers of the register port to their reset values, a transfer in its data phase, the register port
       side of both handshakes, and the status copies. It requests a restart with the next configuration word.
       In the core it clears the configuration acknowledge and the status request.
     - the configuration held by the core, which stays in use until the register defaults arrive, and all core
       state

Scan and clock gating
=====================

Every flop is scanned (SDFHx1 after synthesis) in 16 chains stitched by location, chains 0 to 14 on clk and chain 15
on hclk, so no chain changes clock and none needs a lockup latch. Once the clock tree is built, the inner flops of
each chain are put in order leaf by leaf, so that most shift hops share their clock path up to the last buffer and
need no hold buffers. A synchronizer's stages stay together in their chain, and no chain ends on a first stage.
scan_en, scan_in[15:0] and scan_out[15:0] are ports of the RTL, with the outputs tied low until stitching. The
clock-gate wrapper holds an ICGx1 cell whose test enable is scan_en. Each engine (correlation engine, solver,
predictor) and the history write path has its own gate, enabled by the sequencer. Macro clocks run free, and ce_in
gates each access.

An engine's clock runs only for its phase. Outside scan shift and a core reset, the sequencer enables an engine's
gate from the cycle of the phase's start pulse to the cycle of the engine's done pulse, and in the cycle after
that, and in no other cycle. Between two phases of one engine its registers therefore receive no clock edge: the
solver's clock is stopped from the second cycle after a SOLVE ends until the next SOLVE starts, and likewise
for the correlation engine (ABSORB) and the predictor (PREDICT). scan_en opens every gate.

Floorplan
=========

The outline is a W x H rectangle (W = 1.6 H) with its north-east corner, W/4 by H/3, removed for the precoder's
weight memory. Utilization is counted as standard cells, taps and macros over the core area without the notch, and
starts at 63%. The 27 macros take 33,310 um2 (18 x 1,404.5, 4 x 1,556.1 and 5 x 361.2). The outline follows from
the first synthesis and is given with the region budgets below.

The layout follows the data flow from west to east. The ingress pins sit on the west edge at the height of the
middle band, and the write bus runs east along that band to every slot. The 18 history macros form two bands of
nine, one macro of each slot on the south edge (even words) and one on the north edge (odd words), over about the
western 60% of the width. Each macro is 84 um high, so the middle band between them is the rest of the height.
Macros stand upright (R0 or MY, never turned by 90 degrees, since all their pins are on M4 along one vertical edge),
in pairs whose pin edges face a shared vertical channel of about 12 um. Each channel holds its macros' capture
registers and write drivers and opens into the middle band. The middle band holds the correlation lanes, their
update logic and the lane multiplexers. The predictor lanes sit in the full-height strip east of the history bands,
between about 0.6 W and 0.75 W, since both engines' lanes would fill over 80% of the middle band (the design review,
R10). The egress pins are on the west wall of the notch (its vertical edge, facing east into the notch), at the top
of that strip. The correlation store lies east of the strip in the south-east corner, the solver above it, and the
tap store under the floor of the notch beside the predictor. The AHB pins and the register file are on the south
edge, and so are the clock, reset and scan pins.

Power grid and IR drop
======================

Supply enters from a bump array at 50 um pitch over the block, with VDD and VSS bumps alternating in a checkerboard.
Bump centres are at (25 + 50 i, 25 + 50 j) um from the die origin, and the bumps over the notch belong to the
precoder. The grid runs from the M1 and M2 rails through M5 and M6 to M7, with M8 and M9 carrying power only, and
each macro gets its own M5 grid down to its M4 supply pins. M8 and M9 straps are 1.6 um wide and alternate VDD and VSS
every 3.125 um. That pitch divides the bump pitch, so every pad covers two whole M9 straps of its own net, and the
drop analysis feeds each of them at five points under the pad. With a single feed strap a pad and M8 and M9 at 12.5
and 25 um, the drop was 4.1%, spread over the whole block by the mesh's spreading resistance.

The virus window is a steady-state PREDICT beside ABSORB, after nine snapshots have filled every slot with random
data. The SRAMs are charged at the requirement's full-rate figures of 4 mW (256x128), 3.5 mW (64x256) and 2 mW
(128x64), 96 mW for the 27 macros. The kit's macro Liberty charges 1.345 pJ a clock edge, about 3.3 mW a macro at
full rate, so the power view of each macro is derived at build time from the kit's file with that internal power
removed, and only the requirement's figures are counted (the design review, R11). These figures are estimates,
since the macros carry no power data, and every IR figure that rests on them is marked as an estimate.

Three local measures follow the grid, each in a flow stage that finds its objects by query. Memories whose
specified power over their footprint passes 4 W/mm2 (the 128x64 tap store, at 5.5) get their M5 straps, and with
them the vias into their M4 supply pins, at half pitch. After the clock tree every clock buffer keeps 5.4 um (one
M5 strap pitch) in x or 1.08 um (four rows) in y from the others, since a BUFx12f draws 30 to 40 uW from one
stretch of rail and up to four of them had stood together. Before routing, the cells' power is estimated at the
virus load (clock nets as driven, other nets at 0.1 toggles a cycle, memories at their specified power), and each
5.4 um tile above three times the cells' mean gets an M5 strap of each net a quarter pitch beside the grid's, with
via stacks to every rail under it, and an M7 strap of each net likewise. In the virus run these took the drop from
10.7 to 9.7 mV on VDD and from 12.2 to 10.0 mV on VSS (estimates, the record "Hot spots of the virus run"). What
remains is set by the distance to the bumps, worst beside the notch floor, where the bumps belong to the precoder.

Static drop is linear in current, so 3% at 1.25 times virus power is 2.4% at virus power, the limit that sign-off
holds. A first estimate of virus power is 96 mW of macros and 100 to 150 mW of logic, about 350 mA at 0.7 V, against
16.8 mV of drop on each rail. The chip's own grid above the block takes its share of the 3% at the chip level, so
the block's figure is quoted at its bumps.

Timing budgets
==============

At SS (0.63 V, 100 C) one core period is 813.8 ps. A register-to-register stage loses the flop's clock to output
(about 94 ps derated for an RVT scan flop), its setup, 24 ps of uncertainty, skew and clock OCV, which leaves about
590 ps of nominal logic and wire, or 620 ps with LVT flops. The divider's remainder loop and the MAC stages are
sized to that. A macro's typical-only view takes a 10% derate, so a read gives about 240 ps clock to output and a
write needs about 55 ps of setup. Macro outputs are therefore registered beside the macro, and macro inputs are
driven from registers beside it.

That leaves hold short by 9 to 28 ps at FF on every macro input, since the view asks 50 ps (the design review, R12).
The macro clock pins are therefore taken from the tree about 30 ps early, which the read and write paths can afford:
each memory's clock buffer is fed two, three or four levels up its branch, whichever brings it closest to 30 ps ahead
of the registers that feed it at FF on global-route parasitics. In the routed block of release 1.0 the memory clocks
lead their feeders by 8.4 to 43.2 ps at FF (mean 29.7) and 22.6 to 80.2 ps at SS, 107 hold buffers remain on macro
inputs, within the planned 3,900, and 3,707 serve all paths together (983 of them shift paths).

The port budgets count from the mean clock arrival at the registers. The ingress data goes straight into a register
and s_axis_tready comes from one, within the 325 ps budget. m_axis_tready enables the egress output register and the
FIFO read through one mux level, which leaves about 425 ps of the period for that fan-out after the 365 ps budget.
The AHB address phase is decoded into the hreadyout register within the 1.25 ns budget. rst_n has an input budget of
180 ps, which leaves room for the AND on the two stream handshakes.

Release 1.1
===========

Release 1.1 adds the read-only register PREDICTIONS at 0x020, which counts the predictions whose last beat was
handed over (the interface, Registers). The change is made as an ECO on the routed database of release 1.0, so that
the block keeps its outline, pins, placement and clock tree and chip integration sees one new register. The frozen
RTL, constraints and flow stay as they are and still rebuild the release database. The RTL, model, testbench and
interface changes are one patch in eco/, which make applies to a copy of the tree.

The counter sits in the egress. The handover of a last beat is registered first, and the count follows one cycle
later, so m_axis_tready meets one gate and a register, as it does elsewhere in the egress. The status word gains the
count as its top 16 bits, so the release's status bits keep their numbers and the word crosses to hclk through the
same handshake and bounds. The eight-word decode stays, because widening it would change the write strobes and the
read multiplexer of every register. One hclk select register is set by a read of exactly 0x020, and the count is ORed
into hrdata[15:0] ahead of the release's hrdata registers. The patch adds 50 registers: 16 for the count, one for
the registered handover, 16 each for the clk and hclk copies of the status word, and the select.

The ECO stage copies the new registers' fan-in cones from the synthesis of the patched copy, down to registers and
ports, and adds the OR terms. Each new cell starts beside its drivers and loads and is legalized into free sites
with every release cell locked, and a check fails the stage if any release cell moved. A new register takes the
clock leaf of the nearest register of the same function, never a clock-gate output (a gated engine clock stops
while a last beat waits) or a memory clock (which runs ahead of the registers and would break the counter's port
skew). The counter and its handover take the leaves of the egress output registers, and the status copies and the
select those of the status word and of the register port's status copy. A leaf takes four new sinks at most, since
all 17 counter registers on the valid register's leaf raised its slew to 99 ps at TT. Each new register is a scan
flop, stitched into the chain of its clock source right ahead of it, so the chain lengths change and the scan ports
do not. Hold and slew are repaired on the new nets alone, and only the new and changed nets are routed again, in a
second pass on extracted wires after the repair.

Release 1.1.1
=============

Release 1.1.1 is release 1.1 with its ECO stage redone, so that the change stays where the new logic is. The
function, the patch, the frozen RTL and flow, and release 1.0's routed database are those of release 1.1. In release
1.1 each new register stood where its fan-in gates pulled it, up to 118 um from its clock leaf and its scan
neighbours: the leaves and the release nets that fed the new cells carried the long wires, a release output lost
160 ps of its budget, and the port groups and the clock slew moved.

The stage now works from the clock tree outwards:

- Each new register goes into the free site nearest a release register of the leaf that it joins. The leaf clocks
  registers of the same function and lies nearest the release registers that the new one joins: the egress output
  registers for the counter and the handover, the control unit's clk registers near the release status word for its
  clk copy, and the control unit's hclk registers for the hclk copy and the select. Each hclk status bit stands
  beside its clk copy, so the crossing between them is as short as the release bits'. A leaf takes two new sinks at
  most, and only while its estimated gain (0.48 fF a clock pin, about 0.1 fF a um) stays under 1.6 fF.
- Each new register enters a chain of its clock between the two registers nearest to it. Where the register before
  it is a release register, a buffer beside that register drives the new scan input, so that the release net gains
  one short branch and the new net behind the buffer can take hold repair.
- A release net that feeds new cells does so through one buffer beside its pin nearest those cells. The OR ahead of
  each hrdata register stands beside the release gate that drove the register, so the release net gets shorter and
  the wire to the register is new. The other new gates settle between what they meet.
- After a first routing pass, the paths through new cells are repaired on extracted wires to an aim: a tenth of the
  period, and for a new bit of a release bus no less slack than the release bits of that bus. Cells on a short path
  take a faster Vt, and gates with an output slew over 60 ps grow a size first. Release cells and nets are held;
  a release cell that the repair shifts to seat a buffer goes back.

The stage then reports every release net that gained a pin, with its capacitance and slew at SS before and after on
extracted wires, and fails where one gained more than 2 fF. The sign-off of the ECO holds cells_added and
cells_moved as before, and also each mode and corner's worst slack within 2 ps of release 1.0, the clock slew within
5 ps, and the clock and port skew within 2 ps (goals typed from release 1.0's run of the same build and held to it by
make). The project's own reports add what the sign-off does not give: every path through new cells keeps a tenth of
the period at func SS, the new status bits' crossing is no tighter than the release bits', m_axis_tdata[22] is within
5 ps, and every port group of the timing models within 2 ps of release 1.0 except the groups whose paths now pass
new logic.

Release 1.2
===========

Release 1.2 is a new implementation of release 1.1.1's function: the frozen RTL with the patch in eco/, synthesized
as for release 1.1.1. The outline, ports, pins and their order, the memories' places and orientations, the bump feed
points and the power grid are release 1.0's, because the chip's floorplan and the neighbours' abutment hold them.
Placement, clock tree, scan chains, local straps and routing are new. The frozen flow and the ECO stage stay as they
are, so both earlier releases still rebuild byte for byte. Release 1.2 runs the floorplan, grid, scan insertion,
placement and strap stages of release 1.0 unchanged in its own build folder (build/r12) and has its own tree, routing,
threshold and hold stages (flow/r12), with the settings that differ in flow/r12/settings.tcl.

The aim is power. At the virus load release 1.1.1 draws 163.5 mW, of which the sign-off charges the memories
100.3 mW at their specified power, so 63.2 mW is logic. By the sign-off's per-instance figures the registers draw
26.6 mW, the clock buffers 10.8 mW, the other logic 25.5 mW and the 3,710 hold buffers 0.3 mW. Of the clock
buffers' share, 7.7 mW is the 458 BUFx12f leaves, 2.9 mW of it inside the cells. The register clock pins
(0.48 fF each, about 7.2 pF in all) draw about 4.3 mW wherever the leaves stand, so the leaf buffers themselves and
the wire above them are what the implementation controls.

Clock tree
----------

The tree builder clusters the registers into leaves of at most 30 sinks within 50 um, each driven by a BUFx8. A
BUFx8 takes about 1.8 fJ a cycle inside the cell against 2.7 fJ for a BUFx12f, and 0.85 fF at its input against
2.34 fF, so the level above sees a third of the load. A leaf of 30 registers and its wire (about 20 fF) gives a
register clock slew of about 30 ps at TT, near the 35 ps the leaves are held to, and well under the 60 ps limit. The
memory clocks keep release 1.0's lead over their feeding registers (30 ps at FF), and the port budgets count from
the registers' mean arrival as before.

Clock buffers stand apart by their estimated power at the virus load. Release 1.0's spacing of 5.4 um in x (one M5
strap pitch) and four rows in y was set for leaves that drew 16.9 uW each. A buffer's spacing in x is 5.4 um times
its own estimated power over 16.9 uW, between 2.7 um and 10.8 um, and a pair keeps the larger of their two spacings.
The tree stage writes each buffer's figure and spacing to its build folder, and the floorplan check judges the pairs
by that table.

Release 1.0's ingress capture registers were clocked 63 ps before the mean and set the block's worst setup path.
The tree stage moves any ingress capture register that is clocked more than 20 ps before the mean at SS to a later
leaf within 25 um. On the new tree none was that early: the 151 ingress capture registers arrive from 2 ps before
to 16 ps after the mean at SS.

Scan chains
-----------

The chains are formed from the tree. The scan flops of each clock are listed depth first through the tree below its
port, nearest child first, so that neighbours share a leaf or meet low in the tree, and the flops behind a clock
gate follow one another. The clk list is cut into the 15 core chains at unit boundaries, each within 3% of an equal
share and where its two sides meet highest in the tree. The hclk flops make chain 15 in the same order. Each chain
keeps its ports and their buffers, and a synchronizer's stages stay together, first stage first. In release 1.1.1
793 of the 985 hold buffers on scan hops served hops across a clock gate.

Threshold and hold
------------------

Hold is repaired once, on the routed block, after the thresholds are set. Before it, a threshold stage on extracted
wires moves cells to a slower threshold (SLVT to LVT, LVT to RVT) in rounds that first take the cells with 60 ps
above a floor of 20 ps setup slack at SS, then 35, 20 and 10 ps. A cell goes back when any path through it then
falls under the floor. Cells whose outputs have less than 10 ps of hold slack at FF keep their threshold. A slower
threshold keeps a cell's footprint and pins, so no cell moves and no wire changes.

The hold repair then runs on extracted wires at both corners with the kit's delay cells (HB1xp67 to HB4xp67)
allowed to it alone, to 1 ps of hold slack, as release 1.0's last repair did. A delay cell holds back a short path
with one cell where a buffer chain took three or four. The setup repair behind it aims at 20 ps at SS, so that the
sign-off's reading keeps the block's floor of +15.0 ps at func SS.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - power at the virus run
     - at most 160.0 mW (a goal of chp-r12)
   * - logic power (power less the memories' charge)
     - at least 5% below release 1.1.1's 63.2 mW
   * - hold buffers
     - at most 2,400 in all and 400 on scan hops (``make check-routed-r12``)
   * - worst setup at func SS
     - at least +15.0 ps (a goal of chp-r12)
   * - setup and hold, both modes, SS, TT and FF
     - not negative
   * - static drop at 1.25 times the virus power
     - at most 3% a rail
   * - hot spots
     - no 5 um bin above release 1.1.1's thresholds (8.79 mV VDD, 8.91 mV VSS) where release 1.1.1 had none
   * - footprint
     - outline, ports, pins and their order as release 1.1.1 (the frozen table of chp-r12), memories in release
       1.1.1's places (``make r12-footprint``)

The power figures rest on the memories' specified power and typical-only views, so they are estimates.

Release 1.2.1
=============

Release 1.2.1 replaces release 1.2. The function (the frozen RTL with the patch in eco/), the outline, ports, pins,
memories, bumps and power grid stay as in release 1.2, and so do the configuration chp-r12 and the build folder
build/r12. The synthesis is a variant of its own (tools/synth_r12.tcl) with register clock gating, and the layout adds
spare cells, straps placed from measured power and a mended threshold stage. Releases 1.0 and 1.1.1 keep their
synthesis and stages, so both still rebuild byte for byte.

Register clock gating
---------------------

Inside an open engine every register takes a clock edge in every cycle, and a register that holds its value pays
for the edge through its clock pin and internal energy (about 1.66 fJ a cycle with its share of the leaf, by
release 1.2's per-instance power at TT). Synthesis turns the register enables of four or more bits into ICGx1
gates of up to 32 bits each, behind the engine gate whose phase their registers belong to. A gate costs about
1.4 fJ a cycle on its parent clock (2.19 fF of clock pin and 0.34 fJ inside while closed), so a gate of 32 bits
pays once its registers hold in more than about 3% of the cycles, and one of four bits above about 21%. The solver's registers are left out: its engine gate is shut
for the whole virus window, and their enables sit beside the divider loop. ICGx1 RVT is the only gate that the flow
and the bench's cell models take. The gain was estimated per enable group from the bench's gate activity before the
netlist changed (runs/release_1_2_1.rst).

An ICGx1 reaches 54 ps of slew at SS at about 3.4 fF, which is five register clock pins and their wire. So a gate
drives at most five registers on its own net, and the tree stage puts a BUFx4 behind a gate with more. The tree
stage first moves each gate of synthesis to the middle of its registers, so that its branch stays short. An enable
now ends at the gate's ENA, whose clock runs ahead of the registers by the gate's delay and the leaf behind it
(about 80 ps at SS), and synthesis takes that as a clock-gating setup of 80 ps. The clock-gating checks count in
the setup goal of +15.0 ps at func SS.

The scan stage connects the test enable of every clock gate to scan_en, because synthesis ties the test enable of
its gates low and a gate shut in shift would stop every flop behind it. The floorplan check fails on a gate whose
test enable is on another net. Equivalence takes the gates as the enables they stand for.

Spare cells
-----------

Spare groups serve the metal-only ECO that follows this release. A group holds INVx1, INVx2, two BUFx2, NAND2x1,
NAND2x2, NOR2x1, NOR2x2, AOI21x1, OAI21x1, XOR2x1 and AO22x1 (the kit has no MUX2), two scan flops and an ICGx1,
with inputs on tie cells at their least-leakage level and outputs open. The groups stand on a 32 um lattice over
the standard-cell area, with groups added where the lattice leaves a cell more than 30 um from a group, which gives
about 1% of the cells. The spare flops take their clock through the group's gate, whose test enable is scan_en and
whose enable is the core reset, so they shift with their chain, load their tied-low data while the core reset is
held and take no edge in operation. A gate with its enable tied low would leave the scan input after each spare flop
untimed in the functional mode, where the gate's clock is constant. The spare gates are kept
out of the tree while it is built and hang on the nearest free leaf after, since a tree built to them gave them
branches of their own. The hand-off lists every spare cell with its place.

Straps from measured power
--------------------------

Release 1.0's strap rule takes each 5.4 um tile's power from an estimate at 0.1 toggles a cycle, and release 1.2's
worst bins were not among its tiles. Release 1.2.1 takes the tile power from the sign-off's per-instance power on
the same netlist and placement without local straps (``make r12-bare-drop``), mapped by instance name onto the
placement of the tree stage. A cell that run lacks is charged at its kind's mean. The table is committed with its
generator (scripts/strap_tiles.py, ``make r12-strap-tiles``), and the strap stage refuses it unless its digest
matches the placement it is applied to. Tiles above three times the mean density take local straps, as in
release 1.0.

Margins
-------

The worst register clock slew at SS, behind gates included, is held to 54 ps, 10% under the 60 ps limit, so that an
ECO's added sinks keep within it. The threshold stage's check guards every threshold move, so the cause of its
missed downsizing loss is found and mended before the stage runs again.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - power at the virus run
     - at most 160.0 mW (a goal of chp-r12)
   * - logic power (power less the memories' charge)
     - at most 60.04 mW (5% below release 1.1.1's 63.21 mW), with clock gates and spare cells as classes of their own
   * - worst setup at func SS, clock-gating checks counted
     - at least +15.0 ps (a goal of chp-r12)
   * - setup and hold, both modes, SS, TT and FF
     - not negative
   * - worst register clock slew at SS, gated nets included
     - at most 54 ps (``make clock-report-r12``)
   * - hold buffers
     - at most 2,400 in all and 400 on scan hops
   * - hot spots
     - no 5 um bin above release 1.1.1's thresholds where release 1.1.1 had none (``make r12-hotspots``)
   * - static drop at 1.25 times the virus power
     - at most 3% a rail
   * - spare cells
     - about 1% of the cells on a grid, inputs tied, outputs open (``make check-spares-r12``), listed in the hand-off
   * - footprint
     - as release 1.1.1 (the frozen table of chp-r12, ``make r12-footprint``)

The power figures rest on the memories' specified power and typical-only views, so they are estimates.
