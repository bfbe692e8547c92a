Release 4.1's reset check: ID revision 3, and HWCONFIG read after the resets and after the frame

--- a/scripts/check_reset_x.sv
+++ b/scripts/check_reset_x.sv
@@ -210,13 +210,13 @@
   // an unknown, so the values are compared as well.
   // The frame's signature depends on its random pixels, so after the frame
   // SIGNATURE only has to be known.
-  localparam logic [31:0] RESET_VALUES [10] = '{32'h0D150002, 32'd16, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0,
-                                                32'd0};
-  localparam logic [31:0] FRAME_VALUES [10] = '{32'h0D150002, HEIGHT, 32'd0, HEIGHT, HEIGHT, 32'd1, 32'd0, 32'd0, 32'd0,
-                                                'x};
+  localparam logic [31:0] RESET_VALUES [11] = '{32'h0D150003, 32'd16, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0,
+                                                32'd0, 32'h04000012};
+  localparam logic [31:0] FRAME_VALUES [11] = '{32'h0D150003, HEIGHT, 32'd0, HEIGHT, HEIGHT, 32'd1, 32'd0, 32'd0, 32'd0,
+                                                'x, 32'h04000012};
 
-  task automatic read_registers(string moment, logic [31:0] expected [10]);
-    for (int addr = 0; addr <= 9; addr++) begin
+  task automatic read_registers(string moment, logic [31:0] expected [11]);
+    for (int addr = 0; addr <= 10; addr++) begin
       cfg_access(1'b0, 8'(addr), 32'h0);
       if ($isunknown(read_data)) begin
         flag($sformatf("register %h reads %h %s", 8'(addr), read_data, moment));
