deliberate test bug: the core reset no longer clears PREDICTIONS

--- a/build/eco1/tree/rtl/chp_egress.sv
+++ b/build/eco1/tree/rtl/chp_egress.sv
@@ -124,7 +124,6 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       last_taken <= 1'b0;
-      predictions <= '0;
     end else begin
       last_taken <= m_axis_tready && last_offered;
       if (last_taken) begin
