=================
chp interface
=================

This is what is seen at the ports and registers of ``chp``. The formats and the phase rules that it refers to are
in the plan (sections Snapshot order, Configuration, History and the head, and Number formats).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 813.8 ps
   * - rst_n
     - in
     - 1
     - clk
     - core reset, active low, synchronous
   * - hclk
     - in
     - 1
     -
     - AHB fabric clock, 2.5 ns, asynchronous to clk
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous
   * - s_axis_tdata
     - in
     - 128
     - clk
     - ingress beat, four coefficients
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - ingress beat valid
   * - s_axis_tlast
     - in
     - 1
     - clk
     - last beat of a snapshot
   * - s_axis_tready
     - out
     - 1
     - clk
     - ingress ready
   * - m_axis_tdata
     - out
     - 128
     - clk
     - predicted beat, four coefficients
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - egress beat valid
   * - m_axis_tlast
     - out
     - 1
     - clk
     - last beat of a prediction
   * - m_axis_tready
     - in
     - 1
     - clk
     - egress ready
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - scan_en
     - in
     - 1
     - clk, hclk
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 16
     - clk, hclk
     - chain inputs; chains 0 to 14 on clk, chain 15 on hclk
   * - scan_out
     - out
     - 16
     - clk, hclk
     - chain outputs

Ingress stream
==============

A beat is taken in a cycle when s_axis_tvalid and s_axis_tready are both 1 at the rising edge of clk. The beats of
a snapshot follow the plan's snapshot order. s_axis_tready is a register ANDed with rst_n. It is 0 in every cycle
in which rst_n is 0, and 0 while the core holds no configuration (after a core reset, until the register port has
sent it).

Between snapshots, s_axis_tready is 1 only when a new snapshot may start (the plan's start rule for INGEST) and the
block is enabled. Within a snapshot it stays 1, since the history store takes a beat in every cycle. The first beat
accepted while no snapshot is open opens one and latches the configuration. The snapshot closes on the first beat
with s_axis_tlast = 1.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tlast on beat 64 U - 1
     - the snapshot is kept; SNAPSHOTS rises; the head moves
   * - tlast before beat 64 U - 1
     - the beats up to tlast are taken and dropped; DROPPED rises; the next kept snapshot is fresh
   * - no tlast on beat 64 U - 1
     - beats are taken and dropped up to and including the next beat with tlast; DROPPED rises once
   * - core reset during a snapshot
     - the snapshot is discarded without a count; the next snapshot after the reset is fresh
   * - ENABLE written 0 during a snapshot
     - the snapshot goes on to its end; no new snapshot opens while ENABLE is 0
   * - RESTART or USERS written during a snapshot
     - takes effect from the next snapshot opened after the core holds the written value, which it does before
       CFG_PENDING falls (Configuration lag)

Egress stream
=============

The prediction of snapshot n+1 is 64 U beats in the plan's order, with m_axis_tlast on the last. m_axis_tvalid is
a register ANDed with rst_n. A beat is handed over in a cycle when m_axis_tvalid and m_axis_tready are both 1. While
m_axis_tvalid is 1 and m_axis_tready is 0, m_axis_tdata and m_axis_tlast hold. The prediction that follows a fresh
snapshot is zero in every coefficient, since its lags 1 to 8 are zero. The block accepts any pattern of
m_axis_tready. Under backpressure PREDICT slows down, and with it the start of the next SOLVE and INGEST, but no
beat is lost or repeated. A core reset during a prediction ends it without tlast. The beats already handed over
stand, and the next prediction starts with its own first beat.

AHB-Lite register port
======================

The port is an AHB-Lite subordinate on hclk. A transfer is taken when hsel, htrans[1] and hready are 1 at a rising
edge of hclk with hresetn high. Every transfer is a 32-bit access to the word at haddr[11:2]; hsize and haddr[1:0]
are ignored, and hwdata is taken whole. A write ignores the bits outside the register's fields, and a clamp acts on
the field's own bits, so 0x10000 written to FORGET is stored as 0xC000. hresp is always 0 (OKAY).

- IDLE and BUSY transfers, and transfers with hsel low, take no wait state and have no effect.
- A write takes no wait state. The register is written at the end of the data phase.
- A read takes one wait state. hreadyout is 0 in the first data-phase cycle and 1 in the second, with hrdata valid.
  hrdata is 0 outside a read's last data-phase cycle.
- A read that follows a write to the same register returns the written value (after the write rules below).
- hreadyout is 1 from the first rising edge of hclk with hresetn low, and no transfer is taken while hresetn is 0.
  A transfer in its data phase when hresetn falls is abandoned. A write there does not happen.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE, [1] RESTART
     - 0x1
     - ENABLE lets new snapshots open. Writing 1 to RESTART requests a new history. RESTART reads 1 until the
       request has reached the core. Writing 0 to RESTART has no effect: a pending request cannot be withdrawn.
   * - 0x004
     - USERS
     - RW
     - [3:0]
     - 8
     - active users; a write of 0 is stored as 1, and of 9 to 15 as 8
   * - 0x008
     - FORGET
     - RW
     - [15:0]
     - 0xF2DD
     - mu, the square root of the forgetting factor, Q0.16; a write below 0xC000 is stored as 0xC000, and above
       0xFF00 as 0xFF00
   * - 0x00C
     - REGULARIZE
     - RW
     - [23:0]
     - 0x000100
     - delta, added to r_0 on the diagonal, in the correlation unit (2^-13)
   * - 0x010
     - STATUS
     - RO
     - [0] CORE_RESET, [1] CFG_PENDING, [5:2] BUSY (INGEST, ABSORB, SOLVE, PREDICT), [31:16] SNAPSHOTS
     - 0x2, or 0x3 while the core is in reset
     - CORE_RESET is 1 while the core is in reset as seen on hclk. CFG_PENDING is 1 from a write to CTRL, USERS,
       FORGET or REGULARIZE, or from either reset, until the register port has the core's acknowledge of a word
       that holds the register values, within the bounds under Configuration lag. BUSY bit 2 is 1 while a
       snapshot is open, and bits 3 to 5 from a phase's start to its end; a phase that waits counts as idle.
       SNAPSHOTS counts kept snapshots.
   * - 0x014
     - ERRORS
     - RO
     - [15:0] DROPPED
     - 0
     - dropped snapshots
   * - 0x018
     - SATURATION
     - RO
     - [15:0] CORR, [31:16] SOLVER
     - 0
     - CORR counts saturated correlation entries; SOLVER counts solves whose recursion stopped, at any order, or
       that were degenerate
   * - 0x01C
     - SOLVE_CYCLES
     - RO
     - [15:0]
     - 0
     - the longest solve since the core reset, in clk cycles from the correlation read to the last tap write

Unlisted addresses read 0 and ignore writes. Unlisted bits read 0. The counters wrap at 16 bits and clear on a core
reset. The read-only registers are copies that the core refreshes through the status handshake, so they lag the
core as given under Status lag. STATUS.CORE_RESET, STATUS.CFG_PENDING and CTRL.RESTART come from the hclk side
itself.

Latencies
=========

Phases
------

Latencies are counted in clk cycles. A phase is busy from its first to its last busy cycle, and its bit of
STATUS.BUSY is 1 in the core over that span. The four-cycle history frame counts from the end of a core reset: the
cycle after the first clk edge that samples rst_n high is frame cycle 0. In the tables f is the frame cycle of a
phase's first busy cycle and U the snapshot's user count. L is the lane count, 5 in this design, which the plan
accepts from 2 to 5. The correlation engine takes an entry in G_A = ceil(9/L) groups, the last of which holds
R = 9 - (G_A - 1) L lags, and the predictor takes a word in G_P = ceil(8/L) groups. (G_A, R, G_P) is (5, 1, 4)
at L = 2, (3, 3, 3) at L = 3, (3, 1, 2) at L = 4 and (2, 4, 2) at L = 5.

A phase starts in the second cycle after the last busy cycle of what it waits for, so one idle cycle lies between
them.

.. list-table::
   :header-rows: 1

   * - phase
     - first busy cycle
     - last busy cycle
   * - INGEST n
     - 2 cycles after its first beat is taken
     - the cycle after its tlast beat is taken
   * - ABSORB n
     - 2 cycles after the later of the last busy cycles of INGEST n and SOLVE n-1
     - its last correlation write
   * - SOLVE n
     - 2 cycles after the later of the last busy cycles of ABSORB n and PREDICT n-1
     - 1 cycle after its last tap write request
   * - PREDICT n
     - 2 cycles after the last busy cycle of SOLVE n
     - 2 cycles after its last beat is first offered on m_axis

A kept snapshot whose tlast beat is taken in cycle K therefore starts ABSORB in cycle K + 3 when SOLVE n-1 has
ended. Between snapshots, s_axis_tready is 1 from 2 cycles after the latest of the last busy cycles of INGEST, of
ABSORB of the newest kept snapshot, and of PREDICT of the kept snapshot before it. This holds while the core holds
a configuration with ENABLE set and no configuration word waits in the core, which delays the ready by the
configuration handshake. After a dropped snapshot with tlast in cycle K, s_axis_tready is 1 again from K + 3 when
nothing else holds it.

.. list-table::
   :header-rows: 1

   * - phase
     - busy cycles
     - schedule inside the phase (cycle j is j cycles after the first busy cycle)
   * - ABSORB
     - 256 G_A U + 43 + 2 R + ((1 - f) mod 4), so it ends in frame cycle (3 + 2 R) mod 4
     - The stored correlations of entry 0 are read in cycle 1 (none for a fresh snapshot). The lag weights take
       the first 32 cycles, and the history reads follow in frame cycle 0. The correlation update writes entry e
       back in cycle 16 G_A (e + 1) + 2 R + 42 + ((1 - f) mod 4), together with the read of entry e + 1.
   * - SOLVE
     - 41 plus the solve cycles of its 16 U entries, so 41 + 3,040 U when every recursion reaches order 8
     - Entry 0 is read in cycle 40. An entry takes 190 cycles from its correlation read to the next entry's read
       when its recursion reaches order 8, 6 when it is degenerate, and between the two when it stops.
   * - PREDICT
     - 256 G_P U + 16 + ((2 - f) mod 4) with m_axis_tready held at 1
     - The first word is committed in cycle ((2 - f) mod 4) + 1, the first frame cycle 3 of the phase, and its
       taps are read in the cycle after. A word's beat is offered 4 G_P + 12 cycles after its commit, and the
       beats follow every 4 G_P cycles while the egress takes them. A word is committed in a frame cycle 3 in which
       fewer than three beats are on their way to the three-beat FIFO, in it, or first offered in that cycle. After
       m_axis_tready has been low, the beats waiting in the FIFO are offered in the cycles after the handover that
       frees the output register, one a cycle while m_axis_tready stays 1, and the words after them keep the
       schedule above.

The first beat of a snapshot's prediction, with no earlier phase running and the output register free, is
offered 18 + 4 G_P + T_A + T_S + ((2 - f_P) mod 4) cycles after its tlast beat is taken, with T_A and T_S the busy
cycles of its ABSORB and SOLVE and f_P the frame cycle of its PREDICT's first cycle.

Configuration lag
-----------------

The configuration word crosses from hclk to clk through a four-phase handshake. The register port loads the word
and raises its request when a change waits and the request and the synchronized acknowledge are both low. The core
loads the word at the first clk edge after it sees the request, or at the second when a first beat may be taken in
the cycle between, and returns the acknowledge. CFG_PENDING falls when the register port sees the acknowledge, and
a pending RESTART one hclk period later. Each leg crosses the wire and logic between the domains, at most
D = 813.8 ps (the constraints' bound on every path between clk and hclk), and then passes a two-stage
synchronizer, which takes more than 1 and at most 3 periods of the receiving clock. With Tc the clk and Th the
hclk period, the core holds the values and the two bits read 0 from an edge within these bounds:

.. list-table::
   :header-rows: 1

   * - from
     - core holds the values
     - CFG_PENDING reads 0
     - CTRL.RESTART reads 0
   * - the end of a write's data phase, no word in flight
     - Th + 5 Tc + D, 7.4 ns
     - 5 Tc + 4 Th + 2 D, 15.7 ns
     - 5 Tc + 5 Th + 2 D, 18.2 ns
   * - the end of a write's data phase that meets a word in flight
     - 14 Tc + 8 Th + 5 D, 35.5 ns
     - 14 Tc + 11 Th + 6 D, 43.8 ns
     - 14 Tc + 12 Th + 6 D, 46.3 ns
   * - the first hclk edge with hresetn high
     - 5 Tc + D, 4.9 ns
     - 5 Tc + 3 Th + 2 D, 13.2 ns
     - 0 from the reset on
   * - the first clk edge that samples rst_n high
     - 5 Tc + 4 Th + 2 D, 15.7 ns
     - 5 Tc + 7 Th + 3 D, 24.0 ns
     - 5 Tc + 8 Th + 3 D, 26.5 ns

The times are at Tc = 813.8 ps and Th = 2.5 ns. A write meets a word in flight when the register port sent the
word before it, at the latest at the edge that ends the write's data phase; the port then sends the written values
once that handshake has ended. After both resets, or after a write during a core reset, the later of the two rows
holds.

Status lag
----------

The status word (STATUS.BUSY and SNAPSHOTS, ERRORS, SATURATION and SOLVE_CYCLES) crosses from clk to hclk through
a four-phase handshake. The core loads the word and raises its request when the request and the synchronized
acknowledge are both low. The register port copies the word at every hclk edge at which it sees the request, and
returns it as the acknowledge. Each of the four legs passes a two-stage synchronizer and one register, which takes
more than 2 and at most 4 periods of the receiving clock after the crossing D (Configuration lag), or at most 3
when the first stage settles at its first edge. A handshake therefore takes between 4 Tc + 4 Th and
8 Tc + 8 Th + 4 D.

A change of the status in the core at a clk edge E is held by the register port from an hclk edge within the
bounds below, and a read returns the copy as it stands after the read's address-phase edge. The bounds hold for
any ratio of the clocks. The table also gives them for hclk periods from 3 to 4 clk periods at D = Tc = 813.8 ps,
whose lower end the plan's reset timing requires. In zero-delay simulation, where D is 0 and the first stages
settle at their first edge, the most is 6 Tc + 9 Th, 27.4 ns.

.. list-table::
   :header-rows: 1

   * - bound
     - time after E
     - at Tc = 813.8 ps, Th = 2.5 ns
     - for Th from 3 Tc to 4 Tc
   * - least
     - more than Tc + 2 Th
     - 5.8 ns, 2.3 hclk or 7.1 clk cycles
     - 2.25 to 2.33 hclk cycles, 7 to 9 clk cycles
   * - most, first stages settled
     - 6 Tc + 9 Th + 5 D
     - 31.5 ns, 12.6 hclk or 38.6 clk cycles
     - 11.75 to 12.7 hclk cycles, 38 to 47 clk cycles
   * - most
     - 8 Tc + 12 Th + 5 D
     - 40.6 ns, 16.2 hclk or 49.9 clk cycles
     - 15.25 to 16.3 hclk cycles, 49 to 61 clk cycles

The status changes in the core at these clk edges after the port event that causes it.

.. list-table::
   :header-rows: 1

   * - status
     - changes at
   * - BUSY.INGEST
     - the first edge after the edge that takes the first beat, or the tlast beat
   * - BUSY.ABSORB, BUSY.SOLVE, BUSY.PREDICT
     - the edge that begins the phase's first busy cycle, and the edge after its last
   * - SNAPSHOTS, ERRORS.DROPPED
     - the second edge after the edge that takes the tlast beat

Resets
======

Each reset alone, and both together, have the outcomes below. The minimum lengths are given in the plan.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - rst_n low alone
     - s_axis_tready and m_axis_tvalid are 0 from the first cycle; the core clears; the registers keep their
       values; STATUS.CORE_RESET and CFG_PENDING rise; after the reset the configuration is sent again, and
       s_axis_tready rises once the core holds it
   * - hresetn low alone
     - hreadyout is 1 from the first edge; the registers return to their reset values, RESTART included, and
       CFG_PENDING rises; the core goes on with the configuration it holds until the defaults arrive
   * - both together
     - as both of the above; the first snapshot after the resets is fresh and uses the register defaults
   * - an access in the first cycle after a reset
     - is served normally: a beat with s_axis_tready 1, or an AHB transfer once hresetn is high
