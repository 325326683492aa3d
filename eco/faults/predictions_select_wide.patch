deliberate test bug: the select decodes 0x024 as well as 0x020

--- a/build/eco1/tree/rtl/chp_ahb_regs.sv
+++ b/build/eco1/tree/rtl/chp_ahb_regs.sv
@@ -78,7 +78,7 @@
     if (!hresetn) begin
       data_predictions <= 1'b0;
     end else begin
-      data_predictions <= take & ~hwrite & (haddr[11:2] == 10'h008);
+      data_predictions <= take & ~hwrite & (haddr[11:3] == 9'h004);
     end
   end
 
