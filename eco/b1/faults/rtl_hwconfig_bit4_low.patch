Deliberate test bug: HWCONFIG without its signature bit 4

--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -38,7 +38,7 @@
   // Build parameters: lanes, signature present, stripe width
   localparam [1:0]  LANE_COUNT = LANES;
   localparam [10:0] STRIPE_WIDTH = 11'd1024;
-  localparam [31:0] HWCONFIG_VALUE = {5'd0, STRIPE_WIDTH, 11'd0, 1'b1, 2'd0, LANE_COUNT};
+  localparam [31:0] HWCONFIG_VALUE = {5'd0, STRIPE_WIDTH, 11'd0, 1'b0, 2'd0, LANE_COUNT};
 
   reg [13:0] staged_height;
 
