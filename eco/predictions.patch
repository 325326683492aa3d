diff --git a/design.json b/design.json
index 058aa73..e6a64d0 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_sweep +seed=7",
       "+test=degenerate +seed=8",
       "+test=virus +seed=9",
-      "+test=vectors +seed=10"
+      "+test=vectors +seed=10",
+      "+test=predictions +seed=11"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/doc/interface.rst b/doc/interface.rst
index 72da7f3..daff6df 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -144,6 +144,10 @@ m_axis_tready. Under backpressure PREDICT slows down, and with it the start of t
 beat is lost or repeated. A core reset during a prediction ends it without tlast. The beats already handed over
 stand, and the next prediction starts with its own first beat.
 
+A prediction is counted in PREDICTIONS at the clk edge after the one that hands over its last beat, which is the
+edge at which m_axis_tvalid, m_axis_tready and m_axis_tlast are all 1. A prediction that a core reset ends is not counted, and
+neither is a last beat that is offered but not yet taken when rst_n falls, since m_axis_tvalid is then 0.
+
 AHB-Lite register port
 ======================
 
@@ -225,9 +229,15 @@ Registers
      - [15:0]
      - 0
      - the longest solve since the core reset, in clk cycles from the correlation read to the last tap write
+   * - 0x020
+     - PREDICTIONS
+     - RO
+     - [15:0]
+     - 0
+     - predictions whose last beat was handed over
 
-Unlisted addresses read 0 and ignore writes. Unlisted bits read 0. The counters wrap at 16 bits and clear on a core
-reset. The read-only registers are copies that the core refreshes through the status handshake, so they lag the
+Unlisted addresses read 0 and ignore writes. Unlisted bits read 0, and writes to a read-only register are ignored.
+The counters wrap at 16 bits and clear on a core reset. The read-only registers are copies that the core refreshes through the status handshake, so they lag the
 core as given under Status lag. STATUS.CORE_RESET, STATUS.CFG_PENDING and CTRL.RESTART come from the hclk side
 itself.
 
@@ -299,7 +309,7 @@ of its ABSORB and SOLVE and f_P the frame cycle of its PREDICT's first cycle.
 Status lag
 ----------
 
-The status word (STATUS.BUSY and SNAPSHOTS, ERRORS, SATURATION and SOLVE_CYCLES) crosses from clk to hclk through
+The status word (STATUS.BUSY and SNAPSHOTS, ERRORS, SATURATION, SOLVE_CYCLES and PREDICTIONS) crosses from clk to hclk through
 a four-phase handshake. The core loads the word and raises its request when the request and the synchronized
 acknowledge are both low. The register port copies the word at every hclk edge at which it sees the request, and
 returns it as the acknowledge. Each of the four legs passes a two-stage synchronizer and one register, which takes
@@ -345,6 +355,8 @@ The status changes in the core at these clk edges after the port event that caus
      - the edge that begins the phase's first busy cycle, and the edge after its last
    * - SNAPSHOTS, ERRORS.DROPPED
      - the second edge after the edge that takes the tlast beat
+   * - PREDICTIONS
+     - the first edge after the edge that hands over the last beat of a prediction
 
 Resets
 ======
@@ -358,8 +370,9 @@ Each reset alone, and both together, have the outcomes below. The minimum length
      - outcome
    * - rst_n low alone
      - s_axis_tready and m_axis_tvalid are 0 from the first cycle; the core clears; the registers keep their
-       values; STATUS.CORE_RESET and CFG_PENDING rise; after the reset the configuration is sent again, and
-       s_axis_tready rises once the core holds it
+       values; STATUS.CORE_RESET and CFG_PENDING rise, and the read-only counters, PREDICTIONS included, read 0
+       while STATUS.CORE_RESET is 1; after the reset the configuration is sent again, and s_axis_tready rises once
+       the core holds it
    * - hresetn low alone
      - hreadyout is 1 from the first edge; the registers return to their reset values, RESTART included, and
        CFG_PENDING rises; the core goes on with the configuration it holds until the defaults arrive
diff --git a/model/chp_model.py b/model/chp_model.py
index a076396..437211d 100644
--- a/model/chp_model.py
+++ b/model/chp_model.py
@@ -265,7 +265,7 @@ class Snapshot:
 
 
 class ChpModel:
-    """The core's state between snapshots: history, head, stores, counters and the pending restart."""
+    """The core's state between snapshots: history, head, stores, counters, the pending restart and the egress."""
 
     def __init__(self):
         # words never written read as None, so a read of power-up contents fails loudly
@@ -285,6 +285,8 @@ class ChpModel:
         self.dropped = 0
         self.corr_saturations = 0
         self.solver_stops = 0
+        self.predictions = 0
+        self.egress = []
 
     # register views
 
@@ -297,6 +299,9 @@ class ChpModel:
     def saturation_register(self):
         return (self.corr_saturations & COUNTER_MASK) | ((self.solver_stops & COUNTER_MASK) << 16)
 
+    def predictions_register(self):
+        return self.predictions & COUNTER_MASK
+
     # history access
 
     def word_samples(self, snapshot, slot, word):
@@ -392,8 +397,27 @@ class ChpModel:
                            for k in range(1, TAPS + 1)]
                 predicted = [predict_sample(weights, [samples[c] for samples in history]) for c in range(4)]
                 beats.append(pack_beat(predicted))
+        self.offer(beats)
         return beats
 
+    # egress
+
+    def offer(self, beats):
+        """Queues the beats of one prediction behind those still waiting, with tlast on the last."""
+        self.egress += [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]
+
+    def hand_over(self, count=1):
+        """Hands over the next count beats and returns them. PREDICTIONS counts each last beat handed over.
+
+        A core reset empties the queue, so a prediction that it cuts is never counted.
+        """
+        if count > len(self.egress):
+            raise ValueError(f"{count} beats handed over, {len(self.egress)} waiting")
+        taken = self.egress[:count]
+        del self.egress[:count]
+        self.predictions += sum(last for _, last in taken)
+        return [beat for beat, _ in taken]
+
     def process(self, config, beats, tlast=None):
         """Runs every phase of one snapshot, and returns its prediction, or None when it is dropped."""
         snapshot = self.ingest(config, beats, tlast)
diff --git a/model/test_chp_model.py b/model/test_chp_model.py
index 77f529f..0ac4c10 100644
--- a/model/test_chp_model.py
+++ b/model/test_chp_model.py
@@ -496,6 +496,75 @@ def test_counters_wrap_at_16_bits():
     assert model.errors_register() == 0
 
 
+# predictions handed over
+
+def test_prediction_counts_at_its_last_beat():
+    model = ChpModel()
+    config = Config.written(users=1)
+    beats = constant_beats(21, 1, 3000)
+    predicted = model.process(config, beats)
+    assert model.hand_over(63) == predicted[:63]
+    assert model.predictions_register() == 0
+    assert model.hand_over() == predicted[63:]
+    assert model.predictions_register() == 1
+    with pytest.raises(ValueError):
+        model.hand_over()
+
+
+def test_predictions_queue_behind_the_waiting_last_beat():
+    model = ChpModel()
+    config = Config.written(users=1)
+    beats = constant_beats(22, 1, 3000)
+    first = model.process(config, beats)
+    model.hand_over(63)
+    second = model.process(config, beats)
+    assert model.predictions_register() == 0
+    assert model.hand_over(2) == [first[63], second[0]]
+    assert model.predictions_register() == 1
+    model.hand_over(63)
+    assert model.predictions_register() == 2
+
+
+def test_dropped_snapshot_offers_no_prediction():
+    model = ChpModel()
+    assert model.process(Config.written(users=1), [0] * 20) is None
+    assert model.egress == []
+    assert model.predictions_register() == 0
+
+
+def test_core_reset_clears_predictions_and_drops_a_cut_prediction():
+    model = ChpModel()
+    config = Config.written(users=2)
+    beats = constant_beats(23, 2, 3000)
+    model.process(config, beats)
+    model.hand_over(128)
+    model.process(config, beats)
+    model.hand_over(127)
+    assert model.predictions_register() == 1
+    model.core_reset()
+    assert model.predictions_register() == 0
+    assert model.egress == []
+    predicted = model.process(config, beats)
+    assert model.hand_over() == predicted[:1]
+    model.core_reset()
+    model.process(config, beats)
+    model.hand_over(128)
+    assert model.predictions_register() == 1
+
+
+def test_predictions_wrap_at_16_bits():
+    model = ChpModel()
+    beats = list(range(64))
+    for _ in range(0x10000):
+        model.offer(beats)
+        model.hand_over(64)
+    assert model.predictions == 0x10000
+    assert model.predictions_register() == 0
+    model.offer(beats)
+    model.hand_over(64)
+    assert model.predictions_register() == 1
+
+
 def test_no_result_reads_power_up_contents():
     generator = random.Random(12)
     model = ChpModel()
diff --git a/rtl/chp.sv b/rtl/chp.sv
index 90aecbd..4c4973a 100644
--- a/rtl/chp.sv
+++ b/rtl/chp.sv
@@ -64,6 +64,7 @@ module chp
   logic corr_saturated;
   logic solver_stopped;
   logic [15:0] solve_cycles;
+  logic [15:0] predictions;
 
   logic wr_valid;
   logic [3:0] wr_slot;
@@ -136,7 +137,8 @@ module chp
     .gate_predict   (gate_predict),
     .corr_saturated (corr_saturated),
     .solver_stopped (solver_stopped),
-    .solve_cycles   (solve_cycles)
+    .solve_cycles   (solve_cycles),
+    .predictions    (predictions)
   );
 
   // clock gates
@@ -300,7 +302,8 @@ module chp
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tlast  (m_axis_tlast),
-    .m_axis_tready (m_axis_tready)
+    .m_axis_tready (m_axis_tready),
+    .predictions   (predictions)
   );
 
   // scan chains are stitched in the layout
diff --git a/rtl/chp_ahb_regs.sv b/rtl/chp_ahb_regs.sv
index 9fb17f4..d3ce35b 100644
--- a/rtl/chp_ahb_regs.sv
+++ b/rtl/chp_ahb_regs.sv
@@ -36,6 +36,7 @@ module chp_ahb_regs
   logic data_write;
   logic data_mapped;
   logic [2:0] data_index;
+  logic data_predictions;
 
   logic enable;
   logic restart;
@@ -72,6 +73,15 @@ module chp_ahb_regs
     data_mapped <= (haddr[11:5] == '0);
   end
 
+  // PREDICTIONS lies outside the eight-word decode and has a select of its own
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      data_predictions <= 1'b0;
+    end else begin
+      data_predictions <= take & ~hwrite & (haddr[11:2] == 10'h008);
+    end
+  end
+
   assign hresp = 1'b0;
 
   // register writes at the end of the data phase
@@ -176,7 +186,7 @@ module chp_ahb_regs
     if (!hresetn) begin
       hrdata <= '0;
     end else if (!hreadyout) begin
-      hrdata <= read_value;
+      hrdata <= read_value | {16'd0, status.predictions & {16{data_predictions}}};
     end else begin
       hrdata <= '0;
     end
diff --git a/rtl/chp_control.sv b/rtl/chp_control.sv
index baae67f..d1fe9a8 100644
--- a/rtl/chp_control.sv
+++ b/rtl/chp_control.sv
@@ -44,7 +44,8 @@ module chp_control
 
   input  logic        corr_saturated,
   input  logic        solver_stopped,
-  input  logic [15:0] solve_cycles
+  input  logic [15:0] solve_cycles,
+  input  logic [15:0] predictions
 );
 
   logic core_reset_h;
@@ -170,6 +171,7 @@ module chp_control
     .corr_saturated (corr_saturated),
     .solver_stopped (solver_stopped),
     .solve_cycles   (solve_cycles),
+    .predictions    (predictions),
     .status         (status_core)
   );
 
diff --git a/rtl/chp_egress.sv b/rtl/chp_egress.sv
index e64bb13..739d84a 100644
--- a/rtl/chp_egress.sv
+++ b/rtl/chp_egress.sv
@@ -11,7 +11,8 @@ module chp_egress
   output logic [127:0] m_axis_tdata,
   output logic         m_axis_tvalid,
   output logic         m_axis_tlast,
-  input  logic         m_axis_tready
+  input  logic         m_axis_tready,
+  output logic [15:0]  predictions
 );
 
   logic [127:0] entry_data [EGRESS_DEPTH];
@@ -35,6 +36,8 @@ module chp_egress
   logic [EGRESS_DEPTH-1:0] read_stalled;
   logic [127:0] data_stalled;
   logic last_stalled;
+  logic last_offered;
+  logic last_taken;
 
   // fifo write
   always_ff @(posedge clk) begin
@@ -114,6 +117,22 @@ module chp_egress
   assign m_axis_tvalid = out_valid && rst_n;
   assign m_axis_tlast = out_last;
 
+  // predictions handed over
+  // the handover is registered ahead of the count, so m_axis_tready meets one gate and a register
+  assign last_offered = out_valid && out_last && rst_n;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_taken <= 1'b0;
+      predictions <= '0;
+    end else begin
+      last_taken <= m_axis_tready && last_offered;
+      if (last_taken) begin
+        predictions <= predictions + 16'd1;
+      end
+    end
+  end
+
   // the predictor pushes only with a credit in hand
   assert property (@(posedge clk) disable iff (rst) !(beat_valid && count == 2'(EGRESS_DEPTH)));
 
diff --git a/rtl/chp_pkg.sv b/rtl/chp_pkg.sv
index aa7f06f..aea0afc 100644
--- a/rtl/chp_pkg.sv
+++ b/rtl/chp_pkg.sv
@@ -53,6 +53,7 @@ package chp_pkg;
 
   // status word, core to register port
   typedef struct packed {
+    logic [15:0] predictions;
     logic [3:0] busy;
     logic [15:0] snapshots;
     logic [15:0] dropped;
diff --git a/rtl/chp_sequencer.sv b/rtl/chp_sequencer.sv
index 7e94998..3d21297 100644
--- a/rtl/chp_sequencer.sv
+++ b/rtl/chp_sequencer.sv
@@ -36,6 +36,7 @@ module chp_sequencer
   input  logic        corr_saturated,
   input  logic        solver_stopped,
   input  logic [15:0] solve_cycles,
+  input  logic [15:0] predictions,
   output status_t     status
 );
 
@@ -261,5 +262,6 @@ module chp_sequencer
   assign status.corr_saturations = corr_saturations;
   assign status.solver_stops = solver_stops;
   assign status.solve_cycles = solve_cycles;
+  assign status.predictions = predictions;
 
 endmodule
diff --git a/tb/chp_tb.sv b/tb/chp_tb.sv
index 6a43634..a7580b6 100644
--- a/tb/chp_tb.sv
+++ b/tb/chp_tb.sv
@@ -13,6 +13,7 @@ module chp_tb;
   localparam logic [11:0] ADDR_ERRORS = 12'h014;
   localparam logic [11:0] ADDR_SATURATION = 12'h018;
   localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h01C;
+  localparam logic [11:0] ADDR_PREDICTIONS = 12'h020;
 
   localparam int KIND_FADING = 0;
   localparam int KIND_RANDOM = 1;
@@ -23,6 +24,7 @@ module chp_tb;
   localparam int EGRESS_READY = 0;
   localparam int EGRESS_RANDOM = 1;
   localparam int EGRESS_BLOCKED = 2;
+  localparam int EGRESS_MANUAL = 3;
 
   // PREDICT ends when its last beat leaves the FIFO, so one beat may wait in the output register
   localparam int EGRESS_SLACK = 2;
@@ -295,6 +297,49 @@ module chp_tb;
     return 0;
   endfunction
 
+  // PREDICTIONS as the bench counts it since the core reset, with the clk edges that handed over the newest last
+  // beats. The count changes at the next edge, and the register port holds it from more than Tc + 2 Th to at most
+  // 6 Tc + 9 Th after that, so from more than 2 Tc + 2 Th to at most 7 Tc + 9 Th after the handover.
+  int predictions_counted;
+  int predictions_total;
+  real prediction_edge_ns[$];
+  real prediction_lag_min_ns;
+  real prediction_lag_max_ns;
+
+  // last beats taken well after PREDICT ended, which is 2 cycles after the beat was first offered
+  localparam int HELD_PAST_PREDICT = 16;
+  int held_last_beats;
+  longint longest_hold;
+
+  function automatic void count_prediction();
+    predictions_counted++;
+    predictions_total++;
+    prediction_edge_ns.push_back($realtime / 1ns);
+
+    // an edge that every later read counts is folded into the base
+    while (prediction_edge_ns.size() > 1 &&
+           prediction_edge_ns[1] + prediction_lag_max_ns + 4.0 * hclk_period_ns < $realtime / 1ns) begin
+      void'(prediction_edge_ns.pop_front());
+    end
+  endfunction
+
+  function automatic void predictions_reset();
+    predictions_counted = 0;
+    prediction_edge_ns.delete();
+  endfunction
+
+  // the count that a read whose address phase was at issued_ns includes when every edge lag_ns before it counts
+  function automatic int predictions_by(real issued_ns, real lag_ns, bit at_bound);
+    int count;
+    count = predictions_counted - prediction_edge_ns.size();
+    foreach (prediction_edge_ns[i]) begin
+      if (prediction_edge_ns[i] + lag_ns < issued_ns || (at_bound && prediction_edge_ns[i] + lag_ns == issued_ns)) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   // ingress monitor and the snapshot parser of the bench
   bit snapshot_open;
   snap_cfg_t open_cfg;
@@ -542,6 +587,7 @@ module chp_tb;
         expect_last.delete();
         expect_snapshot.delete();
         model.core_reset();
+        predictions_reset();
         core_takes_registers();
         core_unconfigured = 1'b1;
         cfg_quiet = 1'b0;
@@ -696,6 +742,13 @@ module chp_tb;
           if (expect_last[0]) begin
             prediction_last_time[expect_snapshot[0]] = $realtime / 1ns;
             tl_last_taken[expect_snapshot[0]] = cycle;
+            count_prediction();
+            if (cycle - tl_last_offer[snapshot] > 2 + HELD_PAST_PREDICT) begin
+              held_last_beats++;
+            end
+            if (cycle - tl_last_offer[snapshot] - 2 > longest_hold) begin
+              longest_hold = cycle - tl_last_offer[snapshot] - 2;
+            end
           end
           egress_taken++;
           void'(expect_data.pop_front());
@@ -717,10 +770,62 @@ module chp_tb;
     case (egress_mode)
       EGRESS_BLOCKED: m_axis_tready <= 1'b0;
       EGRESS_RANDOM: m_axis_tready <= traffic.below(100) < egress_ready_percent;
+      EGRESS_MANUAL: ;
       default: m_axis_tready <= 1'b1;
     endcase
   end
 
+  // core resets against the egress handshake, and AHB resets with or without a core reset
+  int resets_at_handover;
+  int resets_after_handover;
+  int resets_in_prediction;
+  int ahb_resets_alone;
+  int ahb_resets_with_core;
+  bit prediction_partial;
+  bit last_waiting;
+  bit last_just_taken;
+  logic rst_n_at_edge;
+  logic hresetn_at_edge;
+  bit ahb_reset_overlaps;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b0 && rst_n_at_edge === 1'b1) begin
+      if (last_waiting && m_axis_tready === 1'b1) begin
+        resets_at_handover++;
+      end else if (last_just_taken) begin
+        resets_after_handover++;
+      end else if (prediction_partial) begin
+        resets_in_prediction++;
+      end
+    end
+    last_just_taken = 1'b0;
+    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
+      prediction_partial = m_axis_tlast !== 1'b1;
+      last_just_taken = m_axis_tlast === 1'b1;
+    end
+    if (rst_n !== 1'b1) begin
+      prediction_partial = 1'b0;
+    end
+    last_waiting = rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tready !== 1'b1;
+    rst_n_at_edge = rst_n;
+  end
+
+  always @(posedge hclk) begin
+    if (hresetn === 1'b0) begin
+      if (rst_n !== 1'b1) begin
+        ahb_reset_overlaps = 1'b1;
+      end
+    end else if (hresetn_at_edge === 1'b0) begin
+      if (ahb_reset_overlaps) begin
+        ahb_resets_with_core++;
+      end else begin
+        ahb_resets_alone++;
+      end
+      ahb_reset_overlaps = 1'b0;
+    end
+    hresetn_at_edge = hresetn;
+  end
+
   // Macro enables and engine clocks, seen through the bench's macro and clock-gate models
   // (plan, sections Memories and Scan and clock gating)
   localparam int GATE_ABSORB = 0;
@@ -1271,6 +1376,12 @@ module chp_tb;
   int read_solve_cycles;
   int max_solve_cycles;
   int status_busy_seen[$];
+  int read_predictions;
+  int prediction_reads;
+  int prediction_reads_in_reset;
+  int prediction_reads_exact;
+  int prediction_reads_old;
+  int prediction_reads_new;
 
   function automatic void registers_reset();
     reg_enable = 1'b1;
@@ -1338,6 +1449,52 @@ module chp_tb;
     previous = value;
   endfunction
 
+  // PREDICTIONS between the count that every edge lag_max before the read gives and the count of the edges more
+  // than lag_min before it
+  function automatic void check_predictions(logic [31:0] data);
+    int value;
+    int least;
+    int most;
+    if ($isunknown(data) || data[31:16] !== '0) begin
+      fail($sformatf("PREDICTIONS reads %08h", data));
+      return;
+    end
+    value = int'(data[15:0]);
+    prediction_reads++;
+    if (status_in_reset) begin
+      prediction_reads_in_reset++;
+      if (value != 0) begin
+        fail($sformatf("PREDICTIONS reads %0d during a core reset", value));
+      end
+    end
+    if (!counts_known) begin
+      return;
+    end
+    least = predictions_by(mon_read_ns, prediction_lag_max_ns, 1'b1);
+    most = predictions_by(mon_read_ns, prediction_lag_min_ns, 1'b0);
+    if (value < read_predictions) begin
+      fail($sformatf("PREDICTIONS went down from %0d to %0d", read_predictions, value));
+    end
+    if (value > (most & 'hFFFF)) begin
+      fail($sformatf("PREDICTIONS reads %0d, more than the %0d last beats handed over more than %0.1f ns before the read",
+                     value, most, prediction_lag_min_ns));
+    end
+    if (floors_known) begin
+      if (value < (least & 'hFFFF)) begin
+        fail($sformatf("PREDICTIONS reads %0d, less than the %0d last beats handed over %0.1f ns or longer before the read",
+                       value, least, prediction_lag_max_ns));
+      end
+      if (least == most && least > 0) begin
+        prediction_reads_exact++;
+      end else if (least != most && value == least) begin
+        prediction_reads_old++;
+      end else if (least != most) begin
+        prediction_reads_new++;
+      end
+    end
+    read_predictions = value;
+  endfunction
+
   // phases that the start rules keep apart, and phases that the bench knows to be open or idle
   function automatic void check_busy(logic [3:0] busy, longint issued);
     if (busy[0] && busy[1]) begin
@@ -1475,6 +1632,9 @@ module chp_tb;
           end
         end
       end
+      10'd8: begin
+        check_predictions(data);
+      end
       default: begin
         if (data !== '0) begin
           fail($sformatf("unmapped address %03h reads %08h", addr, data));
@@ -1501,6 +1661,7 @@ module chp_tb;
       read_corr = 0;
       read_stops = 0;
       read_solve_cycles = 0;
+      read_predictions = 0;
     end
 
     // outputs of the cycle that ends here
@@ -1839,6 +2000,10 @@ module chp_tb;
     if (model.longest_solve() < 0 && (value[15:0] <= DEGENERATE_SOLVE_CYCLES || value[15:0] >= FULL_SOLVE_CYCLES)) begin
       fail($sformatf("SOLVE_CYCLES reads %0d after solves that all stopped early", value));
     end
+    ahb_read(ADDR_PREDICTIONS, value);
+    if (value !== 32'(predictions_counted & 'hFFFF)) begin
+      fail($sformatf("PREDICTIONS reads %08h, expected %0d", value, predictions_counted));
+    end
   endtask
 
   // background status reads, back to back while poll_dense is set
@@ -1846,14 +2011,17 @@ module chp_tb;
   bit poll_dense;
 
   initial begin
-    logic [31:0] value;
+    ahb_xfer_t list[$];
+    logic [31:0] rdata[$];
     int gap;
     poll_status = 1'b0;
     poll_dense = 1'b0;
+    list.push_back(xfer(1, ADDR_STATUS, 0, 0));
+    list.push_back(xfer(1, ADDR_PREDICTIONS, 0, 0));
     forever begin
       @(posedge hclk);
       if (poll_status && hresetn && !hclk_hold) begin
-        ahb_read(ADDR_STATUS, value);
+        ahb_run(list, rdata);
         gap = traffic.between(4, 40);
         while (gap > 0 && !poll_dense) begin
           @(posedge hclk);
@@ -2221,6 +2389,304 @@ module chp_tb;
     wait_ingress_idle(100000);
     wait_predictions(snapshot_bound(1));
     check_quiet();
+    sweep_addresses();
+  endtask
+
+  // Each word from 0x010 up is written, and every word of the decode and some beyond it are read after each write.
+  // PREDICTIONS must not be 0 here, so that a select that also decodes another address shows there.
+  int address_sweeps;
+
+  task automatic sweep_addresses();
+    ahb_xfer_t list[$];
+    logic [31:0] rdata[$];
+    logic [11:0] reads[$];
+    logic [11:0] writes[$];
+    logic [31:0] patterns[3];
+    logic [11:0] beyond[6];
+
+    patterns = '{32'h0, 32'hFFFF_FFFF, 32'h5A5A_A5A5};
+    beyond = '{12'h040, 12'h060, 12'h420, 12'h7FC, 12'hFE0, 12'hFFC};
+    for (int a = 0; a < 16; a++) begin
+      reads.push_back(12'(4 * a));
+    end
+    foreach (beyond[i]) begin
+      reads.push_back(beyond[i]);
+    end
+    foreach (reads[i]) begin
+      if (reads[i] >= ADDR_STATUS) begin
+        writes.push_back(reads[i]);
+      end
+    end
+    if (predictions_counted == 0) begin
+      fail("bench error: no prediction was counted before the address sweep");
+    end
+
+    foreach (patterns[k]) begin
+      foreach (writes[w]) begin
+        list.delete();
+        list.push_back(xfer(1, writes[w], 1, patterns[k]));
+        foreach (reads[r]) begin
+          list.push_back(xfer(1, reads[r], 0, 0));
+        end
+        ahb_run(list, rdata);
+        if (rdata[1 + ADDR_STATUS / 4][1] !== 1'b0) begin
+          fail($sformatf("a write of %08h to %03h raised STATUS.CFG_PENDING", patterns[k], writes[w]));
+        end
+        if (rdata[1 + ADDR_PREDICTIONS / 4] !== 32'(predictions_counted)) begin
+          fail($sformatf("PREDICTIONS reads %08h after a write of %08h to %03h, expected %0d",
+                         rdata[1 + ADDR_PREDICTIONS / 4], patterns[k], writes[w], predictions_counted));
+        end
+      end
+    end
+    address_sweeps++;
+  endtask
+
+  // the last beat of the oldest prediction waits with m_axis_tready low; returns at the falling clk edge after the
+  // edge at which it is first offered
+  task automatic hold_last_beat();
+    egress_mode = EGRESS_MANUAL;
+    @(negedge clk);
+    m_axis_tready = 1'b1;
+    while (expect_data.size() == 0 || !expect_last[0]) begin
+      @(negedge clk);
+    end
+    m_axis_tready = 1'b0;
+    while (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic release_last_beat();
+    @(negedge clk);
+    m_axis_tready = 1'b1;
+    egress_mode = EGRESS_READY;
+  endtask
+
+  function automatic longint predict_gate_edges();
+    longint edges;
+    edges = 0;
+    foreach (gate_kind[g]) begin
+      if (gate_kind[g] == GATE_PREDICT) begin
+        edges += chp_probe_pkg::gate_edges[g];
+      end
+    end
+    return edges;
+  endfunction
+
+  task automatic read_predictions_back_to_back(int reads);
+    ahb_xfer_t list[$];
+    logic [31:0] rdata[$];
+    for (int i = 0; i < reads; i++) begin
+      list.push_back(xfer(1, ADDR_PREDICTIONS, 0, 0));
+    end
+    ahb_run(list, rdata);
+  endtask
+
+  // STATUS and PREDICTIONS in turn: PREDICTIONS read between two reads of STATUS.CORE_RESET as 1 must be 0
+  int reads_inside_core_reset;
+
+  task automatic read_through_core_reset(int pairs);
+    ahb_xfer_t list[$];
+    logic [31:0] rdata[$];
+    for (int i = 0; i < pairs; i++) begin
+      list.push_back(xfer(1, ADDR_STATUS, 0, 0));
+      list.push_back(xfer(1, ADDR_PREDICTIONS, 0, 0));
+    end
+    list.push_back(xfer(1, ADDR_STATUS, 0, 0));
+    ahb_run(list, rdata);
+    for (int i = 1; i + 1 < rdata.size(); i += 2) begin
+      if (rdata[i - 1][0] === 1'b1 && rdata[i + 1][0] === 1'b1) begin
+        reads_inside_core_reset++;
+        if (rdata[i] !== '0) begin
+          fail($sformatf("PREDICTIONS reads %08h between two reads of STATUS.CORE_RESET as 1", rdata[i]));
+        end
+      end
+    end
+  endtask
+
+  task automatic expect_predictions(int count, string label);
+    logic [31:0] value;
+    repeat (STATUS_RESET_LAG) @(posedge hclk);
+    ahb_read(ADDR_PREDICTIONS, value);
+    if (value !== 32'(count)) begin
+      fail($sformatf("%s: PREDICTIONS reads %08h, expected %0d", label, value, count));
+    end
+    if (predictions_counted != count) begin
+      fail($sformatf("bench error: %s: the bench counted %0d predictions, not %0d", label, predictions_counted, count));
+    end
+  endtask
+
+  task automatic one_prediction();
+    queue_snapshot(KIND_FADING, 1, 0);
+    wait_ingress_idle(snapshot_bound(1));
+    wait_predictions(snapshot_bound(1));
+  endtask
+
+  int counts_after_ahb_reset;
+
+  task automatic test_predictions();
+    logic [31:0] value;
+    longint edges;
+    int beat;
+
+    configure(1, 'hF000, 'h100);
+    one_prediction();
+    expect_predictions(1, "one prediction");
+
+    // the last beat held long past the end of PREDICT, then read back to back as it is taken
+    queue_snapshot(KIND_FADING, 1, 0);
+    hold_last_beat();
+    repeat (8) @(negedge clk);
+    edges = predict_gate_edges();
+    repeat (200) @(posedge hclk);
+    ahb_read(ADDR_STATUS, value);
+    if (value[5:2] !== 4'b0000) begin
+      fail($sformatf("STATUS.BUSY %04b while the last beat waits after PREDICT ended", value[5:2]));
+    end
+    ahb_read(ADDR_PREDICTIONS, value);
+    if (predict_gate_edges() != edges) begin
+      fail($sformatf("the PREDICT clock rose %0d times while the last beat waited after PREDICT ended",
+                     predict_gate_edges() - edges));
+    end
+    fork
+      begin
+        repeat (3) @(posedge hclk);
+        release_last_beat();
+      end
+      read_predictions_back_to_back(16);
+    join
+    wait_predictions(snapshot_bound(1));
+    expect_predictions(2, "a last beat held past PREDICT");
+
+    // handovers at spread phases of hclk, each read back to back through its lag window
+    for (int n = 0; n < 6; n++) begin
+      queue_snapshot(KIND_FADING, 1, 0);
+      hold_last_beat();
+      fork
+        begin
+          repeat (n) @(negedge clk);
+          release_last_beat();
+        end
+        read_predictions_back_to_back(14);
+      join
+      wait_predictions(snapshot_bound(1));
+    end
+    expect_predictions(8, "handovers at spread phases");
+
+    // the next snapshot's SOLVE and PREDICT run behind a held last beat
+    queue_snapshot(KIND_FADING, 1, 0);
+    queue_snapshot(KIND_FADING, 1, 0);
+    hold_last_beat();
+    repeat (4000) @(posedge clk);
+    read_predictions_back_to_back(2);
+    fork
+      release_last_beat();
+      read_predictions_back_to_back(16);
+    join
+    wait_ingress_idle(snapshot_bound(1));
+    wait_predictions(snapshot_bound(1));
+    expect_predictions(10, "a prediction behind a held last beat");
+
+    // a core reset in the cycle in which m_axis_tready meets the waiting last beat
+    queue_snapshot(KIND_FADING, 1, 0);
+    hold_last_beat();
+    repeat (traffic.between(0, 30)) @(negedge clk);
+    rst_n = 1'b0;
+    m_axis_tready = 1'b1;
+    fork
+      begin
+        repeat (64) @(negedge clk);
+        rst_n = 1'b1;
+      end
+      read_through_core_reset(10);
+    join
+    egress_mode = EGRESS_READY;
+    settle_config();
+    expect_predictions(0, "a core reset at the last beat");
+    one_prediction();
+    expect_predictions(1, "the first prediction after a core reset at the last beat");
+
+    // a core reset in the cycle after a last beat is handed over
+    queue_snapshot(KIND_FADING, 1, 0);
+    hold_last_beat();
+    release_last_beat();
+    core_reset(16);
+    settle_config();
+    expect_predictions(0, "a core reset after the last beat");
+    one_prediction();
+    expect_predictions(1, "the first prediction after a core reset after the last beat");
+
+    // a core reset inside a prediction
+    beat = traffic.between(1, 62);
+    queue_snapshot(KIND_FADING, 1, 0);
+    wait_kept(snapshots_kept_total + 1, snapshot_bound(1));
+    while (prediction_beats[newest_kept] < beat) begin
+      @(posedge clk);
+    end
+    core_reset(16);
+    settle_config();
+    expect_predictions(0, "a core reset inside a prediction");
+    one_prediction();
+    one_prediction();
+    expect_predictions(2, "predictions after a core reset inside one");
+
+    // AHB reset alone: the count stays in the core and shows again
+    ahb_reset(5);
+    ahb_read(ADDR_PREDICTIONS, value);
+    expect_predictions(2, "an AHB reset alone");
+    counts_after_ahb_reset++;
+    configure(1, 'hF000, 'h100);
+
+    // AHB reset alone while a last beat is handed over
+    queue_snapshot(KIND_FADING, 1, 0);
+    hold_last_beat();
+    fork
+      ahb_reset(5);
+      begin
+        repeat (2) @(posedge hclk);
+        release_last_beat();
+      end
+    join
+    wait_predictions(snapshot_bound(1));
+    expect_predictions(3, "an AHB reset alone at a last beat");
+    counts_after_ahb_reset++;
+    configure(1, 'hF000, 'h100);
+
+    // both resets, the core's longer, with reads through the core reset after the AHB reset
+    fork
+      core_reset(64);
+      ahb_reset(5);
+      begin
+        repeat (7) @(posedge hclk);
+        read_through_core_reset(8);
+      end
+    join
+    settle_config();
+    expect_predictions(0, "both resets");
+    configure(1, 'hF000, 'h100);
+    one_prediction();
+
+    // both resets at their minimum lengths
+    both_resets();
+    settle_config();
+    expect_predictions(0, "both resets at their minimum lengths");
+    configure(1, 'hF000, 'h100);
+
+    // reads while the count changes under random backpressure, then every address
+    egress_mode = EGRESS_RANDOM;
+    egress_ready_percent = 50;
+    poll_status = 1'b1;
+    poll_dense = 1'b1;
+    for (int n = 0; n < 5; n++) begin
+      queue_snapshot(KIND_FADING, 1, 0);
+    end
+    wait_ingress_idle(6 * snapshot_bound(1));
+    wait_predictions(snapshot_bound(1));
+    poll_status = 1'b0;
+    poll_dense = 1'b0;
+    check_quiet();
+    expect_predictions(5, "five predictions under backpressure");
+    sweep_addresses();
   endtask
 
   task automatic test_stream_errors();
@@ -2783,6 +3249,31 @@ module chp_tb;
     previous_valid = 1'b0;
     previous_ready = 1'b1;
     data_index = 0;
+    predictions_counted = 0;
+    predictions_total = 0;
+    prediction_edge_ns.delete();
+    held_last_beats = 0;
+    longest_hold = 0;
+    resets_at_handover = 0;
+    resets_after_handover = 0;
+    resets_in_prediction = 0;
+    ahb_resets_alone = 0;
+    ahb_resets_with_core = 0;
+    prediction_partial = 1'b0;
+    last_waiting = 1'b0;
+    last_just_taken = 1'b0;
+    rst_n_at_edge = 1'b0;
+    hresetn_at_edge = 1'b0;
+    ahb_reset_overlaps = 1'b0;
+    read_predictions = 0;
+    prediction_reads = 0;
+    prediction_reads_in_reset = 0;
+    prediction_reads_exact = 0;
+    prediction_reads_old = 0;
+    prediction_reads_new = 0;
+    reads_inside_core_reset = 0;
+    counts_after_ahb_reset = 0;
+    address_sweeps = 0;
 
     // both resets at their minimum lengths from the power-up state
     fork
@@ -2807,15 +3298,54 @@ module chp_tb;
       "degenerate": test_degenerate();
       "virus": test_virus();
       "vectors": test_vectors();
+      "predictions": test_predictions();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
 
+  // the lag bounds of PREDICTIONS take the clk period as simulated, since its half period rounds to the precision
+  initial begin
+    real rise_ns;
+    @(posedge clk);
+    rise_ns = $realtime / 1ns;
+    @(posedge clk);
+    prediction_lag_min_ns = 2.0 * ($realtime / 1ns - rise_ns) + 2.0 * hclk_period_ns;
+    prediction_lag_max_ns = 7.0 * ($realtime / 1ns - rise_ns) + 9.0 * hclk_period_ns;
+  end
+
+  task automatic report_predictions();
+    logic [31:0] value;
+    if (hresetn && !hclk_hold) begin
+      repeat (status_lag) @(posedge hclk);
+      ahb_read(ADDR_PREDICTIONS, value);
+    end
+    $display("predictions: %0d counted, %0d since the core reset; %0d reads of PREDICTIONS, %s, %s; %s; %s; %s; %0d address sweeps",
+             predictions_total, predictions_counted, prediction_reads,
+             $sformatf("%0d exact above 0, %0d old and %0d new inside a lag window", prediction_reads_exact,
+                       prediction_reads_old, prediction_reads_new),
+             $sformatf("%0d during a core reset, %0d between two of STATUS.CORE_RESET as 1", prediction_reads_in_reset,
+                       reads_inside_core_reset),
+             $sformatf("core resets at a last beat's handover %0d, one cycle after it %0d, inside a prediction %0d",
+                       resets_at_handover, resets_after_handover, resets_in_prediction),
+             $sformatf("AHB resets alone %0d, with a core reset %0d, counts shown again after one alone %0d",
+                       ahb_resets_alone, ahb_resets_with_core, counts_after_ahb_reset),
+             $sformatf("last beats taken over %0d cycles after PREDICT ended %0d, the longest %0d cycles after",
+                       HELD_PAST_PREDICT, held_last_beats, longest_hold),
+             address_sweeps);
+    if (predictions_total == 0) begin
+      fail("no prediction was handed over: the PREDICTIONS check cannot run");
+    end
+    if (prediction_reads_exact == 0) begin
+      fail("no read of PREDICTIONS was judged against an exact count above 0: the PREDICTIONS check cannot run");
+    end
+  endtask
+
   task automatic finish_run();
     if (model.solves > 0) begin
       report_solve_cycles();
     end
+    report_predictions();
     report_probes();
     $display("bench %s: %0d snapshots kept, %0d beats in, %0d beats out, %0d cycles, %0d latency checks", test_name,
              snapshots_kept_total, beats_taken, egress_taken, cycle, timing_checks);
