--- a/scripts/check_reset_x.sv
+++ b/scripts/check_reset_x.sv
@@ -182,13 +182,19 @@
   // Register file after the resets and after the frame. A register that
   // misses its reset after a scan shift holds a known pattern bit rather than
   // an unknown, so the values are compared as well.
-  localparam logic [31:0] RESET_VALUES [9] = '{32'h0D150001, 32'd16, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0};
-  localparam logic [31:0] FRAME_VALUES [9] = '{32'h0D150001, HEIGHT, 32'd0, HEIGHT, HEIGHT, 32'd1, 32'd0, 32'd0, 32'd0};
+  // The frame's signature depends on its random pixels, so after the frame
+  // SIGNATURE only has to be known.
+  localparam logic [31:0] RESET_VALUES [10] = '{32'h0D150002, 32'd16, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0,
+                                                32'd0};
+  localparam logic [31:0] FRAME_VALUES [10] = '{32'h0D150002, HEIGHT, 32'd0, HEIGHT, HEIGHT, 32'd1, 32'd0, 32'd0, 32'd0,
+                                                'x};
 
-  task automatic read_registers(string moment, logic [31:0] expected [9]);
-    for (int addr = 0; addr <= 8; addr++) begin
+  task automatic read_registers(string moment, logic [31:0] expected [10]);
+    for (int addr = 0; addr <= 9; addr++) begin
       cfg_access(1'b0, 8'(addr), 32'h0);
-      if (!$isunknown(read_data) && read_data !== expected[addr]) begin
+      if ($isunknown(read_data)) begin
+        flag($sformatf("register %h reads %h %s", 8'(addr), read_data, moment));
+      end else if (!$isunknown(expected[addr]) && read_data !== expected[addr]) begin
         flag($sformatf("register %h reads %h %s, expected %h", 8'(addr), read_data, moment, expected[addr]));
       end
     end
