--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/dms_reset.v",
     "rtl/dms_sync.v",
     "rtl/dms_icg.v",
+    "rtl/dms_revision.v",
     "rtl/dms_lane_pipe.v",
     "rtl/dms_recip.v",
     "rtl/dms_sram_256x64.v",
--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -34,6 +34,13 @@
 
   reg [13:0] staged_height;
 
+  // Revision byte of ID, from tie cells
+  wire [7:0] revision;
+
+  dms_revision u_revision (
+    .revision (revision)
+  );
+
   wire access = cfg_req & ~cfg_ack;
   wire write_access = access & cfg_write;
   wire read_access = access & ~cfg_write;
@@ -67,7 +74,7 @@
 
   always @(*) begin
     case (cfg_addr)
-      ADDR_ID:        read_value = ID_VALUE;
+      ADDR_ID:        read_value = {ID_VALUE[31:8], revision};
       ADDR_HEIGHT:    read_value = {18'd0, staged_height};
       ADDR_COMMITTED: read_value = {18'd0, committed_height};
       ADDR_STATUS:    read_value = {14'd0, status_copy[143:142], 2'd0, status_copy[141:128]};
--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -0,0 +1,34 @@
+// Revision byte of ID from tie cells, a pair for each bit so that a change in metal alone can flip it
+module dms_revision (
+  output [7:0] revision
+);
+
+  // The other tie of each pair
+  wire [7:0] unused;
+
+  // Revision 2
+  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (unused[0]));
+
+  TIELOx1_ASAP7_75t_R u_bit1_low  (.L (unused[1]));
+  TIEHIx1_ASAP7_75t_R u_bit1_high (.H (revision[1]));
+
+  TIELOx1_ASAP7_75t_R u_bit2_low  (.L (revision[2]));
+  TIEHIx1_ASAP7_75t_R u_bit2_high (.H (unused[2]));
+
+  TIELOx1_ASAP7_75t_R u_bit3_low  (.L (revision[3]));
+  TIEHIx1_ASAP7_75t_R u_bit3_high (.H (unused[3]));
+
+  TIELOx1_ASAP7_75t_R u_bit4_low  (.L (revision[4]));
+  TIEHIx1_ASAP7_75t_R u_bit4_high (.H (unused[4]));
+
+  TIELOx1_ASAP7_75t_R u_bit5_low  (.L (revision[5]));
+  TIEHIx1_ASAP7_75t_R u_bit5_high (.H (unused[5]));
+
+  TIELOx1_ASAP7_75t_R u_bit6_low  (.L (revision[6]));
+  TIEHIx1_ASAP7_75t_R u_bit6_high (.H (unused[6]));
+
+  TIELOx1_ASAP7_75t_R u_bit7_low  (.L (revision[7]));
+  TIEHIx1_ASAP7_75t_R u_bit7_high (.H (unused[7]));
+
+endmodule
