Release 6.0's reset check: ID revision 5

--- a/scripts/check_reset_x.sv
+++ b/scripts/check_reset_x.sv
@@ -210,9 +210,9 @@
   // an unknown, so the values are compared as well.
   // The frame's signature depends on its random pixels, so after the frame
   // SIGNATURE only has to be known.
-  localparam logic [31:0] RESET_VALUES [11] = '{32'h0D150004, 32'd16, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0,
+  localparam logic [31:0] RESET_VALUES [11] = '{32'h0D150005, 32'd16, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0,
                                                 32'd0, 32'h04000012};
-  localparam logic [31:0] FRAME_VALUES [11] = '{32'h0D150004, HEIGHT, 32'd0, HEIGHT, HEIGHT, 32'd1, 32'd0, 32'd0, 32'd0,
+  localparam logic [31:0] FRAME_VALUES [11] = '{32'h0D150005, HEIGHT, 32'd0, HEIGHT, HEIGHT, 32'd1, 32'd0, 32'd0, 32'd0,
                                                 'x, 32'h04000012};
 
   task automatic read_registers(string moment, logic [31:0] expected [11]);
