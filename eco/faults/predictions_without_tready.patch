deliberate test bug: a last beat counts whether or not m_axis_tready takes it

--- a/build/eco1/tree/rtl/chp_egress.sv
+++ b/build/eco1/tree/rtl/chp_egress.sv
@@ -126,7 +126,7 @@
       last_taken <= 1'b0;
       predictions <= '0;
     end else begin
-      last_taken <= m_axis_tready && last_offered;
+      last_taken <= last_offered;
       if (last_taken) begin
         predictions <= predictions + 16'd1;
       end
