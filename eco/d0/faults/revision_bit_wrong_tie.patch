Deliberate test bug: revision bit 2 left on the TIELO cell of its pair, so that ID reads revision 1

--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -13,8 +13,8 @@
   TIELOx1_ASAP7_75t_R u_bit1_low  (.L (revision[1]));
   TIEHIx1_ASAP7_75t_R u_bit1_high (.H (unused[1]));
 
-  TIELOx1_ASAP7_75t_R u_bit2_low  (.L (unused[2]));
-  TIEHIx1_ASAP7_75t_R u_bit2_high (.H (revision[2]));
+  TIELOx1_ASAP7_75t_R u_bit2_low  (.L (revision[2]));
+  TIEHIx1_ASAP7_75t_R u_bit2_high (.H (unused[2]));
 
   TIELOx1_ASAP7_75t_R u_bit3_low  (.L (revision[3]));
   TIEHIx1_ASAP7_75t_R u_bit3_high (.H (unused[3]));
