Release 6.0's RTL: revision 5 from the tie pairs (bit 0 moves to its TIEHI), ID 0x0D150005

--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -19,7 +19,7 @@
   input      [175:0] status_copy
 );
 
-  localparam [31:0] ID_VALUE = 32'h0D15_0004;
+  localparam [31:0] ID_VALUE = 32'h0D15_0005;
 
   localparam [7:0] ADDR_ID        = 8'h00;
   localparam [7:0] ADDR_HEIGHT    = 8'h01;
--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -6,9 +6,9 @@
   // The other tie of each pair
   wire [7:0] unused;
 
-  // Revision 4
-  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (revision[0]));
-  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (unused[0]));
+  // Revision 5
+  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (unused[0]));
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (revision[0]));
 
   TIELOx1_ASAP7_75t_R u_bit1_low  (.L (revision[1]));
   TIEHIx1_ASAP7_75t_R u_bit1_high (.H (unused[1]));
