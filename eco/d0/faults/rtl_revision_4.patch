Deliberate test bug: the revision ties left as in release 5.0, so that ID reads revision 4

--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -6,9 +6,9 @@
   // The other tie of each pair
   wire [7:0] unused;
 
-  // Revision 5
-  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (unused[0]));
-  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (revision[0]));
+  // Revision 4
+  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (unused[0]));
 
   TIELOx1_ASAP7_75t_R u_bit1_low  (.L (revision[1]));
   TIEHIx1_ASAP7_75t_R u_bit1_high (.H (unused[1]));
