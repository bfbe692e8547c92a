Deliberate test bug: the SRAM clock gate's enable tied high, so that every macro sees every clock edge

--- a/rtl/dms_sram_gate.v
+++ b/rtl/dms_sram_gate.v
@@ -21,7 +21,7 @@
 
   ICGx1_ASAP7_75t_R u_cell (
     .CLK  (clk),
-    .ENA  (enable),
+    .ENA  (1'b1),
     .SE   (scan_en),
     .GCLK (gclk)
   );
