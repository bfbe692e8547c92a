deliberate test bug: passthrough_reset

--- a/rtl/dms_stripe_port.v
+++ b/rtl/dms_stripe_port.v
@@ -42,7 +42,7 @@
   reg [71:0] east_pix;
 
   always @(posedge clk) begin
-    east_valid <= west_valid[3:1];
+    east_valid <= rst ? 3'b000 : west_valid[3:1];
     east_sof <= west_sof[3:1];
     east_eol <= west_eol[3:1];
     east_pix <= west_pix[95:24];
