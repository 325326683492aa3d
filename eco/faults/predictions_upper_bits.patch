deliberate test bug: PREDICTIONS also drives hrdata[31:16]

--- a/build/eco1/tree/rtl/chp_ahb_regs.sv
+++ b/build/eco1/tree/rtl/chp_ahb_regs.sv
@@ -186,7 +186,7 @@
     if (!hresetn) begin
       hrdata <= '0;
     end else if (!hreadyout) begin
-      hrdata <= read_value | {16'd0, status.predictions & {16{data_predictions}}};
+      hrdata <= read_value | {status.predictions & {16{data_predictions}}, status.predictions & {16{data_predictions}}};
     end else begin
       hrdata <= '0;
     end
