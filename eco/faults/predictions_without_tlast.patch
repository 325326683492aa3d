deliberate test bug: every beat handed over counts, not only the last

--- a/build/eco1/tree/rtl/chp_egress.sv
+++ b/build/eco1/tree/rtl/chp_egress.sv
@@ -119,7 +119,7 @@
 
   // predictions handed over
   // the handover is registered ahead of the count, so m_axis_tready meets one gate and a register
-  assign last_offered = out_valid && out_last && rst_n;
+  assign last_offered = out_valid && rst_n;
 
   always_ff @(posedge clk) begin
     if (rst) begin
