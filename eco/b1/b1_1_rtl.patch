diff --git a/rtl/dms_cfg_regs.v b/rtl/dms_cfg_regs.v
index 146c4ff..217f44c 100644
--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -4,7 +4,9 @@
 // sees cfg_req high with cfg_ack low, and cfg_ack follows cfg_req one edge later, so the master sees
 // the acknowledge drop one edge after it lets go of the request. Read data is registered with the
 // access and is zero whenever cfg_ack is low. The status registers read the copy kept by the crossing.
-module dms_cfg_regs (
+module dms_cfg_regs #(
+  parameter LANES = 2
+) (
   input              clk,
   input              rst,
   input              cfg_req,
@@ -17,7 +19,7 @@ module dms_cfg_regs (
   input      [175:0] status_copy
 );
 
-  localparam [31:0] ID_VALUE = 32'h0D15_0002;
+  localparam [31:0] ID_VALUE = 32'h0D15_0003;
 
   localparam [7:0] ADDR_ID        = 8'h00;
   localparam [7:0] ADDR_HEIGHT    = 8'h01;
@@ -29,9 +31,15 @@ module dms_cfg_regs (
   localparam [7:0] ADDR_LINES     = 8'h07;
   localparam [7:0] ADDR_ERRORS    = 8'h08;
   localparam [7:0] ADDR_SIGNATURE = 8'h09;
+  localparam [7:0] ADDR_HWCONFIG  = 8'h0A;
 
   localparam [13:0] DEFAULT_HEIGHT = 14'd16;
 
+  // Build parameters: lanes, signature present, stripe width
+  localparam [1:0]  LANE_COUNT = LANES;
+  localparam [10:0] STRIPE_WIDTH = 11'd1024;
+  localparam [31:0] HWCONFIG_VALUE = {5'd0, STRIPE_WIDTH, 11'd0, 1'b1, 2'd0, LANE_COUNT};
+
   reg [13:0] staged_height;
 
   // Revision byte of ID, from tie cells
@@ -83,6 +91,7 @@ module dms_cfg_regs (
       ADDR_LINES:     read_value = status_copy[95:64];
       ADDR_ERRORS:    read_value = status_copy[127:96];
       ADDR_SIGNATURE: read_value = status_copy[175:144];
+      ADDR_HWCONFIG:  read_value = HWCONFIG_VALUE;
       default:        read_value = 32'd0;
     endcase
   end
diff --git a/rtl/dms_revision.v b/rtl/dms_revision.v
index e9b584b..31d7c99 100644
--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -6,9 +6,9 @@ module dms_revision (
   // The other tie of each pair
   wire [7:0] unused;
 
-  // Revision 2
-  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (revision[0]));
-  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (unused[0]));
+  // Revision 3
+  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (unused[0]));
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (revision[0]));
 
   TIELOx1_ASAP7_75t_R u_bit1_low  (.L (unused[1]));
   TIEHIx1_ASAP7_75t_R u_bit1_high (.H (revision[1]));
diff --git a/rtl/giraffine_dms.v b/rtl/giraffine_dms.v
index 726baf1..05dc18f 100644
--- a/rtl/giraffine_dms.v
+++ b/rtl/giraffine_dms.v
@@ -84,7 +84,7 @@ module giraffine_dms #(
   wire [175:0] status_pix;
   wire [175:0] status_copy;
 
-  dms_cfg_regs u_cfg_regs (
+  dms_cfg_regs #(.LANES(LANES)) u_cfg_regs (
     .clk              (clk_cfg),
     .rst              (rst_cfg),
     .cfg_req          (cfg_req),
