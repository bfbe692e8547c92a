Deliberate test bug: revision bit 0 left on its TIELO cell, so that ID reads revision 2

--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -7,8 +7,8 @@
   wire [7:0] unused;
 
   // Revision 3
-  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (unused[0]));
-  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (revision[0]));
+  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (unused[0]));
 
   TIELOx1_ASAP7_75t_R u_bit1_low  (.L (unused[1]));
   TIEHIx1_ASAP7_75t_R u_bit1_high (.H (revision[1]));
