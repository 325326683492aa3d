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
