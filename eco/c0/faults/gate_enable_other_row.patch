Deliberate test bug: the clock gate of each 256x64 macro takes its enable from the next row's chip enable

--- a/rtl/dms_linebuf.v
+++ b/rtl/dms_linebuf.v
@@ -145,7 +145,7 @@
             .clk     (clk),
             .rst     (rst),
             .scan_en (scan_en),
-            .ce_next (ram_ce_next[row]),
+            .ce_next (ram_ce_next[(row + 1) % DEPTH]),
             .ce      (ram_ce[row]),
             .we      (ram_we),
             .addr    (ram_addr),
