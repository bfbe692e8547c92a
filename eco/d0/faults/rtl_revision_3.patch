Deliberate test bug: the revision ties left as in release 4.1, so that ID reads revision 3

--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -6,15 +6,15 @@
   // The other tie of each pair
   wire [7:0] unused;
 
-  // Revision 5
+  // Revision 3
   TIELOx1_ASAP7_75t_R u_bit0_low  (.L (unused[0]));
   TIEHIx1_ASAP7_75t_R u_bit0_high (.H (revision[0]));
 
-  TIELOx1_ASAP7_75t_R u_bit1_low  (.L (revision[1]));
-  TIEHIx1_ASAP7_75t_R u_bit1_high (.H (unused[1]));
+  TIELOx1_ASAP7_75t_R u_bit1_low  (.L (unused[1]));
+  TIEHIx1_ASAP7_75t_R u_bit1_high (.H (revision[1]));
 
-  TIELOx1_ASAP7_75t_R u_bit2_low  (.L (unused[2]));
-  TIEHIx1_ASAP7_75t_R u_bit2_high (.H (revision[2]));
+  TIELOx1_ASAP7_75t_R u_bit2_low  (.L (revision[2]));
+  TIEHIx1_ASAP7_75t_R u_bit2_high (.H (unused[2]));
 
   TIELOx1_ASAP7_75t_R u_bit3_low  (.L (revision[3]));
   TIEHIx1_ASAP7_75t_R u_bit3_high (.H (unused[3]));
